# Clock tree settings of psoct_engine

# The kit's fanout limit of 8 binds the tree too. CTS_ARGS replaces the stock arguments, so the
# cluster size is repeated there, with the router's own options from CTS_TOOL_ARGS. A fixed buffer
# distance of 200 um strung the trunk along the strip in 35 levels (3.1 ns at the slow corner, 10.9
# mW), and the OCV on that depth cost the recursion's paths their last 0.1 ns; without it the tree
# builder places its own levels (2.3 ns, 9.2 mW).
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -repair_clock_nets $(CTS_TOOL_ARGS)

# Timing repair runs in the hook, after the constraints are read again with propagated clocks.
# The stage unsets SDC_FILE, so the hook reads the path from TIMING_SDC, and scan shift hold is
# repaired under SHIFT_SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/after_clock_tree.tcl
export TIMING_SDC ?= $(SDC_FILE)
export SHIFT_SDC ?= $(PROJECT_DIR)/constraints/shift.sdc
export HOLD_SLACK_MARGIN = 0.1

# The 512x64 SRAMs' clocks lead the registers' (flow/sram_clock.tcl). The read needs about 0.7 ns
# at the slow corner and about 0.1 ns more for OCV on the clock branches that the SRAM and its read
# register do not share. The lead aims at 1.2 ns, and less than 0.85 ns stops the flow. The
# deep-range derivative's 1024x64 SRAMs read in two cycles and stay on the plain tree.
export SRAM_CLOCK_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_CLOCK_LEAD = 1.2
export SRAM_CLOCK_LEAD_MIN = 0.85
