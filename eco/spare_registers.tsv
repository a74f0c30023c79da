# Release 2.1 layout patch: the register of the patched RTL (its output net) that each spare
# flip-flop of eco/layout_patch.tsv holds. The register-by-register proof of the patched netlist
# pairs them by these names; a wrong row makes that proof fail, never pass.
spare_0_south_flop	u_regs.axis_negate_phase
spare_1_south_flop	u_regs.cfg_axis_negate
spare_1_north_flop	u_ingress.held_axis_negate
spare_2_north_flop	u_ingress.line_axis_negate
