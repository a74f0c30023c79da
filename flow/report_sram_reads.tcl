# SRAM reads and inputs of a saved stage: setup at the slow corner, hold at the fast one

set platform $::env(FLOW_PLATFORM)
set libs $::env(FLOW_LIBS)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $::env(FLOW_SRAMS) {
  read_liberty -corner slow $libs/${sram}_slow_1p08V_125C.lib
}
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $::env(FLOW_SRAMS) {
  read_liberty -corner fast $libs/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(FLOW_DB)

# Before the tree, clk drives every register and the clocks stay ideal.
set block [ord::get_db_block]
if {[llength [[[$block findBTerm clk] getNet] getITerms]] < 100} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] clock_latency.tcl]

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# The lead is the registers' mean clock arrival less the SRAM's, so a late SRAM clock reads negative.
set stream [open $::env(FLOW_REPORT) w]
set registers [mean [clock_latencies [register_clock_pins clk] clk slow]]
puts $stream [format "registers' mean clk arrival (slow) %.3f ns" $registers]
puts $stream "sram master lead_ns read_setup_ns read_hold_ns input_setup_ns input_hold_ns"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set clock_pin [get_pins $name/A_CLK]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  puts $stream [format "%s %s %.3f %s %s %s %s" $name [[$inst getMaster] getName] \
    [expr {$registers - [lindex [clock_latencies $clock_pin clk slow] 0]}] \
    [worst_slack [find_timing_paths -from $clock_pin -path_delay max -corner slow -group_path_count 1000]] \
    [worst_slack [find_timing_paths -from $clock_pin -path_delay min -corner fast -group_path_count 1000]] \
    [worst_slack [find_timing_paths -to $inputs -path_delay max -corner slow -group_path_count 1000]] \
    [worst_slack [find_timing_paths -to $inputs -path_delay min -corner fast -group_path_count 1000]]]
}
close $stream
