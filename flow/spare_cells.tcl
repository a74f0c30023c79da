# Spare cells for metal-only changes

# Groups on a grid of 16 columns by two rows, in the band between the SRAM rows. Every input is
# held by the group's tie cells, eight inputs at most to a tie for the kit's fanout limit, and the
# gates are dont_touch so that repair leaves them. The flip-flops are left free, because the tree
# builder stops at a dont_touch sink, and hang on clk like any register. They are scan
# flip-flops and join the chains, which are stitched next.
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
set scan_enable_net [$block findNet scan_en]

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
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $spare_columns)}]
    set y [expr {[$core yMin] + round($fraction * [$core dy])}]
    set group spare_${column}_${row}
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
          CLK {$iterm connect $clock_net}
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
