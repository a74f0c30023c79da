# Metal-only ECO on release 2.0's final database: the listed patch, and routing of its nets alone

proc step {name} {
  utl::info FLW 990 [format "%s (%d s)" $name [expr {[clock seconds] - $::eco_start}]]
}
set ::eco_start [clock seconds]

foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(METAL_ECO_START_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the listed patch
# Every reference is resolved on the unpatched netlist before a pin moves, so that a pin that the
# patch rewires reads the same in every row.
set rows {}
set stream [open $::env(METAL_ECO_PATCH)]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 3} {
    utl::error FLW 991 "patch row is not cell, pin and net: $line"
  }
  lassign $fields cell pin target
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    utl::error FLW 992 "patch names no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 993 "patch names no pin $cell/$pin"
  }
  if {[string index $target 0] eq "="} {
    set source [string range $target 1 end]
    set split [string last / $source]
    set source_inst [$block findInst [string range $source 0 [expr {$split - 1}]]]
    if {$source_inst eq "NULL"} {
      utl::error FLW 994 "patch refers to no cell in $source"
    }
    set source_iterm [$source_inst findITerm [string range $source [expr {$split + 1}] end]]
    if {$source_iterm eq "NULL" || [$source_iterm getNet] eq "NULL"} {
      utl::error FLW 995 "patch refers to no net at $source"
    }
    set target [[$source_iterm getNet] getName]
  }
  lappend rows [list $iterm $target]
}
close $stream

proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc held_layers {net} {
  set held {}
  foreach layer [wire_layers $net] {
    if {$layer in $::env(METAL_ECO_HELD_LAYERS)} {
      lappend held $layer
    }
  }
  return $held
}

# The patch's nets are routed again below the held layers. A net that gains pins and has wire on
# a held layer keeps its wire: its new pins go onto an extension net with its driver, whose wire
# is joined to it when the result is written.
set routed [dict create]
set extensions [dict create]
set created 0
foreach row $rows {
  lassign $row iterm target
  set net [$block findNet $target]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $target]
    incr created
  } elseif {[held_layers $net] ne {}} {
    if {![dict exists $extensions $target]} {
      set extension [odb::dbNet_create $block ${target}__extension]
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          [$driver getInst] setDoNotTouch 0
          $net setDoNotTouch 0
          $driver disconnect
          $driver connect $extension
        }
      }
      dict set extensions $target ${target}__extension
    }
    set net [$block findNet [dict get $extensions $target]]
  }

  # Spare cells and their ties are dont_touch, which guards them against repair, not against this.
  [$iterm getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      continue
    }
    $old setDoNotTouch 0
    set held [held_layers $old]
    if {$held ne {}} {
      utl::error FLW 998 "[$old getName] loses a pin and has wire on held layers $held"
    }
    dict set routed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set routed [$net getName] 1
}
utl::info FLW 996 "[llength $rows] pins patched, $created nets created, [dict size $extensions] nets extended, [dict size $routed] nets to route"

# Every other net is held: its wire becomes special wire, which the router neither moves nor
# reroutes, and the result keeps the release's own wiring for it. On an extended net's driver
# pin, its vias and patches are left out, so that the extension can reach the pin beside them.
set driver_boxes [dict create]
dict for {name extension} $extensions {
  foreach iterm [[$block findNet $extension] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set driver_boxes $name [[$iterm getBBox] ll] [[$iterm getBBox] ur]
    }
  }
}

set held_nets [dict create]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $routed $name]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set keep_out {}
  if {[dict exists $driver_boxes $name]} {
    lassign [dict get $driver_boxes $name] low high
    set keep_out [list {*}$low {*}$high]
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {$keep_out ne {}} {
      lassign $keep_out left bottom right top
      set touches [expr {[$shape xMax] >= $left && [$shape xMin] <= $right && [$shape yMax] >= $bottom
        && [$shape yMin] <= $top}]
      set inside [expr {[$shape xMin] >= $left && [$shape xMax] <= $right && [$shape yMin] >= $bottom
        && [$shape yMax] <= $top}]
      if {($touches && [$shape isVia]) || $inside} {
        continue
      }
    }
    if {[$shape isVia]} {
      odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
        [$shape yMax] NONE
    }
  }
  dict set held_nets $name [wire_layers $net]
  odb::dbWire_destroy $wire
  $net setSpecial
}
step "[dict size $held_nets] nets held"

proc release {net} {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}

# routing of the patch's nets
# A held net that blocks a pin of the patch, and has no wire on a held layer, is routed again with
# the patch's nets. Its wire can then move on the layers that the ECO may change.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(METAL_ECO_TOP_LAYER)
set report $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt
# The first round only finds the nets in the way, so it stops early.
for {set round 1} {$round <= 3} {incr round} {
  global_route -verbose
  detailed_route -output_drc $report -droute_end_iter [expr {$round == 1 ? 8 : 64}] -verbose 1 -no_timing
  set blocking {}
  if {[file exists $report]} {
    set stream [open $report]
    foreach name [regexp -all -inline {net:(\S+)} [read $stream]] {
      set name [string range $name 4 end]
      if {[dict exists $held_nets $name] && ![dict exists $routed $name]} {
        set held 0
        foreach layer [dict get $held_nets $name] {
          if {$layer in $::env(METAL_ECO_HELD_LAYERS)} {
            set held 1
          }
        }
        if {!$held} {
          lappend blocking $name
        }
      }
    }
    close $stream
  }
  set blocking [lsort -unique $blocking]
  step "round $round routed, [llength $blocking] held nets in the way"
  if {$blocking eq {}} {
    break
  }
  foreach name $blocking {
    release [$block findNet $name]
    dict set routed $name 1
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_metal_eco_antennas.log
step "routed"

# The held nets' wiring is taken from the release DEF when the result is joined.
dict for {name layers} $held_nets {
  if {![dict exists $routed $name]} {
    release [$block findNet $name]
  }
}

set stream [open $::env(METAL_ECO_NETS) w]
dict for {name flag} $routed {
  puts $stream "route\t$name"
}
dict for {name extension} $extensions {
  puts $stream "extend\t$name\t$extension"
}
close $stream
write_def $::env(METAL_ECO_ROUTED_DEF)
step "written"
