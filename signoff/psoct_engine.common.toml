# Ports, scan, crossings, power and decks of psoct_engine, shared by the releases; the modes stand
# in a file of each layout's own

# The clock generator divides s_axil_aclk from clk with rising edges aligned at the pins, so the
# two clocks have a fixed phase and are timed together as one synchronous pair.
related_clocks = [["clk", "s_axil_aclk"]]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The functional constraints give the scan ports a quarter of the core period, the tester's share
# in shift, so that the chain heads and ends stay timed; no other entry covers them in func.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and the chains are stitched after global placement, so the synthesized netlist has the scan ports unconnected; functional use holds scan_en and test_mode at 0"

# The registers are 32-bit words and the strobes select the bytes, so the two low address bits
# of each AXI4-Lite channel select nothing.
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "AXI4-Lite byte address bits below the 32-bit word; write strobes select the bytes and reads return whole words"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift, so each raw reset reaches every register of its domain, and the tester changes the resets only between shift sequences"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
reason = "each raw reset reaches only the first stage of its own three-flop synchronizer, and the domain is reset from the later stages"

# power
# The workload is the testbench's sustained run. The top level feeds each TopMetal1 strap at its
# north and south ends, as the grid was sized in flow/pdn.tcl. The lists below are written by
# scripts/power_sources.py from the routed DEF.
[power]
workload = "test=workload"
sources.VDD = [
  ["TopMetal1", 117.24, 1.0], ["TopMetal1", 117.24, 1076.30],
  ["TopMetal1", 268.44, 1.0], ["TopMetal1", 268.44, 1076.30],
  ["TopMetal1", 419.64, 1.0], ["TopMetal1", 419.64, 1076.30],
  ["TopMetal1", 570.84, 1.0], ["TopMetal1", 570.84, 1076.30],
  ["TopMetal1", 722.04, 1.0], ["TopMetal1", 722.04, 1076.30],
  ["TopMetal1", 873.24, 1.0], ["TopMetal1", 873.24, 1076.30],
  ["TopMetal1", 1024.44, 1.0], ["TopMetal1", 1024.44, 1076.30],
  ["TopMetal1", 1175.64, 1.0], ["TopMetal1", 1175.64, 1076.30],
  ["TopMetal1", 1326.84, 1.0], ["TopMetal1", 1326.84, 1076.30],
  ["TopMetal1", 1478.04, 1.0], ["TopMetal1", 1478.04, 1076.30],
  ["TopMetal1", 1629.24, 1.0], ["TopMetal1", 1629.24, 1076.30],
  ["TopMetal1", 1780.44, 1.0], ["TopMetal1", 1780.44, 1076.30],
  ["TopMetal1", 1931.64, 1.0], ["TopMetal1", 1931.64, 1076.30],
  ["TopMetal1", 2082.84, 1.0], ["TopMetal1", 2082.84, 1076.30],
  ["TopMetal1", 2234.04, 1.0], ["TopMetal1", 2234.04, 1076.30],
  ["TopMetal1", 2385.24, 1.0], ["TopMetal1", 2385.24, 1076.30],
  ["TopMetal1", 2536.44, 1.0], ["TopMetal1", 2536.44, 1076.30],
  ["TopMetal1", 2687.64, 1.0], ["TopMetal1", 2687.64, 1076.30],
  ["TopMetal1", 2838.84, 1.0], ["TopMetal1", 2838.84, 1076.30],
  ["TopMetal1", 2990.04, 1.0], ["TopMetal1", 2990.04, 1076.30],
  ["TopMetal1", 3141.24, 1.0], ["TopMetal1", 3141.24, 1076.30],
  ["TopMetal1", 3292.44, 1.0], ["TopMetal1", 3292.44, 1076.30],
  ["TopMetal1", 3443.64, 1.0], ["TopMetal1", 3443.64, 1076.30],
  ["TopMetal1", 3594.84, 1.0], ["TopMetal1", 3594.84, 1076.30],
  ["TopMetal1", 3746.04, 1.0], ["TopMetal1", 3746.04, 1076.30],
  ["TopMetal1", 3897.24, 1.0], ["TopMetal1", 3897.24, 1076.30],
  ["TopMetal1", 4048.44, 1.0], ["TopMetal1", 4048.44, 1076.30],
  ["TopMetal1", 4199.64, 1.0], ["TopMetal1", 4199.64, 1076.30],
]
sources.VSS = [
  ["TopMetal1", 41.64, 1.0], ["TopMetal1", 41.64, 1076.30],
  ["TopMetal1", 192.84, 1.0], ["TopMetal1", 192.84, 1076.30],
  ["TopMetal1", 344.04, 1.0], ["TopMetal1", 344.04, 1076.30],
  ["TopMetal1", 495.24, 1.0], ["TopMetal1", 495.24, 1076.30],
  ["TopMetal1", 646.44, 1.0], ["TopMetal1", 646.44, 1076.30],
  ["TopMetal1", 797.64, 1.0], ["TopMetal1", 797.64, 1076.30],
  ["TopMetal1", 948.84, 1.0], ["TopMetal1", 948.84, 1076.30],
  ["TopMetal1", 1100.04, 1.0], ["TopMetal1", 1100.04, 1076.30],
  ["TopMetal1", 1251.24, 1.0], ["TopMetal1", 1251.24, 1076.30],
  ["TopMetal1", 1402.44, 1.0], ["TopMetal1", 1402.44, 1076.30],
  ["TopMetal1", 1553.64, 1.0], ["TopMetal1", 1553.64, 1076.30],
  ["TopMetal1", 1704.84, 1.0], ["TopMetal1", 1704.84, 1076.30],
  ["TopMetal1", 1856.04, 1.0], ["TopMetal1", 1856.04, 1076.30],
  ["TopMetal1", 2007.24, 1.0], ["TopMetal1", 2007.24, 1076.30],
  ["TopMetal1", 2158.44, 1.0], ["TopMetal1", 2158.44, 1076.30],
  ["TopMetal1", 2309.64, 1.0], ["TopMetal1", 2309.64, 1076.30],
  ["TopMetal1", 2460.84, 1.0], ["TopMetal1", 2460.84, 1076.30],
  ["TopMetal1", 2612.04, 1.0], ["TopMetal1", 2612.04, 1076.30],
  ["TopMetal1", 2763.24, 1.0], ["TopMetal1", 2763.24, 1076.30],
  ["TopMetal1", 2914.44, 1.0], ["TopMetal1", 2914.44, 1076.30],
  ["TopMetal1", 3065.64, 1.0], ["TopMetal1", 3065.64, 1076.30],
  ["TopMetal1", 3216.84, 1.0], ["TopMetal1", 3216.84, 1076.30],
  ["TopMetal1", 3368.04, 1.0], ["TopMetal1", 3368.04, 1076.30],
  ["TopMetal1", 3519.24, 1.0], ["TopMetal1", 3519.24, 1076.30],
  ["TopMetal1", 3670.44, 1.0], ["TopMetal1", 3670.44, 1076.30],
  ["TopMetal1", 3821.64, 1.0], ["TopMetal1", 3821.64, 1076.30],
  ["TopMetal1", 3972.84, 1.0], ["TopMetal1", 3972.84, 1076.30],
  ["TopMetal1", 4124.04, 1.0], ["TopMetal1", 4124.04, 1076.30],
  ["TopMetal1", 4275.24, 1.0], ["TopMetal1", 4275.24, 1076.30],
]

# The extra rule sets of the kit's deck run flat on one core, and two of them had not finished
# after two hours over the block's 700,000 fill cells; the main rules run in full, as at a release.
[decks]
extra_rules = false
