# Placement regions by unit, for the compact derivative's layout (FLOW_LAYOUT = compact)
#
# Each unit's flip-flops are put in a group whose inclusive region they may not leave during
# placement; other cells, the units' logic among them, may stand anywhere and follow their
# registers by wire length. The regions follow the data flow from west to east along the strip
# (specification, section Compact derivative): ingress by the input stream pins and the demux
# buffer, the register file by the AXI4-Lite pins, compensation by the calibration rows, the
# averaging network between the history pairs, the differential stage over the eastern pair, and
# the recursion and egress in the free area east of the SRAM rows, egress by the output pins.
# The boxes are taken from the placed SRAMs, so they follow the macro places. Release 2.2's layout
# has no regions. UNIT_REGIONS = 0 leaves them out.

if {![info exists ::env(FLOW_LAYOUT)] || $::env(FLOW_LAYOUT) ne "compact" ||
    ([info exists ::env(UNIT_REGIONS)] && $::env(UNIT_REGIONS) == 0)} {
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc unit_sram_box {block role} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp "(^|\[./\])${role}\[./\]u_macro\$" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 971 "unit regions: no SRAM for $role"
}

# edges in database units
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set demux_ux [[unit_sram_box $block u_demux_buf] xMax]
set west_pair_lx [[unit_sram_box $block u_hist0] xMin]
set east_pair_lx [[unit_sram_box $block u_hist1] xMin]
set east_pair_ux [[unit_sram_box $block u_hist1] xMax]
set band_ly [[unit_sram_box $block u_hist2] yMax]
set band_uy [[unit_sram_box $block u_hist0] yMin]
set middle_y [expr {($core_ly + $core_uy) / 2}]
set um [expr {$dbu}]

# unit, instance pattern of its flip-flops, box {lx ly ux uy}
set unit_regions [list \
  ingress u_ingress [list $core_lx $band_ly [expr {$demux_ux + 100 * $um}] $core_uy] \
  regs u_regs [list $core_lx $band_ly [expr {$core_lx + 600 * $um}] $band_uy] \
  comp u_comp [list $core_lx $core_ly $west_pair_lx $band_uy] \
  avg u_avg [list [expr {$west_pair_lx - 150 * $um}] $band_ly $east_pair_ux $band_uy] \
  diff u_diff [list [expr {$east_pair_lx - 200 * $um}] $band_ly [expr {$east_pair_ux + 300 * $um}] $band_uy] \
  recur u_recur [list [expr {$east_pair_ux - 200 * $um}] $core_ly $core_ux $core_uy] \
  egress u_egress [list $east_pair_ux $core_ly $core_ux $middle_y]]

foreach {unit pattern box} $unit_regions {
  lassign $box lx ly ux uy
  set lx [expr {max(round($lx), $core_lx)}]
  set ly [expr {max(round($ly), $core_ly)}]
  set ux [expr {min(round($ux), $core_ux)}]
  set uy [expr {min(round($uy), $core_uy)}]
  set region [odb::dbRegion_create $block region_$unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $lx $ly $ux $uy
  set group [odb::dbGroup_create $region group_$unit]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp "^${pattern}\[./\]" [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 972 "unit regions: no flip-flop of $pattern"
  }
  utl::info FLW 973 [format "unit region %s: %d flip-flops in (%.1f %.1f) (%.1f %.1f) um" $unit $count \
    [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] [expr {$ux / double($dbu)}] [expr {$uy / double($dbu)}]]
}
