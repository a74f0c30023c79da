# psoct_engine, scan shift at 25 MHz

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name s_axil_aclk -period 40.0 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tester drives both clocks in phase, so they are timed together with no clock groups.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                           s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]

# Shift holds the scan enable high, which also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the tester controls every register's reset.
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# tester on the clk chains
# Chains 0 to 6 hold the clk registers and chain 7 the register file's s_axil_aclk registers.
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            s_axis_tdata* s_axis_tuser* s_axis_tvalid m_axis_tready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             s_axis_tready m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# tester on the s_axil_aclk chain
set axil_clock [at_mean_arrival s_axil_aclk]
set axil_inputs [get_ports {scan_in[7] s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                            s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {scan_out[7] s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                             s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axil_clock -max 10.0 $axil_inputs
set_input_delay {*}$axil_clock -min 0.0 $axil_inputs
set_output_delay {*}$axil_clock -max 10.0 $axil_outputs
set_output_delay {*}$axil_clock -min 0.0 $axil_outputs

# resets
# In test mode the raw resets reach every register directly and change only between shift
# sequences, so they are bounded by a maximum delay and have no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
