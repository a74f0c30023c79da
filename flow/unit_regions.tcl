# Placement regions by unit, for the compact derivative's global placement (FLOW_LAYOUT = compact)
#
# The strip is cut into one region for each unit along the data flow from west to east
# (specification, section Compact derivative): the register file by the AXI4-Lite pins, ingress
# by the input stream pins and the demux buffer, compensation by the calibration rows, the
# averaging network over the western history pair, the differential stage over the eastern pair,
# and the recursion and egress in the free area east of the SRAM rows, egress by the output pins.
# Synthesis is flat, so only registers, SRAMs and clock gates keep their unit's name. Every other
# cell joins the unit of the nearest register or SRAM that its output reaches (a breadth-first
# walk back from those, level by level), and a cell that reaches none joins the unit of the
# nearest one that drives it. The placer keeps each region's cells in its boxes and other cells
# out of them, and they stay 20 um inside the core for the port buffers; the regions hold for
# global placement only, and
# flow/after_global_place.tcl removes them, so that repair, clock tree and legalization place
# freely around that start. The boxes are taken from the placed SRAMs, so they follow the macro
# places. UNIT_REGION_UNITS lists the units that get a region (all: u_regs u_ingress u_comp u_avg
# u_diff u_recur u_egress); unset or none, as in both layouts' flow, gives no region. The trials
# that judged them are in the specification, section Compact derivative: each region set placed
# worse than none.

if {![info exists ::env(FLOW_LAYOUT)] || $::env(FLOW_LAYOUT) ne "compact" ||
    ![info exists ::env(UNIT_REGION_UNITS)] || $::env(UNIT_REGION_UNITS) in {"" none}} {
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

set east_end [expr {$east_pair_ux + 10 * $um}]
set split_x [expr {$west_pair_lx + round(0.7 * ($east_pair_lx - $west_pair_lx))}]
set split_y [expr {$core_ly + round(0.41 * ($core_uy - $core_ly))}]
set west_x [expr {$core_lx + 400 * $um}]
set north_x [expr {$demux_ux + 100 * $um}]

# unit, boxes {lx ly ux uy ...}, tiling the core
set unit_regions [list \
  u_regs [list $core_lx $core_ly $west_x $middle_y] \
  u_ingress [list $core_lx $middle_y $north_x $core_uy] \
  u_comp [list $west_x $core_ly $north_x $middle_y  $north_x $core_ly $west_pair_lx $core_uy] \
  u_avg [list $west_pair_lx $core_ly $split_x $core_uy] \
  u_diff [list $split_x $core_ly $east_end $core_uy] \
  u_recur [list $east_end $split_y $core_ux $core_uy] \
  u_egress [list $east_end $core_ly $core_ux $split_y]]

# unit of each instance: its name's first part where that is a unit, else by the walk
set units [dict keys $unit_regions]
set unit_of [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z]+)[./]} [$inst getName]] && [$inst getPlacementStatus] ni {FIXED LOCKED FIRM COVER}} {
    set unit [lindex [regexp -inline {^u_[a-z]+} [$inst getName]] 0]
    if {$unit in $units} {
      dict set unit_of $inst $unit
      lappend frontier $inst
    }
  } elseif {[regexp {^(u_[a-z]+)[./]} [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    set unit [lindex [regexp -inline {^u_[a-z]+} [$inst getName]] 0]
    if {$unit in $units} {
      lappend frontier $inst
      dict set unit_of $inst $unit
    }
  }
}

proc unit_free {inst unit_of} {
  expr {![dict exists $unit_of $inst] && [$inst getPlacementStatus] ni {FIXED LOCKED FIRM COVER}
        && [[$inst getMaster] isCoreAutoPlaceable]}
}

# back from the named cells: each driver takes the unit of the nearest cell that it feeds
set named [llength $frontier]
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set source [$driver getInst]
          if {[unit_free $source $unit_of]} {
            dict set unit_of $source $unit
            lappend next $source
          }
        }
      }
    }
  }
  set frontier $next
}
set walked_back [expr {[dict size $unit_of] - $named}]

# forward from every cell with a unit: cells that feed no register or SRAM (output port buffers)
set frontier [dict keys $unit_of]
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      foreach sink [$net getITerms] {
        set target [$sink getInst]
        if {[$sink isInputSignal] && [unit_free $target $unit_of]} {
          dict set unit_of $target $unit
          lappend next $target
        }
      }
    }
  }
  set frontier $next
}
set walked_forward [expr {[dict size $unit_of] - $named - $walked_back}]

# cells still without a unit join the register file's region, by the west pins
set left 0
foreach inst [$block getInsts] {
  if {[unit_free $inst $unit_of]} {
    dict set unit_of $inst u_regs
    incr left
  }
}
utl::info FLW 974 "unit regions: $named named cells, $walked_back by their loads, $walked_forward by their drivers, $left left to u_regs"

# The placer keeps cells of no region, such as the port buffers that the flow adds next, out of
# every region, so the regions stay 20 um inside the core: the ring that this leaves beside the
# pins takes the port buffers.
set ring [expr {20 * $um}]
set constrained $::env(UNIT_REGION_UNITS)
foreach {unit boxes} $unit_regions {
  if {$unit ni $constrained} {
    continue
  }
  set region [odb::dbRegion_create $block region_$unit]
  $region setRegionType INCLUSIVE
  set text {}
  foreach {lx ly ux uy} $boxes {
    set lx [expr {max(round($lx), $core_lx + $ring)}]
    set ly [expr {max(round($ly), $core_ly + $ring)}]
    set ux [expr {min(round($ux), $core_ux - $ring)}]
    set uy [expr {min(round($uy), $core_uy - $ring)}]
    odb::dbBox_create $region $lx $ly $ux $uy
    append text [format " (%.1f %.1f) (%.1f %.1f)" [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] \
      [expr {$ux / double($dbu)}] [expr {$uy / double($dbu)}]]
  }
  set group [odb::dbGroup_create $region group_$unit]
  dict set regions_of $unit $group
}
set counts [dict create]
dict for {inst unit} $unit_of {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  if {$unit ni $constrained} {
    continue
  }
  [dict get $regions_of $unit] addInst $inst
  dict incr counts $unit
}
dict for {unit count} $counts {
  utl::info FLW 973 "unit region $unit: $count cells"
}
