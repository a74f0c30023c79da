# Scan chains of the routed database: traced from the ports, new flip-flops stitched in beside
# their nearest chain member of the same clock, and the chain record written again

set ::scan_chains 8

# Nets reached from a net through buffers, inverters and delay cells
proc scan_reach {net} {
  set reached [list $net]
  for {set index 0} {$index < [llength $reached]} {incr index} {
    foreach iterm [[lindex $reached $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend reached [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

# Flip-flops of one chain in shift order
proc trace_chain {index} {
  set net [[$::eco_block findBTerm "scan_in\[$index\]"] getNet]
  set end [[$::eco_block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  while {1} {
    set reached [scan_reach $net]
    if {[lsearch -exact $reached $end] >= 0} {
      return $flops
    }
    set next {}
    foreach reached_net $reached {
      foreach iterm [$reached_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next [$iterm getInst]
        }
      }
    }
    if {[llength $next] != 1} {
      utl::error FLW 970 "chain $index reaches [llength $next] scan inputs after [llength $flops] flip-flops"
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm Q] getNet]
  }
}

# Clock port of a clock pin, through the tree and the clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [driver_of $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    if {[regexp {lgcp} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[tree_cell $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc report_chains {chains} {
  set index 0
  foreach flops $chains {
    set clock [clock_port [[lindex $flops 0] findITerm CLK]]
    utl::info FLW 971 "scan chain $index: [llength $flops] flip-flops on $clock"
    incr index
  }
}

# A new flip-flop goes in front of the nearest member of a chain of its clock, so that it takes
# over that member's scan input and the member shifts from the new flip-flop. Synchronizer stages
# are passed over, so that each synchronizer stays whole and no chain ends on a first stage.
proc stitch {flops} {
  set chains {}
  for {set index 0} {$index < $::scan_chains} {incr index} {
    lappend chains [trace_chain $index]
  }
  set members [dict create]
  set index 0
  foreach chain $chains {
    set clock [clock_port [[lindex $chain 0] findITerm CLK]]
    utl::info FLW 972 "chain $index before the patch: [llength $chain] flip-flops on $clock"
    foreach flop $chain {
      if {![regexp {^u_(core|axil)_reset\.} [$flop getName]]} {
        dict lappend members $clock $flop
      }
    }
    incr index
  }

  foreach flop [lsort -command compare_names $flops] {
    set clock [clock_port [$flop findITerm CLK]]
    if {![dict exists $members $clock]} {
      utl::error FLW 973 "no chain on the clock of [$flop getName] ($clock)"
    }
    set here [center $flop]
    set nearest NULL
    foreach member [dict get $members $clock] {
      set gap [distance $here [center $member]]
      if {$nearest eq "NULL" || $gap < $nearest_distance} {
        set nearest $member
        set nearest_distance $gap
      }
    }
    set scan_in [[$nearest findITerm SCD] getNet]
    [$nearest findITerm SCD] disconnect
    [$flop findITerm SCD] connect $scan_in
    [$nearest findITerm SCD] connect [[$flop findITerm Q] getNet]
    touch $scan_in
    touch [[$flop findITerm Q] getNet]
    utl::info FLW 974 "[$flop getName] shifts into [$nearest getName]"
  }

  set chains {}
  for {set index 0} {$index < $::scan_chains} {incr index} {
    lappend chains [trace_chain $index]
  }
  report_chains $chains
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}
