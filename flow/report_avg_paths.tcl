# Worst setup paths into, out of and through the averaging network at the slow corner

set platform $::env(FLOW_PLATFORM)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $::env(FLOW_SRAMS) {
  read_liberty $::env(FLOW_LIBS)/${sram}_slow_1p08V_125C.lib
}
read_db $::env(FLOW_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Once the tree is built, clk drives a few root buffers instead of every register, and the
# constraints then propagate the clocks.
set clock_net [[$block findBTerm clk] getNet]
set routed [expr {[$clock_net getWire] ne "NULL"}]
if {[llength [$clock_net getITerms]] < 100} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# parasitics
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
  set parasitics "read from $::env(FLOW_SPEF)"
} elseif {$routed} {
  # Timing sees the extraction only once it is read back as SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(FLOW_AVG_PATHS).spef
  read_spef $::env(FLOW_AVG_PATHS).spef
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc pin_xy {block pin} {
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Paths that start, end or pass inside u_avg
set avg_cells [get_cells -quiet {u_avg.*}]
if {[llength $avg_cells] == 0} {
  utl::error FLW 931 "no cells of u_avg in the database"
}
set avg_registers [get_cells -quiet {u_avg.*} -filter "is_sequential == true"]
set avg_inputs [get_pins -of_objects $avg_registers -filter "direction == input"]
set avg_pins [get_pins -of_objects $avg_cells]
set search {-path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack}
set ends [concat \
  [find_timing_paths {*}$search -from $avg_registers] \
  [find_timing_paths {*}$search -to $avg_inputs] \
  [find_timing_paths {*}$search -through $avg_pins]]

# Worst path of each start and end pair, by slack
set unique [dict create]
foreach path_end $ends {
  set key "[get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]"
  if {![dict exists $unique $key]} {
    dict set unique $key [list [get_property $path_end slack] $path_end]
  }
}
set count $::env(FLOW_AVG_COUNT)
set worst [lrange [lsort -real -index 0 [dict values $unique]] 0 [expr {$count - 1}]]

# The points start at the launching pin, whose arrival holds the clock-to-output delay. The
# launch clock's arrival at the register is read from the path's report and counts as neither
# wire nor cell delay.
proc launch_arrival {path_end first_pin scratch} {
  if {[get_property $first_pin is_port]} {
    return [get_property [lindex [get_property $path_end points] 0] arrival]
  }
  report_checks -path_delay max -from [get_property $first_pin instance] \
    -to [get_property $path_end endpoint] -format full_clock_expanded -digits 4 > $scratch
  set stream [open $scratch]
  set lines [split [read $stream] "\n"]
  close $stream
  set name [get_full_name $first_pin]
  set previous {}
  foreach line $lines {
    if {[string first " $name (" $line] >= 0 && [llength $previous] >= 2} {
      return [lindex $previous 1]
    }
    set previous $line
  }
  utl::error FLW 932 "no launch clock arrival for $name"
}

# Wire delay is the sum of the arrival steps into load pins, cell delay the steps into driver pins.
set scratch "$::env(FLOW_AVG_PATHS).path"
set stream [open $::env(FLOW_AVG_PATHS) w]
puts $stream "# parasitics: $parasitics"
puts $stream "slack_ns\tarrival_ns\tlaunch_ns\tcell_ns\twire_ns\tcells\tlength_um\tstart\tend"
foreach item $worst {
  set path_end [lindex $item 1]
  set points [get_property $path_end points]
  set first_pin [get_property [lindex $points 0] pin]
  set launch [launch_arrival $path_end $first_pin $scratch]
  set cell_delay 0.0
  set wire_delay 0.0
  set length 0
  set cells 0
  set previous {}
  set previous_arrival $launch
  foreach point $points {
    set pin [get_property $point pin]
    set xy [pin_xy $block $pin]
    set port [get_property $pin is_port]
    set load [expr {([get_property $pin direction] eq "input") != $port}]
    set arrival [get_property $point arrival]
    if {$load && $previous ne {}} {
      set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
      set length [expr {$length + abs([lindex $xy 0] - [lindex $previous 0])
                        + abs([lindex $xy 1] - [lindex $previous 1])}]
    } elseif {!$port} {
      set cell_delay [expr {$cell_delay + $arrival - $previous_arrival}]
      incr cells
    }
    set previous $xy
    set previous_arrival $arrival
  }
  puts $stream [format "%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%.0f\t%s\t%s" \
    [get_property $path_end slack] [get_property [lindex $points end] arrival] $launch \
    $cell_delay $wire_delay $cells [expr {double($length) / $dbu}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $stream
file delete $scratch
