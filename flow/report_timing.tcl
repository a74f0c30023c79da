# Timing of a saved stage at the slow corner, with ideal clocks before the tree and parasitics from
# placement or, once routed globally, from the global routes

set platform $::env(FLOW_PLATFORM)
set placed $::env(FLOW_PLACED)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $::env(FLOW_SRAMS) {
  read_liberty $::env(FLOW_LIBS)/${sram}_slow_1p08V_125C.lib
}
read_db $::env(FLOW_DB)
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[llength [$clock_net getITerms]] < 100} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

report_wns
report_tns
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $placed/worst_paths.rpt

proc pin_xy {block pin} {
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Worst path to each endpoint within 1 ns of failing, with its wire and logic
# The wire is the sum of the driver-to-load distances along the path, and its delay the sum of
# the driver-to-load arrival steps.
set stream [open $placed/paths.tsv w]
puts $stream "slack_ns\tarrival_ns\twire_ns\tstart\tend\tcells\twire_um\tspan_um"
set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max 1.0 -sort_by_slack]
foreach path_end $ends {
  set points [get_property $path_end points]
  set wire 0
  set wire_delay 0.0
  set cells 0
  set previous {}
  set previous_arrival 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set xy [pin_xy $block $pin]
    set port [get_property $pin is_port]
    set load [expr {([get_property $pin direction] eq "input") != $port}]
    set arrival [get_property $point arrival]
    if {$load && $previous ne {}} {
      set wire [expr {$wire + abs([lindex $xy 0] - [lindex $previous 0])
                      + abs([lindex $xy 1] - [lindex $previous 1])}]
      set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
    } elseif {!$load && !$port} {
      incr cells
    }
    set previous $xy
    set previous_arrival $arrival
  }
  set first [pin_xy $block [get_property [lindex $points 0] pin]]
  set last [pin_xy $block [get_property [lindex $points end] pin]]
  set span [expr {abs([lindex $first 0] - [lindex $last 0]) + abs([lindex $first 1] - [lindex $last 1])}]
  puts $stream [format "%.3f\t%.3f\t%.3f\t%s\t%s\t%d\t%.0f\t%.0f" [get_property $path_end slack] \
    [get_property [lindex $points end] arrival] $wire_delay \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] $cells \
    [expr {double($wire) / $dbu}] [expr {double($span) / $dbu}]]
}
close $stream
