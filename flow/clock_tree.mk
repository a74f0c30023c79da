# Clock tree settings of psoct_engine

# The kit's fanout limit of 8 binds the tree too. CTS_ARGS replaces the stock arguments, so the
# cluster size and buffer distance are repeated there, with the router's own options from
# CTS_TOOL_ARGS.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -repair_clock_nets $(CTS_TOOL_ARGS)

# Timing repair runs in the hook, after the constraints are read again with propagated clocks.
# The stage unsets SDC_FILE, so the hook reads the path from TIMING_SDC, and scan shift hold is
# repaired under SHIFT_SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/after_clock_tree.tcl
export TIMING_SDC ?= $(SDC_FILE)
export SHIFT_SDC ?= $(PROJECT_DIR)/constraints/shift.sdc
export HOLD_SLACK_MARGIN = 0.1

# The SRAMs' clocks lead the registers' (flow/sram_clock.tcl). The read needs about 0.7 ns at the
# slow corner, and the lead is set with 0.5 ns of margin. Less than 0.9 ns stops the flow.
export SRAM_CLOCK_LEAD = 1.2
export SRAM_CLOCK_LEAD_MIN = 0.9
