# Global-route use by layer: the whole core, the band between the history pairs and the SRAM corners
# A gcell's usage counts its blocked and derated tracks as taken, so only the overflow and the free
# share compare between regions.

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc sram_box {block role} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp "(^|\[./\])${role}\[./\]u_macro\$" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "no SRAM for $role"
}

# gcell index ranges of a box, by the gcells' lower left corners
proc cells_in {lines low high} {
  set range {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {$line >= $low && $line < $high} {
      lappend range $i
    }
  }
  return $range
}

# Regions: the core, the band between each history pair, and a square of 40 um at each corner of
# every SRAM that lies inside the core
set regions [list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set north [sram_box $block u_hist0]
set south [sram_box $block u_hist2]
set east [sram_box $block u_hist1]
lappend regions band [list [$north xMin] [$south yMax] [$east xMax] [$north yMin]]
set corner [expr {round(40 * $dbu)}]
set corners [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    foreach y [list [$box yMin] [$box yMax]] {
      if {$x - $corner >= [$core xMin] && $x + $corner <= [$core xMax]
          && $y - $corner >= [$core yMin] && $y + $corner <= [$core yMax]} {
        dict lappend corners corners_[[$inst getMaster] getName] \
          [list [expr {$x - $corner}] [expr {$y - $corner}] [expr {$x + $corner}] [expr {$y + $corner}]]
      }
    }
  }
}

set stream [open $::env(FLOW_REPORT) w]
puts $stream "region layer gcells tracks free_pct overflow_gcells overflow"
foreach {name boxes} [concat $regions $corners] {
  if {![string match corners_* $name]} {
    set boxes [list $boxes]
  }
  foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $layer_name]
    set count 0
    set capacity 0
    set usage 0
    set overflowed 0
    set overflow 0
    set seen [dict create]
    foreach box $boxes {
      lassign $box lx ly ux uy
      foreach i [cells_in $grid_x $lx $ux] {
        foreach j [cells_in $grid_y $ly $uy] {
          if {[dict exists $seen $i,$j]} {
            continue
          }
          dict set seen $i,$j 1
          set cell_capacity [$grid getCapacity $layer $i $j]
          set cell_usage [$grid getUsage $layer $i $j]
          incr count
          set capacity [expr {$capacity + $cell_capacity}]
          set usage [expr {$usage + $cell_usage}]
          if {$cell_usage > $cell_capacity} {
            incr overflowed
            set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
          }
        }
      }
    }
    puts $stream [format "%s %s %d %.0f %.1f %d %.0f" $name $layer_name $count $capacity \
      [expr {$capacity > 0 ? 100.0 * ($capacity - $usage) / $capacity : 0.0}] $overflowed $overflow]
  }
}
close $stream
