# New flip-flops on the clock, reset and scan enable trees that their neighbours hang from

# The kit's fanout limit, which binds the trees' leaves too
set ::leaf_fanout 8
set ::leaf_reach 60.0
set ::eco_leaves {}

proc tree_cell {inst} {
  regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [[$inst getMaster] getName]
}

# Nets below a root through buffers, inverters and delay cells that reach a pin of the given name,
# each with its inversion against the root
proc tree_leaves {root pin} {
  set leaves {}
  set queue [list [list $root 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set inverts [string match *inv* [[$inst getMaster] getName]]
            lappend queue [list [$output getNet] [expr {$parity ^ $inverts}]]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq $pin} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves [list $net $parity]
    }
  }
  return $leaves
}

proc tree_sinks {root pin} {
  set sinks {}
  foreach leaf [tree_leaves $root $pin] {
    foreach iterm [[lindex $leaf 0] getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin} {
        lappend sinks [$iterm getInst]
      }
    }
  }
  return $sinks
}

# A flip-flop's pin joins the nearest leaf that keeps its root's sense and has room. Where none
# lies within reach, a copy of the nearest such leaf's buffer is hung from the same parent net,
# if that has room, and placed by the flip-flop.
proc join_tree {flop pin root_reference} {
  set root [patch_net $root_reference]
  set dbu [$::eco_block getDbUnitsPerMicron]
  set here [center $flop]
  set best NULL
  set best_distance 0
  set template NULL
  set template_distance 0
  foreach leaf [tree_leaves $root $pin] {
    lassign $leaf net parity
    if {$parity} {
      continue
    }
    set source [driver_of $net]
    set there [expr {$source eq "NULL" ? $here : [center [$source getInst]]}]
    set gap [distance $here $there]
    if {[load_count $net] < $::leaf_fanout && ($best eq "NULL" || $gap < $best_distance)} {
      set best $net
      set best_distance $gap
    }
    if {$source ne "NULL" && [tree_cell [$source getInst]] && ($template eq "NULL" || $gap < $template_distance)} {
      set template [$source getInst]
      set template_distance $gap
    }
  }
  if {$best eq "NULL" || $best_distance > $::leaf_reach * $dbu} {
    set parent NULL
    if {$template ne "NULL"} {
      set parent [[$template findITerm A] getNet]
    }
    if {$parent ne "NULL" && [load_count $parent] < $::leaf_fanout} {
      set best [new_leaf $template $parent $here $pin]
    } elseif {$best eq "NULL"} {
      utl::error FLW 960 "no leaf with room for [$flop getName]/$pin below [$root getName]"
    }
  }
  [$flop findITerm $pin] connect $best
  touch $best
  return $best
}

proc new_leaf {template parent place pin} {
  set name "$::eco_prefix[string tolower $pin]_leaf_[llength $::eco_leaves]"
  set inst [odb::dbInst_create $::eco_block [$template getMaster] $name]
  set net [odb::dbNet_create $::eco_block "${name}_net"]
  foreach iterm [$template getITerms] {
    if {[$iterm isOutputSignal]} {
      $net setSigType [[$iterm getNet] getSigType]
      [$inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$inst findITerm A] connect $parent
  lassign $place x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_leaves $inst
  touch $parent
  touch $net
  utl::info FLW 961 "new leaf $name ([[$template getMaster] getName]) beside [$template getName] on [$parent getName]"
  return $net
}
