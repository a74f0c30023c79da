# After global placement: free the SRAM read registers for legalization, add spares, stitch the chains

# The compact derivative's unit regions hold for global placement only (flow/unit_regions.tcl).
foreach group [[ord::get_db_block] getGroups] {
  if {[string match group_u_* [$group getName]]} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] ne "BLOCK"} {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
