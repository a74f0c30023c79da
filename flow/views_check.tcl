# The block's timing model between stand-ins of its neighbours, timed through its ports at one corner

set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_CHECK_DIR)

# Earliest and latest insertion delay of a clock pin in the model, at the smallest input slew
proc insertion_delay {lib pin} {
  set text [read [set file [open $lib]]]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set delays {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path;" $text $start]
    regexp -start $at {values\("([-0-9.]+)} $text -> delay
    lappend delays $delay
  }
  return $delays
}

# First row of an sg13g2_buf_4 table (the smallest input slew) and the load index of its template
proc driver_row {lib table} {
  set text [read [set file [open $lib]]]
  close $file
  set start [string first "cell (sg13g2_buf_4)" $text]
  set at [string first "$table (" $text $start]
  set body [string range $text $at [string first "\}" $text $at]]
  regexp {\(([^)]+)\) \{} $body -> template
  regexp {values \( \\\s*"([^"]+)"} $body -> row
  if {![regexp {index_2 \("([^"]+)"\)} $body -> loads]} {
    set at [string first "lu_table_template ($template)" $text]
    regexp -start $at {index_2 \("([^"]+)"\)} $text -> loads
  }
  return [list [split [string map {" " ""} $loads] ,] [split [string map {" " ""} $row] ,]]
}

proc stand_in_pin {port} {
  return [string map {[ _ ] {}} $port]
}

# block's own timing
# The budgets count from the clock arrival at one register of the block, early in hold and late
# in setup checks. The block's own run at this corner gives both, and its port path slack. Its
# arrivals include the driving cell on the clock port, which the top below puts on its clock
# ports too, so the stand-ins count from the clock's first pin inside the block.
set block_log [open $::env(VIEWS_CHECK_BLOCK)]
set block_text [read $block_log]
close $block_log
set number {([-0-9.]+)}
foreach {- clock early late pin_early pin_late} [regexp -all -inline \
    "\n$corner reference (\\w+) \\S+ early $number late $number ns, clock pin early $number late $number ns" \
    $block_text] {
  set arrival($clock,min) [expr {$early - $pin_early}]
  set arrival($clock,max) [expr {$late - $pin_late}]
}
foreach {- group check slack} [regexp -all -inline \
    "\n$corner block (\\w+) +(setup|hold) +slack +$number ns" $block_text] {
  set block_slack($group,$check) $slack
}
if {![info exists arrival(clk,max)] || ![info exists arrival(s_axil_aclk,max)]
    || [array size block_slack] != 12} {
  error "no reference arrivals or port slack for $corner in $::env(VIEWS_CHECK_BLOCK)"
}

# views
foreach lib $::env(VIEWS_CHECK_LIBS) {
  read_liberty $lib
}
set ports {}
foreach pin [get_lib_pins $::env(VIEWS_CELL)/*] {
  dict set ports [get_name $pin] [get_property $pin direction]
}

# stand-ins
# Each neighbour is one cell whose pins face the block's pins of its interface. An output of the
# stand-in launches on its clock pin's edge, an input captures there. The block's budget is
# written into the arcs together with the block's own clock arrival, so a top that feeds every
# clock pin at the same time is balanced, and the budget counts from the same point as in the
# block's own run. The arcs are read as a max and a min library, since the minimum budget is 0.
# An output drives like the sg13g2_buf_4 of the block's own run, which adds only the delay that
# the load brings, because the budget holds the driver's own.
set neighbours {
  fft_standin          clk         3.75 0.010 {^s_axis_}
  converter_standin    clk         3.3  0.010 {^m_axis_}
  interconnect_standin s_axil_aclk 9.2  0.020 {^s_axil_(?!aclk$|aresetn$)}
}
set stand_in_pins {}
dict for {name direction} $ports {
  if {[dict exists $ports "$name\[0\]"]} {
    continue
  }
  foreach {cell clock budget load pattern} $neighbours {
    if {[regexp $pattern $name]} {
      lappend stand_in_pins $cell $name $direction
    }
  }
}
set drive {}
foreach table {cell_rise cell_fall rise_transition fall_transition} {
  lassign [driver_row [lindex $::env(VIEWS_CHECK_LIBS) 0] $table] loads row
  if {[llength $loads] < 2 || [llength $loads] != [llength $row]} {
    error "no sg13g2_buf_4 $table table in [lindex $::env(VIEWS_CHECK_LIBS) 0]"
  }
  dict set drive $table $row
}

foreach side {max min} {
  set lib [open $work/standins_${corner}_$side.lib w]
  puts $lib "library (views_standins_$side) {
  delay_model : table_lookup;
  time_unit : \"1ns\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  capacitive_load_unit (1, pf);
  leakage_power_unit : \"1nW\";
  lu_table_template (drive) {
    variable_1 : total_output_net_capacitance;
    index_1 (\"[join $loads {, }]\");
  }"
  foreach {cell clock budget load pattern} $neighbours {
    set launch [expr {$side eq "max" ? $arrival($clock,max) + $budget : $arrival($clock,min)}]
    set tables {}
    foreach table {cell_rise cell_fall} {
      set row [dict get $drive $table]
      set values {}
      foreach delay $row {
        lappend values [format %.5f [expr {$launch + $delay - [lindex $row 0]}]]
      }
      dict set tables $table [join $values {, }]
    }
    foreach table {rise_transition fall_transition} {
      dict set tables $table [join [dict get $drive $table] {, }]
    }
    set setup [expr {$budget - $arrival($clock,max)}]
    set hold $arrival($clock,min)
    puts $lib "  cell ($cell) {
    area : 0;
    pin (clock) {
      direction : input;
      clock : true;
      capacitance : 0;
    }"
    foreach {owner port direction} $stand_in_pins {
      if {$owner ne $cell} {
        continue
      }
      if {$direction eq "input"} {
        puts $lib "    pin ([stand_in_pin $port]) {
      direction : output;
      timing () {
        related_pin : \"clock\";
        timing_type : rising_edge;
        cell_rise (drive) { values (\"[dict get $tables cell_rise]\"); }
        cell_fall (drive) { values (\"[dict get $tables cell_fall]\"); }
        rise_transition (drive) { values (\"[dict get $tables rise_transition]\"); }
        fall_transition (drive) { values (\"[dict get $tables fall_transition]\"); }
      }
    }"
      } else {
        puts $lib "    pin ([stand_in_pin $port]) {
      direction : input;
      capacitance : $load;
      timing () {
        related_pin : \"clock\";
        timing_type : setup_rising;
        rise_constraint (scalar) { values (\"$setup\"); }
        fall_constraint (scalar) { values (\"$setup\"); }
      }
      timing () {
        related_pin : \"clock\";
        timing_type : hold_rising;
        rise_constraint (scalar) { values (\"$hold\"); }
        fall_constraint (scalar) { values (\"$hold\"); }
      }
    }"
      }
    }
    puts $lib "  }"
  }
  puts $lib "}"
  close $lib
}

read_liberty -max $work/standins_${corner}_max.lib
read_liberty -min $work/standins_${corner}_min.lib

# top
# A bus of the block is joined as one concatenation, most significant bit first.
set top [open $work/views_top_$corner.v w]
puts $top "module views_top (clk, axil_clk, rst_n, axil_rst_n);
  input clk, axil_clk, rst_n, axil_rst_n;"
set buses {}
foreach {cell clock budget load pattern} $neighbours {
  set pins [list ".clock([expr {$clock eq "clk" ? "clk" : "axil_clk"}])"]
  foreach {owner port direction} $stand_in_pins {
    if {$owner eq $cell} {
      puts $top "  wire \\$port ;"
      lappend pins ".[stand_in_pin $port](\\$port )"
      if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
        dict set buses $bus $bit "\\$port "
      } else {
        dict set buses $port {} $port
      }
    }
  }
  puts $top "  $cell u_$cell ([join $pins {, }]);"
}
set connections {.clk(clk) .s_axil_aclk(axil_clk) .rst_n(rst_n) .s_axil_aresetn(axil_rst_n)
  .scan_en(1'b0) .test_mode(1'b0)}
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
puts $top "  $::env(VIEWS_CELL) u_engine ([join $connections ",\n    "]);
endmodule"
close $top
read_verilog $work/views_top_$corner.v
link_design views_top

# constraints
# Those of the block's own run, less the port budgets and drivers, which the stand-ins hold.
create_clock -name clk -period 6.666 [get_ports clk]
create_clock -name s_axil_aclk -period 13.332 [get_ports axil_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk axil_clk}]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The model takes the 5% derates of the block's own run like any cell. The stand-ins' arcs are
# budgets, and are not derated.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -cell_delay 1.0 [get_cells u_*_standin]
set_timing_derate -late -cell_delay 1.0 [get_cells u_*_standin]
foreach clock {clk s_axil_aclk} {
  puts [format "%s insertion delay of %s: %.3f to %.3f ns, budgets count from %.3f (hold) and %.3f (setup)" \
    $corner $clock {*}[insertion_delay $::env(VIEWS_CHECK_MODEL) $clock] \
    $arrival($clock,min) $arrival($clock,max)]
}

# port paths
set port_groups {
  input_stream  {input  {s_axis_tdata* s_axis_tuser* s_axis_tvalid}}
  s_axis_tready {output {s_axis_tready}}
  output_stream {output {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}}
  m_axis_tready {input  {m_axis_tready}}
  axil_inputs   {input  {s_axil_aw* s_axil_w* s_axil_b* s_axil_araddr* s_axil_arvalid s_axil_r*}}
  axil_outputs  {output {s_axil_awready s_axil_wready s_axil_b* s_axil_arready s_axil_r*}}
}
set over 0
foreach {group selection} $port_groups {
  lassign $selection direction names
  set pins {}
  foreach name $names {
    foreach pin [get_pins u_engine/$name] {
      if {[get_property $pin direction] eq $direction} {
        lappend pins $pin
      }
    }
  }
  foreach check {max min} {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    set path [lindex [find_timing_paths -through $pins -path_delay $check] 0]
    set slack [get_property $path slack]
    set difference [expr {$slack - $block_slack($group,$kind)}]
    puts [format "%s %-13s %-5s models %7.3f block %7.3f difference %7.3f ns" $corner $group $kind \
      $slack $block_slack($group,$kind) $difference]
    if {abs($difference) > 0.050} {
      incr over
    }
  }
}
report_checks -path_delay max -through [get_pins u_engine/s_axis_tvalid] -format full_clock_expanded \
  -digits 3
report_checks -path_delay min -through [get_pins u_engine/m_axis_tvalid] -format full_clock_expanded \
  -digits 3

if {$over} {
  puts "FAIL: $over port paths through the models differ from the block's own by more than 50 ps at $corner"
  exit 1
}
