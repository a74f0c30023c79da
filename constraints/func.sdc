# psoct_engine, functional mode

# clocks
create_clock -name clk -period 6.666 [get_ports clk]
create_clock -name s_axil_aclk -period 13.332 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Transfers between the two clocks also take the skew that the top may leave between the two
# clock pins, 0.15 ns either way: 5% on each of the two unshared branches of the top's tree, up
# to 1.5 ns long, one of them through the divider. These figures replace the ones above.
foreach {launch capture} {clk s_axil_aclk s_axil_aclk clk} {
    set_clock_uncertainty -setup 0.40 -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold 0.20 -from [get_clocks $launch] -to [get_clocks $capture]
}

# The two clocks are timed together, with no clock groups, because the clock generator divides s_axil_aclk
# from clk and delivers both with rising edges aligned. Register file transfers are single-cycle paths.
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

# Scan shift is off in this mode, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are bypassed only in test, so test_mode is held low.
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# input stream from the FFT block
set core_clock [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set_input_delay {*}$core_clock -max 3.75 $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 3.75 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# output stream to the scan converter
set stream_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_clock -max 3.3 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs
set_input_delay {*}$core_clock -max 3.3 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# AXI4-Lite slave
set axil_clock [at_mean_arrival s_axil_aclk]
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                            s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                             s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axil_clock -max 9.2 $axil_inputs
set_input_delay {*}$axil_clock -min 0.0 $axil_inputs
set_output_delay {*}$axil_clock -max 9.2 $axil_outputs
set_output_delay {*}$axil_clock -min 0.0 $axil_outputs

# resets
# Both resets are asynchronous to the clocks and reach only the first stage of their own
# synchronizer, so the path is bounded to less than one core cycle and has no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]

# scan ports
# The tester budgets these only in shift. In this mode they keep 2 ns, the share that the
# functional limits give them, so that the chain heads and ends stay timed. Chain 7 holds the
# s_axil_aclk registers.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 2.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$axil_clock -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axil_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axil_clock -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axil_clock -min 0.0 [get_ports {scan_out[7]}]
