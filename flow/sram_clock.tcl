# Early SRAM clocks
# The SRAM's read data leaves A_DOUT up to 6.73 ns after A_CLK at the slow corner, more than the
# 6.666 ns period, and is registered at once. Each SRAM is therefore clocked from a higher level of
# the clk tree, through a buffer of its own at its pins, so that A_CLK leads the registers by about
# SRAM_CLOCK_LEAD. The address, data and enable registers lose the same time, which they have to
# spare, and the SRAM's hold times become easier. A tap is taken only on a net with room under the
# kit's fanout limit of 8, and a lead under SRAM_CLOCK_LEAD_MIN stops the flow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_lead_target $::env(SRAM_CLOCK_LEAD)
set sram_lead_least $::env(SRAM_CLOCK_LEAD_MIN)
set sram_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

# the output pin that drives a net, or "" where a port drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_latency {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[catch {clock_latencies [get_pins $name] clk slow} latencies]
      || [llength $latencies] != 1 || ![string is double -strict [lindex $latencies 0]]} {
    return ""
  }
  return [lindex $latencies 0]
}

# SRAMs clocked early, by master (SRAM_CLOCK_MASTERS)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] in $::env(SRAM_CLOCK_MASTERS)} {
    lappend srams $inst
  }
}

foreach inst $srams {
  set clock_pin [$inst findITerm A_CLK]
  set leaf [$clock_pin getNet]

  # the tree's nets from the leaf up to the root
  set ancestors {}
  set net $leaf
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
    lappend ancestors $net
  }

  # buffer at the clock pin, outside the halo on the pin side
  set name [string map {. _ [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$name]
  set early_net [odb::dbNet_create $block sram_clock_$name]
  $early_net setSigType CLOCK
  set box [$clock_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set macro_box [$inst getBBox]
  if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
    set y [expr {[$macro_box yMin] - round(14.0 * $dbu)}]
  } else {
    set y [expr {[$macro_box yMax] + round(12.0 * $dbu)}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $clock_pin disconnect
  $clock_pin connect $early_net
  [$buffer findITerm X] connect $early_net

  # The walk up the tree stops at the first net that gives the lead. Where none does, the net
  # with the largest lead is taken, because a higher net can be later at the SRAM than the one
  # below it when its driver stands far away.
  # The registers' mean is taken again for each SRAM, since each tap loads the tree above it.
  set register_latency [mean [clock_latencies [register_clock_pins clk] clk slow]]
  set lead 0.0
  set input [$buffer findITerm A]
  set source ""
  foreach net $ancestors {
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set latency [pin_latency $clock_pin]
    if {$latency eq ""} {
      break
    }
    if {$source eq "" || $register_latency - $latency > $lead} {
      set source $net
      set lead [expr {$register_latency - $latency}]
    }
    if {$lead >= $sram_lead_target} {
      break
    }
  }
  # Where the nets above the leaf are at the fanout limit before the lead is reached, the nearest
  # net of the plain clk tree with room and about the right latency is taken instead.
  if {$source eq "" || $lead < $sram_lead_target} {
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set candidates {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_clk [$net getName]]
          || [llength [$net getITerms]] > 8} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "" || [$input getNet] eq $net} {
        continue
      }
      set driver_latency [pin_latency $driver]
      if {$driver_latency eq ""} {
        continue
      }
      set expected [expr {$register_latency - $driver_latency}]
      if {$expected < $sram_lead_target || $expected > $sram_lead_target + 0.6} {
        continue
      }
      set location [[$driver getInst] getLocation]
      set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
      lappend candidates [list $distance $net]
    }
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 4] {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [lindex $candidate 1]
      estimate_parasitics -placement
      set latency [pin_latency $clock_pin]
      if {$latency ne "" && $register_latency - $latency > $lead} {
        set source [lindex $candidate 1]
        set lead [expr {$register_latency - $latency}]
        break
      }
    }
  }
  if {$source ne "" && ([$input getNet] eq "NULL" || [[$input getNet] getName] ne [$source getName])} {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $source
    estimate_parasitics -placement
  }
  if {$source eq "" || $lead < $sram_lead_least} {
    utl::error FLW 952 [format "%s leads the registers by %.3f ns only" [$inst getName] $lead]
  }
  set_dont_touch [$buffer getName]
  utl::info FLW 951 [format "%s clocked from %s, %.3f ns ahead of the registers (slow)" \
    [$inst getName] [[[$buffer findITerm A] getNet] getName] $lead]

  # tree buffers left without a load
  set net $leaf
  while {[llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set unused [$driver getInst]
    set input [$unused findITerm A]
    set above [$input getNet]
    odb::dbInst_destroy $unused
    odb::dbNet_destroy $net
    set net $above
  }
}
detailed_placement
estimate_parasitics -placement

