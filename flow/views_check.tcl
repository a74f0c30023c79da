# The block's views in a small top, timed through its ports at one corner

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

# views
foreach lef $::env(VIEWS_CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_CHECK_LIBS) {
  read_liberty $lib
}

# top
# Two registers on each clock launch into the block's inputs and capture its outputs.
set top [open $work/views_top_$corner.v w]
puts $top {module views_top (clk, axil_clk, rst_n, in_valid, in_ready, out_ready, out_valid,
                  axil_valid, axil_ready);
  input clk, axil_clk, rst_n, in_valid, out_ready, axil_valid;
  output in_ready, out_valid, axil_ready;
  wire stream_valid, stream_ready, engine_ready, engine_valid, register_valid, register_ready;
  sg13g2_dfrbpq_1 stream_launch (.CLK(clk), .RESET_B(rst_n), .D(in_valid), .Q(stream_valid));
  sg13g2_dfrbpq_1 ready_launch (.CLK(clk), .RESET_B(rst_n), .D(out_ready), .Q(stream_ready));
  sg13g2_dfrbpq_1 ready_capture (.CLK(clk), .RESET_B(rst_n), .D(engine_ready), .Q(in_ready));
  sg13g2_dfrbpq_1 stream_capture (.CLK(clk), .RESET_B(rst_n), .D(engine_valid), .Q(out_valid));
  sg13g2_dfrbpq_1 axil_launch (.CLK(axil_clk), .RESET_B(rst_n), .D(axil_valid), .Q(register_valid));
  sg13g2_dfrbpq_1 axil_capture (.CLK(axil_clk), .RESET_B(rst_n), .D(register_ready), .Q(axil_ready));
  psoct_engine u_engine (.clk(clk), .rst_n(rst_n), .s_axil_aclk(axil_clk), .s_axil_aresetn(rst_n),
    .scan_en(1'b0), .test_mode(1'b0),
    .s_axis_tvalid(stream_valid), .s_axis_tready(engine_ready),
    .m_axis_tvalid(engine_valid), .m_axis_tready(stream_ready),
    .s_axil_awvalid(register_valid), .s_axil_awready(register_ready));
endmodule}
close $top
read_verilog $work/views_top_$corner.v
link_design views_top

# constraints
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name s_axil_aclk -period 16.666 [get_ports axil_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
foreach clock {clk s_axil_aclk} {
  puts [format "%s insertion delay of %s: %.3f to %.3f ns" $corner $clock \
    {*}[insertion_delay $::env(VIEWS_CHECK_MODEL) $clock]]
}

# block
set master [[ord::get_db] findMaster psoct_engine]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set layers {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
}
puts [format "abstract: %.2f x %.2f um, %d pins, shapes by layer: %s" \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [llength [$master getMTerms]] $layers]

# paths through the block
# With ideal clocks the timer takes the model's insertion delay off its arcs, which is what a top
# whose tree is balanced to the block sees. With propagated clocks and no tree in the top, the
# block's registers are clocked later than the top's by the whole insertion delay.
set missed 0
foreach clocks {ideal propagated} {
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  foreach port {s_axis_tvalid m_axis_tready s_axis_tready m_axis_tvalid s_axil_awvalid s_axil_awready} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -through [get_pins u_engine/$port] -path_delay $side] 0]
      set slack [get_property $path slack]
      puts [format "%s %-11s %-15s %s slack %7.3f ns" $corner $clocks $port \
        [expr {$side eq "max" ? "setup" : "hold "}] $slack]
      if {$clocks eq "ideal" && $slack < 0} {
        incr missed
      }
    }
  }
  if {$clocks eq "ideal"} {
    report_checks -path_delay min -through [get_pins u_engine/s_axis_tvalid] -digits 3
  }
}

if {$missed} {
  puts "FAIL: $missed paths through the block miss at $corner with ideal clocks"
  exit 1
}
