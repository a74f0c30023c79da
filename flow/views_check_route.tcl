# The block's abstract placed between stand-ins of its neighbours, its grid joined from TopMetal2
# and every signal pin routed

set work $::env(VIEWS_CHECK_DIR)
foreach lef $::env(VIEWS_CHECK_LEFS) {
  read_lef $lef
}
set master [[ord::get_db] findMaster $::env(VIEWS_CELL)]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# signal pins of the abstract: edge, direction, layer and centre along the edge in um
set pins {}
set layers {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict incr layers $layer
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$box yMax] == [$master getHeight]} {
        set edge north
      } elseif {[$box yMin] == 0} {
        set edge south
      } elseif {[$box xMin] == 0} {
        set edge west
      } else {
        error "[$mterm getName] is on no edge of the abstract"
      }
      set along [expr {$edge eq "west" ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
      dict set pins [$mterm getName] [list $edge [string tolower [$mterm getIoType]] $layer \
        [expr {$along / 2.0 / $dbu}]]
    }
  }
}
puts [format "abstract: %.2f x %.2f um, %d pins, shapes by layer: %s" $width $height \
  [llength [$master getMTerms]] $layers]

# stand-ins
# The FFT block north and the scan converter south are drawn as blocks across a 10.08 um channel,
# each with a pin facing every pin of ours on that edge and its routing layers closed elsewhere.
set channel 10.08
set neighbour_height 100.8
set neighbours {north fft_standin south converter_standin}
proc stand_in_pin {port} {
  return [string map {[ _ ] {}} $port]
}
set lef [open $work/standins.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {edge cell} $neighbours {
  puts $lef "MACRO $cell\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $neighbour_height ;"
  set pin_low [expr {$edge eq "north" ? 0.0 : $neighbour_height - 1.0}]
  dict for {port pin} $pins {
    lassign $pin pin_edge direction layer centre
    if {$pin_edge ne $edge} {
      continue
    }
    puts $lef "  PIN [stand_in_pin $port]
    DIRECTION [expr {$direction eq "input" ? "OUTPUT" : "INPUT"}] ;
    USE SIGNAL ;
    PORT
      LAYER $layer ;
        RECT [expr {$centre - 0.1}] $pin_low [expr {$centre + 0.1}] [expr {$pin_low + 1.0}] ;
    END
  END [stand_in_pin $port]"
  }
  set closed [expr {$edge eq "north" ? "0 1.6 $width $neighbour_height" \
                      : "0 0 $width [expr {$neighbour_height - 1.6}]"}]
  puts $lef "  OBS"
  foreach layer {Metal1 Metal2 Metal3 Metal5} {
    puts $lef "    LAYER $layer ;\n      RECT 0 0 $width $neighbour_height ;"
  }
  puts $lef "    LAYER Metal4 ;\n      RECT $closed ;\n  END\nEND $cell"
}
puts $lef "END LIBRARY"
close $lef
read_lef $work/standins.lef

# top
# The west edge's pins become the top's own ports. A bus of the block is joined as one
# concatenation, most significant bit first.
set ports {}
set buses {}
set instances {}
dict for {port pin} $pins {
  lassign $pin edge direction
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
    dict set buses $bus $bit "\\$port "
  } else {
    dict set buses $port {} "\\$port "
  }
  if {$edge eq "west"} {
    dict set ports $port $direction
  } else {
    dict lappend instances [dict get $neighbours $edge] ".[stand_in_pin $port](\\$port )"
  }
}
set top [open $work/route_top.v w]
puts $top "module route_top ([join [lmap port [dict keys $ports] {string cat "\\$port "}] {, }]);"
dict for {port direction} $ports {
  puts $top "  $direction \\$port ;"
}
dict for {port pin} $pins {
  if {[lindex $pin 0] ne "west"} {
    puts $top "  wire \\$port ;"
  }
}
dict for {cell connections} $instances {
  puts $top "  $cell u_$cell ([join $connections {, }]);"
}
set connections {}
dict for {bus bits} $buses {
  if {[dict exists $bits {}]} {
    lappend connections ".$bus\([dict get $bits {}])"
  } else {
    set nets {}
    for {set bit [expr {[dict size $bits] - 1}]} {$bit >= 0} {incr bit -1} {
      lappend nets [dict get $bits $bit]
    }
    lappend connections ".$bus\({[join $nets {, }]})"
  }
}
puts $top "  $::env(VIEWS_CELL) u_engine ([join $connections ",\n    "]);\nendmodule"
close $top
read_verilog $work/route_top.v
link_design route_top

# floorplan
# The block's pins stand on its own track grid (0.48 um in x, 0.42 um in y), so the top uses the
# same tracks and places the block on a point of that grid.
set block_x 96.0
set block_y 151.2
# The top is the one drawn for release 1.2's outline, widened only for a larger block.
set die_width [expr {max(4480, ceil((2 * $block_x + $width) / 20.0) * 20)}]
set die_height [expr {max(1400, ceil(($block_y + $height + $channel + $neighbour_height + 60.0) / 20.0) * 20)}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 20 20 [expr {$die_width - 20}] [expr {$die_height - 20}]] -site CoreSite
source $::env(VIEWS_CHECK_TRACKS)
place_macro -macro_name u_engine -location [list $block_x $block_y] -orientation R0
place_macro -macro_name u_fft_standin -location \
  [list $block_x [expr {$block_y + $height + $channel}]] -orientation R0
place_macro -macro_name u_converter_standin -location \
  [list $block_x [expr {$block_y - $channel - $neighbour_height}]] -orientation R0
set engine [[ord::get_db_block] findInst u_engine]
dict for {port direction} $ports {
  lassign [dict get $pins $port] edge direction layer centre
  set bterm [lindex [[[$engine findITerm $port] getNet] getBTerms] 0]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list 0 [expr {$block_y + $centre}]] \
    -pin_size {1.0 0.2} -force_to_die_boundary
}

# grid
# TopMetal2 straps cross the block, and a macro grid only adds the vias down to its TopMetal1 pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0
define_pdn_grid -name block -macro -instances u_engine -grid_over_boundary
add_pdn_connect -grid block -layers {TopMetal2 TopMetal1}
pdngen

# routing
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 10 -verbose 0

set failures 0
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set vias 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        incr vias
      }
    }
  }
  puts "route: $net joined to the block's straps by $vias vias"
  if {$vias == 0} {
    incr failures
  }
}
set routed {north 0 south 0 west 0}
dict for {port pin} $pins {
  set net [[$engine findITerm $port] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "route: $port not routed"
    incr failures
  } else {
    dict incr routed [lindex $pin 0]
  }
}
puts "route: routed [dict get $routed north] nets to the FFT stand-in, [dict get $routed south]\
  to the scan converter stand-in and [dict get $routed west] to the west ports"
set markers [llength [regexp -all -inline {violation type} [read [open $work/route_drc.rpt]]]]
puts "route: $markers router markers"
if {$failures || $markers} {
  puts "FAIL: the top could not route to the block's pins or join its grid"
  exit 1
}
