# Abstract, DEF and netlist of the routed block

read_db $::env(VIEWS_DB)

# abstract
write_abstract_lef {*}$::env(VIEWS_ABSTRACT_ARGS) $::env(VIEWS_ABSTRACT)

# pins and netlist
# Fill and decap cells have no logic pins, so they are left out of the netlist.
write_def $::env(VIEWS_DEF)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set logic 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set logic 1
      }
    }
    if {!$logic} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
