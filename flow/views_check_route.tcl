# The block's abstract placed in a small top, its grid joined from TopMetal2 and a pin of each edge routed

set work $::env(VIEWS_CHECK_DIR)
foreach lef $::env(VIEWS_CHECK_LEFS) {
  read_lef $lef
}

set top [open $work/route_top.v w]
puts $top {module route_top (clk, rst_n, in_valid, out_valid, axil_valid);
  input clk, rst_n, in_valid, axil_valid;
  output out_valid;
  psoct_engine u_engine (.clk(clk), .rst_n(rst_n), .s_axil_aclk(clk), .s_axil_aresetn(rst_n),
    .s_axis_tvalid(in_valid), .m_axis_tvalid(out_valid), .s_axil_awvalid(axil_valid));
endmodule}
close $top
read_verilog $work/route_top.v
link_design route_top

# floorplan
# The block's pins stand on its own track grid (0.48 um in x, 0.42 um in y), so the top uses the
# same tracks and places the block on a point of that grid.
initialize_floorplan -die_area {0 0 4600 1400} -core_area {40 40 4560 1360} -site CoreSite
source $::env(VIEWS_CHECK_TRACKS)
place_macro -macro_name u_engine -location {96.0 151.2} -orientation R0

place_pin -pin_name in_valid -layer Metal4 -location {300 1400} -pin_size {0.2 1.0} \
  -force_to_die_boundary
place_pin -pin_name out_valid -layer Metal4 -location {4400 0} -pin_size {0.2 1.0} \
  -force_to_die_boundary
place_pin -pin_name axil_valid -layer Metal3 -location {0 680} -pin_size {1.0 0.2} \
  -force_to_die_boundary
place_pin -pin_name clk -layer Metal3 -location {0 700} -pin_size {1.0 0.2} -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal3 -location {0 720} -pin_size {1.0 0.2} -force_to_die_boundary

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
foreach net {in_valid out_valid axil_valid clk rst_n} {
  set wire [[$block findNet $net] getWire]
  puts "route: $net [expr {$wire eq "NULL" ? "not routed" : "routed"}]"
  if {$wire eq "NULL"} {
    incr failures
  }
}
set markers [llength [regexp -all -inline {violation type} [read [open $work/route_drc.rpt]]]]
puts "route: $markers router markers"
if {$failures || $markers} {
  puts "FAIL: the top could not route to the block's pins or join its grid"
  exit 1
}
