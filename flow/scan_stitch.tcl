# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width 20.0

# Clock port of a clock pin, traced back through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flip-flops by clock
set domains [dict create]
set synchronizer [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 921 "no clock port found for [$inst getName]"
  }
  # The third stages are ordinary flip-flops, one for each unit, and join the chains on their own.
  if {[regexp {(^|[./])(u_core_reset|u_axil_reset)[./]} [$inst getName] -> _ group]
      && ![string match *g_copy* [$inst getName]]} {
    dict lappend synchronizer $group $inst
  } else {
    dict lappend domains $clock $inst
  }
}

# Each synchronizer joins its chain as one unit in stage order, so that its first stage only
# feeds its second stage, and never at a chain's end.
set unit_members [dict create]
foreach group [dict keys $synchronizer] {
  set stages [dict get $synchronizer $group]
  set ordered {}
  set drivers [lmap stage $stages {[$stage findITerm Q] getNet}]
  foreach stage $stages {
    if {[lsearch -exact $drivers [[$stage findITerm D] getNet]] < 0} {
      set ordered [list $stage]
    }
  }
  while {[llength $ordered] < [llength $stages]} {
    set q_net [[[lindex $ordered end] findITerm Q] getNet]
    set next ""
    foreach stage $stages {
      if {[[$stage findITerm D] getNet] eq $q_net} {
        set next $stage
      }
    }
    if {$next eq ""} {
      utl::error FLW 922 "the stages of $group do not form a chain"
    }
    lappend ordered $next
  }
  set clock [clock_port [[lindex $ordered 0] findITerm CLK]]
  dict lappend domains $clock $group
  dict set unit_members $group $ordered
}

proc unit_location {unit unit_members} {
  if {[dict exists $unit_members $unit]} {
    return [location [lindex [dict get $unit_members $unit] 0]]
  }
  return [location $unit]
}

# Chains per clock, numbered in this order: the constraints give scan_out[7] to s_axil_aclk.
set chains_per_clock {clk 7 s_axil_aclk 1}
if {[lsort [dict keys $domains]] ne [lsort [dict keys $chains_per_clock]]} {
  utl::error FLW 923 "scan flip-flops on [join [dict keys $domains] {, }], expected clk and s_axil_aclk"
}

# Order of one chain: east along its lower half, back west along its upper half, each half in
# columns walked up and down in turn, so both ends lie at the west edge by the scan ports.
proc tour {units unit_members column} {
  set placed [lmap unit $units {list $unit {*}[unit_location $unit $unit_members]}]
  set placed [lsort -integer -index 2 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] \
    direction {1 -1} {
    set keyed {}
    foreach item $part {
      set index [expr {[lindex $item 1] / $column}]
      set y [lindex $item 2]
      if {($index % 2) == ($direction < 0)} {
        set y [expr {-$y}]
      }
      lappend keyed [list [lindex $item 0] [expr {$direction * $index}] $y]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Chains in bands from south to north, clock by clock
set chains {}
dict for {clock bands} $chains_per_clock {
  set units [dict get $domains $clock]
  set units [lmap unit $units {list $unit [lindex [unit_location $unit $unit_members] 1]}]
  set units [lmap item [lsort -integer -index 1 $units] {lindex $item 0}]
  set size [expr {double([llength $units]) / $bands}]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {int(round($band * $size))}]
    set last [expr {int(round(($band + 1) * $size)) - 1}]
    set order [tour [lrange $units $first $last] $unit_members [expr {int($column_width * $dbu)}]]
    if {[dict exists $unit_members [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    set flops {}
    foreach unit $order {
      if {[dict exists $unit_members $unit]} {
        lappend flops {*}[dict get $unit_members $unit]
      } else {
        lappend flops $unit
      }
    }
    lappend chains $flops
  }
}

# Removes what drove a port before its chain took it: a constant and its buffers.
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Stitching
set index 0
foreach flops $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm Q] connect $net
    }
  }

  set old_net [$scan_out getNet]
  $scan_out connect $net
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_unloaded $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  incr index
}

set index 0
foreach flops $chains {
  set clock [clock_port [[lindex $flops 0] findITerm CLK]]
  utl::info FLW 924 "scan chain $index: [llength $flops] flip-flops on $clock"
  incr index
}
