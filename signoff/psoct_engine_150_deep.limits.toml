# psoct_engine, 150 MHz grade, deep-range derivative: limits from the specification
# The 150 MHz grade's clocks, ports and modes, with A-lines of 2,048 depth bins (1,024 depth
# pixels), the demux buffer and the four history SRAMs as 1024x64 macros, in a 4:1 strip.
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode: 150 MHz core, AXI4-Lite divided by two and synchronous
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "s_axil_aclk"
modes = ["func"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.25]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# input stream from the abutting FFT block: the same delay in ns as at 120 MHz
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
load_ff = 10.0

# output stream to the scan converter
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
load_ff = 10.0

# AXI4-Lite from the distant interconnect
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 9.2]
output_ns = [0.0, 9.2]
load_ff = 20.0

# tester in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained workload: one pixel every four cycles, 6,000 cycles per A-line of 2,048 bins
[[goal]]
figure = "bench_pixel_cycles"
max = 4.0

[[goal]]
figure = "bench_line_cycles"
max = 6000

# a 4:1 strip at 46% starting utilization: release 2.2's cells with about 0.6% more for the
# wider counters and addresses, and five 1024x64 and two 512x64 SRAMs
[[goal]]
figure = "die_area_um2"
max = 5850000

[[goal]]
figure = "die_width_um"
max = 4830.0

[[goal]]
figure = "die_height_um"
max = 1215.0

# power on the sustained workload, at the typical corner: the grade's 81.25 mW and the 1024x64
# SRAMs' larger energy at the workload's enable rates (about 4.1 mW by the kit's typical Liberty)
[[goal]]
figure = "power_mw"
max = 85.5
