# Release 2.1: CTRL.AXIS_NEGATE on the spare flip-flop spare_1_south_flop (clk)

# The field loads only on a clk edge that is also an s_axil_aclk edge. At the clk edge in the middle
# of the register file's execute cycle its phase register holds the load off, so data from
# s_axil_aclk registers has two clk cycles to reach it (checked by axis_negate_on_axil_edge).
set_multicycle_path 2 -setup -end -from [get_clocks s_axil_aclk] -to [get_pins spare_1_south_flop/D]
set_multicycle_path 1 -hold -end -from [get_clocks s_axil_aclk] -to [get_pins spare_1_south_flop/D]
