# After detailed routing: timing repair on extracted parasitics

source [file join [file dirname [info script]] optimization.tcl]

# Estimates from global routes overstate the load of long data nets, and hold into the SRAMs read
# up to 0.16 ns better than on the kit's extraction. Setup and hold are repaired again on extracted
# wires, with margins for the corners' capacitance, which sign-off takes 12% high at the slow
# corner and 12% low at the fast one.
repair_routed_timing -setup_margin 0.1 -hold_margin 0.11 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
