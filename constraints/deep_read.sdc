# psoct_engine_deep, functional mode: two-cycle reads of the 1024x64 SRAMs

# The 1024x64 macro gives its read data 7.27 to 7.58 ns after A_CLK at the slow corner, more than
# the 6.666 ns period. Its wrapper (rtl/sram_1024x64.sv) loads read_data only at the second clk
# edge after a read, and no access of the same SRAM falls in between, which an assertion in the
# wrapper checks in simulation. Each read path therefore has two cycles for setup, and its hold
# check stays at the edge that launches the read.

# demux buffer
# read_data loads at the second edge after the read
set_multicycle_path -setup 2 -from [get_pins u_ingress.u_demux_buf.u_macro/A_CLK] -to [get_pins u_ingress.u_demux_buf.read_data*/D]
# read_data holds at the first edge, so hold is checked against the launching edge
set_multicycle_path -hold 1 -from [get_pins u_ingress.u_demux_buf.u_macro/A_CLK] -to [get_pins u_ingress.u_demux_buf.read_data*/D]

# history
# read_data loads at the second edge after the read
set_multicycle_path -setup 2 -from [get_pins u_avg.u_hist0.u_macro/A_CLK] -to [get_pins u_avg.u_hist0.read_data*/D]
# read_data holds at the first edge, so hold is checked against the launching edge
set_multicycle_path -hold 1 -from [get_pins u_avg.u_hist0.u_macro/A_CLK] -to [get_pins u_avg.u_hist0.read_data*/D]
# read_data loads at the second edge after the read
set_multicycle_path -setup 2 -from [get_pins u_avg.u_hist1.u_macro/A_CLK] -to [get_pins u_avg.u_hist1.read_data*/D]
# read_data holds at the first edge, so hold is checked against the launching edge
set_multicycle_path -hold 1 -from [get_pins u_avg.u_hist1.u_macro/A_CLK] -to [get_pins u_avg.u_hist1.read_data*/D]
# read_data loads at the second edge after the read
set_multicycle_path -setup 2 -from [get_pins u_avg.u_hist2.u_macro/A_CLK] -to [get_pins u_avg.u_hist2.read_data*/D]
# read_data holds at the first edge, so hold is checked against the launching edge
set_multicycle_path -hold 1 -from [get_pins u_avg.u_hist2.u_macro/A_CLK] -to [get_pins u_avg.u_hist2.read_data*/D]
# read_data loads at the second edge after the read
set_multicycle_path -setup 2 -from [get_pins u_avg.u_hist3.u_macro/A_CLK] -to [get_pins u_avg.u_hist3.read_data*/D]
# read_data holds at the first edge, so hold is checked against the launching edge
set_multicycle_path -hold 1 -from [get_pins u_avg.u_hist3.u_macro/A_CLK] -to [get_pins u_avg.u_hist3.read_data*/D]
