# Spare cells for metal-only changes

# Groups on a grid of 16 columns by two rows, in the band between the SRAM rows. Every input is
# held by the group's tie cells, eight inputs at most to a tie for the kit's fanout limit, and the
# gates are dont_touch so that repair leaves them. The flip-flops are left free, because the tree
# builder stops at a dont_touch sink. They are scan flip-flops and join the chains of their clock,
# which are stitched next.
#
# The flip-flops of the two groups nearest the register file hang on s_axil_aclk, so that a metal
# change of a CTRL field can hold the field in one of them, written straight from the bus side
# without a phase register across the clocks; those of every other group hang on clk. The register
# file's place is the centre of its flip-flops after global placement, and the groups are taken by
# the distance of their place from it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_columns 16
set spare_rows {0.35 0.65}
set spare_mix {
  nand2_a sg13g2_nand2_2 nand2_b sg13g2_nand2_2 nor2_a sg13g2_nor2_2 nor2_b sg13g2_nor2_2
  inv_a sg13g2_inv_4 inv_b sg13g2_inv_4 and2 sg13g2_and2_2 or2 sg13g2_or2_2
  mux2 sg13g2_mux2_2 aoi21 sg13g2_a21oi_2 buf sg13g2_buf_4 flop sg13g2_sdfrbpq_2
}
set clock_net [$block findNet clk]
set axil_clock_net [$block findNet s_axil_aclk]
set scan_enable_net [$block findNet scan_en]
set axil_groups_wanted 2

proc spare_place {core columns column fraction} {
  list [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}] \
    [expr {[$core yMin] + round($fraction * [$core dy])}]
}

# centre of the register file's flip-flops
set regs_x 0.0
set regs_y 0.0
set regs_count 0
foreach inst [$block getInsts] {
  if {![regexp {^u_regs[./]} [$inst getName]] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set regs_x [expr {$regs_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set regs_y [expr {$regs_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr regs_count
}
if {$regs_count == 0 || $clock_net eq "NULL" || $axil_clock_net eq "NULL"} {
  utl::error FLW 962 "spare cells: no register of u_regs ($regs_count), or no net clk or s_axil_aclk"
}
set regs_x [expr {$regs_x / $regs_count}]
set regs_y [expr {$regs_y / $regs_count}]

# the groups nearest that centre take s_axil_aclk
set distances {}
for {set column 0} {$column < $spare_columns} {incr column} {
  foreach fraction $spare_rows row {south north} {
    lassign [spare_place $core $spare_columns $column $fraction] x y
    lappend distances [list spare_${column}_${row} [expr {hypot($x - $regs_x, $y - $regs_y)}]]
  }
}
set axil_groups [lmap item [lrange [lsort -real -index 1 $distances] 0 [expr {$axil_groups_wanted - 1}]] \
  {lindex $item 0}]
utl::info FLW 963 [format "register file's %d flip-flops centred at (%.1f, %.1f) um; spare flip-flops on s_axil_aclk: %s" \
  $regs_count [expr {$regs_x / $dbu}] [expr {$regs_y / $dbu}] [join [lmap group $axil_groups {string cat ${group}_flop}] {, }]]

proc spare_tie {block master_name inst_name pin_name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $inst_name]
  set net [odb::dbNet_create $block ${inst_name}_net]
  [$inst findITerm $pin_name] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set_dont_touch $inst_name
  return $net
}

set spare_count 0
for {set column 0} {$column < $spare_columns} {incr column} {
  foreach fraction $spare_rows row {south north} {
    lassign [spare_place $core $spare_columns $column $fraction] x y
    set group spare_${column}_${row}
    set flop_clock [expr {$group in $axil_groups ? $axil_clock_net : $clock_net}]
    set high [spare_tie $block sg13g2_tiehi ${group}_tie_high L_HI $x $y]
    set ties 0
    set low_loads 8

    foreach {name master_name} $spare_mix {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${group}_$name]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK {$iterm connect $flop_clock}
          RESET_B {$iterm connect $high}
          SCE {$iterm connect $scan_enable_net}
          SCD {}
          default {
            if {$low_loads == 8} {
              set low [spare_tie $block sg13g2_tielo ${group}_tie_low_$ties L_LO $x $y]
              incr ties
              set low_loads 0
            }
            $iterm connect $low
            incr low_loads
          }
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$name ne "flop"} {
        set_dont_touch ${group}_$name
      }
      incr spare_count
    }
  }
}
global_connect
utl::info FLW 961 "$spare_count spare cells in [expr {$spare_columns * [llength $spare_rows]}] groups"
