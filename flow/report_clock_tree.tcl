# Clock trees of a saved stage: latency, skew, port registers and hold cells at both corners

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
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] clock_latency.tcl]

set stream [open $::env(FLOW_REPORT) w]

# Latency and skew over the registers of each clock
puts $stream "clock corner registers min_ns mean_ns max_ns skew_ns"
foreach clock {clk s_axil_aclk} {
  set pins [register_clock_pins $clock]
  foreach corner {slow fast} {
    set latencies [clock_latencies $pins $clock $corner]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean($clock,$corner) [mean $latencies]
    puts $stream [format "%s %s %d %.3f %.3f %.3f %.3f" $clock $corner [llength $latencies] $low \
      $mean($clock,$corner) $high [expr {$high - $low}]]
  }
}

# Both clocks at the registers that trade data across them
lassign [crossing_clock_pins s_axil_aclk clk] axil_launch core_capture
lassign [crossing_clock_pins clk s_axil_aclk] core_launch axil_capture
puts $stream ""
puts $stream "crossing corner clk_mean_ns s_axil_aclk_mean_ns difference_ns"
foreach corner {slow fast} {
  set core [mean [clock_latencies [concat $core_capture $core_launch] clk $corner]]
  set axil [mean [clock_latencies [concat $axil_launch $axil_capture] s_axil_aclk $corner]]
  puts $stream [format "registers %s %.3f %.3f %.3f" $corner $core $axil [expr {$core - $axil}]]
}

# Port registers against the mean arrival of their clock
puts $stream ""
puts $stream "ports clock corner registers worst_offset_ns register"
foreach clock {clk s_axil_aclk} {
  set registers {}
  foreach path [concat \
      [find_timing_paths -from [all_inputs] -to [get_clocks $clock] -group_path_count 100000 \
         -endpoint_path_count 1] \
      [find_timing_paths -from [get_clocks $clock] -to [all_outputs] -group_path_count 100000 \
         -endpoint_path_count 1]] {
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {![get_property $end is_port]} {
        set inst [get_property $end instance]
        dict set registers [get_full_name $inst] [get_pins -of_objects $inst -filter "is_clock==1"]
      }
    }
  }
  set pins [concat {*}[dict values $registers]]
  foreach corner {slow fast} {
    set worst 0.0
    set worst_name ""
    foreach pin $pins latency [clock_latencies $pins $clock $corner] {
      set offset [expr {abs($latency - $mean($clock,$corner))}]
      if {$offset > $worst} {
        set worst $offset
        set worst_name [get_full_name $pin]
      }
    }
    puts $stream [format "ports %s %s %d %.3f %s" $clock $corner [llength $pins] $worst $worst_name]
  }
}

# Clock gates: setup of the enable at the slow corner, hold at the fast one
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*" *] \
  -filter "name == GATE"]
puts $stream ""
puts $stream "gates corner check count worst_slack_ns pin"
foreach {corner delay check} {slow max setup fast min hold} {
  set worst ""
  set worst_name ""
  foreach path [find_timing_paths -to $gate_pins -path_delay $delay -corner $corner \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_name [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    puts $stream [format "gates %s %s %d none -" $corner $check [llength $gate_pins]]
  } else {
    puts $stream [format "gates %s %s %d %.3f %s" $corner $check [llength $gate_pins] $worst $worst_name]
  }
}

# Hold cells on the paths between the clocks, and all hold cells by unit
set crossing_cells {}
foreach {from to} {s_axil_aclk clk clk s_axil_aclk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
                  -group_path_count 100000 -endpoint_path_count 4] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        set name [get_full_name [get_property $pin instance]]
        if {[string match hold* $name]} {
          dict set crossing_cells $name 1
        }
      }
    }
  }
}
set units {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set unit other
  set current $inst
  while {[string match hold* [$current getName]]} {
    set next ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach sink [[$iterm getNet] getITerms] {
          if {[$sink isInputSignal]} {
            set next [$sink getInst]
          }
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set current $next
  }
  regexp {^(u_[a-z_0-9]+)\.} [$current getName] -> unit
  dict incr units $unit
}
puts $stream ""
puts $stream "hold cells: $total, on the clk and s_axil_aclk crossings: [dict size $crossing_cells]"
dict for {unit count} $units {
  puts $stream "hold cells $unit $count"
}
close $stream
