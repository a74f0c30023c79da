# Clock latency at register clock pins, from the timer

# Mean of early and late arrival of the rising edge at each pin, at one corner
proc clock_latencies {pins clock corner} {
  set latencies {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend latencies [expr {($early + $late) / 2.0}]
    }
  }
  return $latencies
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the registers of one clock, macros and clock gates left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {![string match *lgcp* $cell] && ![string match RM_* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the registers on either side of the paths between two clocks
proc crossing_clock_pins {from to} {
  set launch {}
  set capture {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      dict set launch [get_full_name [get_property $start instance]] [get_property $start instance]
    }
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
      dict set capture [get_full_name [get_property $end instance]] [get_property $end instance]
    }
  }
  set sides {}
  foreach side [list $launch $capture] {
    set pins {}
    dict for {name inst} $side {
      lappend pins {*}[get_pins -of_objects $inst -filter "is_clock==1"]
    }
    lappend sides $pins
  }
  return $sides
}
