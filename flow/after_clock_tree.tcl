# After the clock tree: s_axil_aclk delayed to the clk tree, then timing repair

source [file join [file dirname [info script]] optimization.tcl]

source [file join [file dirname [info script]] clock_latency.tcl]

# Constraints with propagated clocks and port budgets from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] sram_clock.tcl]

# s_axil_aclk root delay
# The clk tree spans the strip, so it reaches the registers that trade data with the register
# file about 1.9 ns (slow) after a plain s_axil_aclk tree. Delay cells at the s_axil_aclk root make
# up that gap, so that hold repair has only the remaining skew to mend. Each cell is tried at the
# largest size first and made smaller while it overshoots by more than half the smallest step.
lassign [crossing_clock_pins s_axil_aclk clk] axil_launch core_capture
lassign [crossing_clock_pins clk s_axil_aclk] core_launch axil_capture
set ::core_pins [concat $core_capture $core_launch]
set ::axil_pins [concat $axil_launch $axil_capture]

proc latency_gap {corner} {
  expr {[mean [clock_latencies $::core_pins clk $corner]]
        - [mean [clock_latencies $::axil_pins s_axil_aclk $corner]]}
}

set delay_sizes {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set tolerance 0.06
set pin_box [[[ord::get_db_block] findBTerm s_axil_aclk] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set delay_location [list [expr {[$pin_box xMax] / double($dbu) + 10.0}] \
  [expr {[$pin_box yMin] / double($dbu)}]]

set gap [latency_gap slow]
utl::info FLW 941 [format "s_axil_aclk arrives %.3f ns before clk at the crossings (slow)" $gap]
set delay_cells {}
while {$gap > $tolerance && [llength $delay_cells] < 12} {
  set cell [insert_buffer -net s_axil_aclk -buffer_cell [lindex $delay_sizes 0] \
    -location $delay_location -buffer_name axil_clock_delay -net_name axil_clock_delay]
  foreach size $delay_sizes {
    replace_cell $cell $size
    estimate_parasitics -placement
    set remaining [latency_gap slow]
    if {$remaining > -$tolerance} {
      break
    }
  }
  lappend delay_cells $cell
  set gap $remaining
}
foreach cell $delay_cells {
  set_dont_touch $cell
}
utl::info FLW 942 [format "%d delay cells at the s_axil_aclk root, %.3f ns left (slow), %.3f ns (fast)" \
  [llength $delay_cells] $gap [latency_gap fast]]

# Port budgets again, against the delayed tree
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# Port buffers
# Scan inputs join their chains after the ports were buffered at placement, and repair can turn a
# port buffer into inverters or take it out, so every port gets a buffer of its own, kept by
# dont_touch.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk s_axil_aclk} || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  set buffered [expr {[llength $iterms] == 1}]
  foreach iterm $iterms {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    set_dont_touch [[lindex $iterms 0] getInst]
    continue
  }
  if {[llength $iterms] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
  set name [string map {[ _ ] _} [$bterm getName]]
  set cell [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer_$name -net_name port_net_$name]
  set_dont_touch $cell
  lappend port_buffers [$bterm getName]
}
utl::info FLW 943 "[llength $port_buffers] ports buffered: [join $port_buffers {, }]"

# Repair against the built trees
repair_timing_helper
detailed_placement

# Scan shift hold
# The functional constraints hold scan_en at 0, so the paths from scan_in to the first flip-flop of
# each chain are timed in shift alone. Hold is repaired under the shift constraints, and the
# functional ones are read again for the stages that follow.
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_sdc $::env(TIMING_SDC)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
