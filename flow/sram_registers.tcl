# SRAM read registers beside their pins

source [file join [file dirname [info script]] optimization.tcl]

# The read data leaves the SRAM about 6.5 ns after the clock at the slow corner and is registered
# at once, so each read register is put in the first rows outside its SRAM's halo, under its
# A_DOUT pin, and held there through global placement. The 1024x64 macros' two-cycle read has
# time to spare, but their registers take the same places, which keeps the read buses short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(10.0 * $dbu)}]

# The register that a read-data pin reaches through at most three gates
proc read_register {iterm} {
  set nets [list [$iterm getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master]} {
          if {[[$sink getMTerm] getName] eq "D"} {
            return $inst
          }
        } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

set held 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ni $::env(SRAM_MASTERS)} {
    continue
  }
  set box [$sram getBBox]
  set below [expr {[$sram getOrient] eq "R0"}]

  # rows outside the halo on the pin side, nearest first
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$below && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list $row [expr {[$box yMin] - [$row_box yMax]}]]
    } elseif {!$below && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend rows [list $row [expr {[$row_box yMin] - [$box yMax]}]]
    }
  }
  set rows [lrange [lmap item [lsort -integer -index 1 $rows] {lindex $item 0}] 0 3]

  # registers in the order of their pins, each in the nearest row where it is within one cell
  # width of its pin
  set registers {}
  foreach iterm [$sram getITerms] {
    if {[string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
      set register [read_register $iterm]
      if {$register ne ""} {
        set pin_box [$iterm getBBox]
        lappend registers [list $register [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      }
    }
  }
  set row_end [dict create]
  foreach item [lsort -integer -index 1 $registers] {
    lassign $item register pin_x
    set width [[$register getMaster] getWidth]
    foreach row $rows {
      set site [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      set x [expr {$origin + round(($pin_x - $width / 2 - $origin) / double($site)) * $site}]
      set end [expr {[dict exists $row_end $row] ? [dict get $row_end $row] : $origin}]
      if {$x < $end} {
        set x $end
      }
      if {$x - ($pin_x - $width / 2) < $width && $x + $width <= [[$row getBBox] xMax]} {
        break
      }
    }
    dict set row_end $row [expr {$x + $width}]
    $register setOrient [$row getOrient]
    $register setLocation $x [[$row getBBox] yMin]
    $register setPlacementStatus LOCKED
    incr held
  }
}
utl::info FLW 931 "$held SRAM read registers placed beside their pins"

# the compact derivative's placement regions by unit (none in release 2.2's layout)
source [file join [file dirname [info script]] unit_regions.tcl]
