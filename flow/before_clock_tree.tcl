# Before the clock tree: one load of room on every tree net
# The early SRAM clocks tap a higher level of the tree (flow/sram_clock.tcl), and a net already at
# the kit's fanout limit of 8 can take no tap, which left some SRAMs under the lead they need.
set_max_fanout 7 [current_design]
