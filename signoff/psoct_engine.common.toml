# Ports, scan, crossings and decks of psoct_engine, shared by the releases; the modes and the
# SRAM macros stand in a file of each layout's own

# The clock generator divides s_axil_aclk from clk with rising edges aligned at the pins, so the
# two clocks have a fixed phase and are timed together as one synchronous pair.
related_clocks = [["clk", "s_axil_aclk"]]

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

# The extra rule sets of the kit's deck run flat on one core, and two of them had not finished
# after two hours over the block's 700,000 fill cells; the main rules run in full, as at a release.
[decks]
extra_rules = false
