# Procedures that the generated patch calls, and the sweep and placement of what it changed

set ::eco_block [ord::get_db_block]
set ::eco_prefix $::env(ECO_PREFIX)
set ::eco_cells {}
set ::eco_flops {}
set ::eco_tree_pins {}
set ::eco_touched [dict create]
set ::eco_released {}
set ::eco_removed [dict create]

# Nets are kept by name, since the sweep destroys some of them.
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc find_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "the database has no instance $name"
  }
  return $inst
}

# A net of the patch: new by name, on the pin of a kept instance, or behind an input port and
# its port buffer.
proc patch_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$::eco_block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::eco_block $name]
      }
    }
    pin {
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 951 "$name/$pin has no net in the database"
      }
    }
    port {
      set net [[$::eco_block findBTerm $name] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[lindex $loads 0] getMaster] getName]]} {
        set net [[[lindex $loads 0] findITerm X] getNet]
      }
    }
    default {
      utl::error FLW 952 "unknown reference $reference"
    }
  }
  return $net
}

# pin connections
proc eco_connect {inst_name pin reference} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set net [patch_net $reference]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::eco_released [$old getName]
    touch $old
  }
  $iterm connect $net
  touch $net
}

proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::eco_block $master $name]
  lappend ::eco_cells $inst
  return $inst
}

# New flip-flops are scan flip-flops from the start, with their output net named as in synthesis.
proc eco_flop {name master_name q_net} {
  set inst [eco_cell $name $master_name]
  [$inst findITerm Q] connect [patch_net [list new $q_net]]
  touch [[$inst findITerm Q] getNet]
  lappend ::eco_flops $inst
}

proc eco_tree_pin {inst_name pin root} {
  lappend ::eco_tree_pins [list [find_inst $inst_name] $pin $root]
}

# Net at the top of the buffers and inverter pairs in front of a pin, with its inversion
proc tree_root {iterm} {
  set net [$iterm getNet]
  set parity 0
  while {1} {
    set source [driver_of $net]
    if {$source eq "NULL"} {
      break
    }
    set master [[[$source getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      break
    }
    if {[string match *inv* $master]} {
      set parity [expr {!$parity}]
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return [list $net $parity]
}

# A new net of the patch takes over the root net of the tree that the registers' pins share, so
# that the tree and its wiring stay. The old driver of the root is left for the sweep.
proc eco_drive_root {reference pins} {
  lassign $reference kind
  if {$kind ne "new"} {
    utl::error FLW 953 "a tree root can only be driven by a new net, not $reference"
  }
  set roots [dict create]
  foreach item $pins {
    lassign $item inst_name pin
    lassign [tree_root [[find_inst $inst_name] findITerm $pin]] root parity
    dict set roots [$root getName] [list $root $parity]
  }
  if {[dict size $roots] != 1} {
    utl::error FLW 954 "the pins of $reference hang from [dict size $roots] trees: [dict keys $roots]"
  }
  lassign [lindex [dict values $roots] 0] root parity
  if {$parity} {
    utl::error FLW 955 "the tree at [$root getName] inverts"
  }
  set old_driver [driver_of $root]
  if {$old_driver ne "NULL"} {
    set old_net [odb::dbNet_create $::eco_block "[[$old_driver getInst] getName]_released"]
    $old_driver disconnect
    $old_driver connect $old_net
    lappend ::eco_released [$old_net getName]
  }
  set net [patch_net $reference]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $root
  }
  dict unset ::eco_touched [$net getName]
  odb::dbNet_destroy $net
  touch $root
}

# Sweep: a cell none of whose outputs drives anything goes, and so on towards the inputs.
# Flip-flops, macros, clock gates and physical cells stay.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^sg13g2_(s?df|s?lgcp|dl)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [load_count $net] > 0} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc sweep {names} {
  while {[llength $names] > 0} {
    set net [$::eco_block findNet [lindex $names end]]
    set names [lrange $names 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    set source [driver_of $net]
    if {$source eq "NULL" || ![sweepable [$source getInst]]} {
      if {$source eq "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::eco_touched [$net getName]
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$source getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL"} {
        if {[$iterm isInputSignal]} {
          lappend inputs $pin_net
        } else {
          lappend names [$pin_net getName]
        }
      }
    }
    dict incr ::eco_removed [[$inst getMaster] getName]
    utl::info FLW 956 "removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      touch $input
      lappend names [$input getName]
    }
  }
}

# Seed places: a flip-flop behind a clock gate starts among the gate's registers, every other
# new cell at the mean place of the pins on its nets, found by a few rounds of averaging.
proc seed_places {} {
  set places [dict create]
  set fixed [dict create]
  set core [$::eco_block getCoreArea]
  set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  foreach inst $::eco_cells {
    dict set places [$inst getName] $middle
  }
  foreach item $::eco_tree_pins {
    lassign $item inst pin root
    if {$pin eq "CLK" && [lindex $root 0] eq "pin"} {
      set sinks [tree_sinks [patch_net $root] CLK]
      if {[llength $sinks] > 0} {
        set x 0
        set y 0
        foreach sink $sinks {
          lassign [center $sink] sink_x sink_y
          incr x $sink_x
          incr y $sink_y
        }
        dict set places [$inst getName] [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
        dict set fixed [$inst getName] 1
      }
    }
  }
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $::eco_cells {
      if {[dict exists $fixed [$inst getName]]} {
        continue
      }
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $places [$other_inst getName]]} {
            lassign [dict get $places [$other_inst getName]] other_x other_y
          } else {
            lassign [center $other_inst] other_x other_y
          }
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
      if {$count > 0} {
        dict set places [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
      }
    }
  }
  foreach inst $::eco_cells {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# Legalization of the new cells alone: every other cell is locked while the placer runs.
proc place_new {cells} {
  set movable [dict create]
  foreach inst $cells {
    dict set movable [$inst getName] 1
  }
  set locked {}
  foreach inst [$::eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
