# Release 2.1 layout patch: CTRL.AXIS_NEGATE on release 2.0's spare cells, metal and via layers only.
# Written by hand from the patched RTL (eco/rtl.patch) mapped onto the spare types; the
# specification's section "Release 2.1 metal ECO" gives the logic and the choice of groups.
#
# One row a pin: cell, pin, and the net that the pin joins after the patch.
#   mirror_*      a net that the patch creates; the one output pin on it drives it
#   =CELL/PIN     the net that stands on that pin of release 2.0's netlist, found by the pin, so
#                 that the patch reads the same on the placed and the final netlist
# A listed input pin leaves the net that it was on (a tie of its group, or the old net of a
# rewired pin). Pins that no row names keep their nets: every spare flip-flop keeps its clock,
# scan input, scan enable and scan output, so the chains keep their length and order.
#
# Existing nets used, with the function that was checked for each:
#   _063745_/Y  not in the execute cycle
#   _064068_/Y  write of CTRL in the execute cycle (write, no error, register index 1)
#   _063927_/Y  read-data select of CTRL in the execute cycle (register index 1, no error)
#   _075529_/Y  next read data bit 24 of release 2.0 (0 in the execute cycle)
#   _063593_/X  line start in ingress (do_start)
#   _063589_/Y  depth-0 issue in ingress (do_load)
#   res_axis_angle D pins  next axis angle of the recursion's result register

# west, group spare_0_south: the write of CTRL byte 3 and the phase register, which is low in
# the second clk cycle of the execute cycle alone (it takes the complement of execute and phase)
spare_0_south_inv_a	A	=_063745_/Y
spare_0_south_inv_a	Y	mirror_execute
spare_0_south_nand2_b	A	mirror_execute
spare_0_south_nand2_b	B	=spare_0_south_flop/Q
spare_0_south_nand2_b	Y	mirror_phase_next
spare_0_south_flop	D	mirror_phase_next
spare_0_south_flop	RESET_B	=u_regs.state[0]$_DFF_PN0_/RESET_B
spare_0_south_nand2_a	A	=_064068_/Y
spare_0_south_nand2_a	B	=u_regs.write_strobe[3]$_DFFE_PP_/Q
spare_0_south_nand2_a	Y	mirror_ctrl_write_n
spare_0_south_nor2_a	A	mirror_ctrl_write_n
spare_0_south_nor2_a	B	=spare_0_south_flop/Q
spare_0_south_nor2_a	Y	mirror_ctrl_load

# west, group spare_1_south: the field, its load and its read-back into read data bit 24
spare_1_south_mux2	S	mirror_ctrl_load
spare_1_south_mux2	A0	=spare_1_south_flop/Q
spare_1_south_mux2	A1	=u_regs.write_data[24]$_DFFE_PP_/Q
spare_1_south_mux2	X	mirror_ctrl_next
spare_1_south_flop	D	mirror_ctrl_next
spare_1_south_flop	RESET_B	=u_regs.cfg_gain_shift[0]$_DFFE_PN0P_/RESET_B
spare_1_south_and2	A	=_063927_/Y
spare_1_south_and2	B	=spare_1_south_flop/Q
spare_1_south_and2	X	mirror_read
spare_1_south_or2	A	=_075529_/Y
spare_1_south_or2	B	mirror_read
spare_1_south_or2	X	mirror_read_data
u_regs.s_axil_rdata[24]$_DFFE_PP_	D	mirror_read_data

# west, group spare_1_north: the copy held at the line start
spare_1_north_mux2	S	=_063593_/X
spare_1_north_mux2	A0	=spare_1_north_flop/Q
spare_1_north_mux2	A1	=spare_1_south_flop/Q
spare_1_north_mux2	X	mirror_held_next
spare_1_north_flop	D	mirror_held_next
spare_1_north_flop	RESET_B	=u_ingress.issue_hold[0]$_DFFE_PN0P_/RESET_B

# west, group spare_2_north: the line's copy, loaded at the depth-0 issue
spare_2_north_mux2	S	=_063589_/Y
spare_2_north_mux2	A0	=spare_2_north_flop/Q
spare_2_north_mux2	A1	=spare_1_north_flop/Q
spare_2_north_mux2	X	mirror_line_next
spare_2_north_flop	D	mirror_line_next
spare_2_north_flop	RESET_B	=u_ingress.pad_depth[4]$_DFF_PN0_/RESET_B

# the line's copy along the strip to the recursion's result register, through group buffers,
# then one branch along each row
spare_2_north_buf	A	=spare_2_north_flop/Q
spare_2_north_buf	X	mirror_negate_a
spare_4_north_buf	A	mirror_negate_a
spare_4_north_buf	X	mirror_negate_b
spare_5_south_buf	A	mirror_negate_b
spare_5_south_buf	X	mirror_negate_south
spare_6_north_buf	A	mirror_negate_b
spare_6_north_buf	X	mirror_negate_north

# Negation of the next axis angle d at the recursion's result register: bit i is loaded as
# d[i] xor c[i], where c[i] = negate & (d[0] | ... | d[i-1]) is the carry of ~d + 1. The carry
# ripples through one AOI21 and one NAND2 pair a group, in alternating polarity (carry_n is its
# complement); bit 0 is loaded unchanged.

# group spare_5_south: bit 1, carries 1 and 2
spare_5_south_and2	A	mirror_negate_south
spare_5_south_and2	B	=u_recur.res_axis_angle[0]$_DFF_P_/D
spare_5_south_and2	X	mirror_carry_1
spare_5_south_aoi21	A1	mirror_negate_south
spare_5_south_aoi21	A2	=u_recur.res_axis_angle[1]$_DFF_P_/D
spare_5_south_aoi21	B1	mirror_carry_1
spare_5_south_aoi21	Y	mirror_carry_n_2
spare_5_south_inv_a	A	=u_recur.res_axis_angle[1]$_DFF_P_/D
spare_5_south_inv_a	Y	mirror_angle_n_1
spare_5_south_mux2	S	mirror_carry_1
spare_5_south_mux2	A0	=u_recur.res_axis_angle[1]$_DFF_P_/D
spare_5_south_mux2	A1	mirror_angle_n_1
spare_5_south_mux2	X	mirror_angle_1
u_recur.res_axis_angle[1]$_DFF_P_	D	mirror_angle_1

# group spare_6_north: bits 2 and 3, carries 3 and 4
spare_6_north_nand2_a	A	mirror_negate_north
spare_6_north_nand2_a	B	=u_recur.res_axis_angle[2]$_DFF_P_/D
spare_6_north_nand2_a	Y	mirror_term_n_2
spare_6_north_nand2_b	A	mirror_term_n_2
spare_6_north_nand2_b	B	mirror_carry_n_2
spare_6_north_nand2_b	Y	mirror_carry_3
spare_6_north_aoi21	A1	mirror_negate_north
spare_6_north_aoi21	A2	=u_recur.res_axis_angle[3]$_DFF_P_/D
spare_6_north_aoi21	B1	mirror_carry_3
spare_6_north_aoi21	Y	mirror_carry_n_4
spare_6_north_inv_a	A	=u_recur.res_axis_angle[2]$_DFF_P_/D
spare_6_north_inv_a	Y	mirror_angle_n_2
spare_6_north_mux2	S	mirror_carry_n_2
spare_6_north_mux2	A0	mirror_angle_n_2
spare_6_north_mux2	A1	=u_recur.res_axis_angle[2]$_DFF_P_/D
spare_6_north_mux2	X	mirror_angle_2
u_recur.res_axis_angle[2]$_DFF_P_	D	mirror_angle_2
spare_6_north_and2	A	=u_recur.res_axis_angle[3]$_DFF_P_/D
spare_6_north_and2	B	mirror_carry_3
spare_6_north_and2	X	mirror_both_3
spare_6_north_nor2_a	A	=u_recur.res_axis_angle[3]$_DFF_P_/D
spare_6_north_nor2_a	B	mirror_carry_3
spare_6_north_nor2_a	Y	mirror_neither_3
spare_6_north_nor2_b	A	mirror_both_3
spare_6_north_nor2_b	B	mirror_neither_3
spare_6_north_nor2_b	Y	mirror_angle_3
u_recur.res_axis_angle[3]$_DFF_P_	D	mirror_angle_3

# group spare_7_north: bits 4 and 5, carries 5 and 6
spare_7_north_nand2_a	A	mirror_negate_north
spare_7_north_nand2_a	B	=u_recur.res_axis_angle[4]$_DFF_P_/D
spare_7_north_nand2_a	Y	mirror_term_n_4
spare_7_north_nand2_b	A	mirror_term_n_4
spare_7_north_nand2_b	B	mirror_carry_n_4
spare_7_north_nand2_b	Y	mirror_carry_5
spare_7_north_aoi21	A1	mirror_negate_north
spare_7_north_aoi21	A2	=u_recur.res_axis_angle[5]$_DFF_P_/D
spare_7_north_aoi21	B1	mirror_carry_5
spare_7_north_aoi21	Y	mirror_carry_n_6
spare_7_north_inv_a	A	=u_recur.res_axis_angle[4]$_DFF_P_/D
spare_7_north_inv_a	Y	mirror_angle_n_4
spare_7_north_mux2	S	mirror_carry_n_4
spare_7_north_mux2	A0	mirror_angle_n_4
spare_7_north_mux2	A1	=u_recur.res_axis_angle[4]$_DFF_P_/D
spare_7_north_mux2	X	mirror_angle_4
u_recur.res_axis_angle[4]$_DFF_P_	D	mirror_angle_4
spare_7_north_and2	A	=u_recur.res_axis_angle[5]$_DFF_P_/D
spare_7_north_and2	B	mirror_carry_5
spare_7_north_and2	X	mirror_both_5
spare_7_north_nor2_a	A	=u_recur.res_axis_angle[5]$_DFF_P_/D
spare_7_north_nor2_a	B	mirror_carry_5
spare_7_north_nor2_a	Y	mirror_neither_5
spare_7_north_nor2_b	A	mirror_both_5
spare_7_north_nor2_b	B	mirror_neither_5
spare_7_north_nor2_b	Y	mirror_angle_5
u_recur.res_axis_angle[5]$_DFF_P_	D	mirror_angle_5

# group spare_8_south: bits 6 and 7, carries 7 and 8
spare_8_south_nand2_a	A	mirror_negate_south
spare_8_south_nand2_a	B	=u_recur.res_axis_angle[6]$_DFF_P_/D
spare_8_south_nand2_a	Y	mirror_term_n_6
spare_8_south_nand2_b	A	mirror_term_n_6
spare_8_south_nand2_b	B	mirror_carry_n_6
spare_8_south_nand2_b	Y	mirror_carry_7
spare_8_south_aoi21	A1	mirror_negate_south
spare_8_south_aoi21	A2	=u_recur.res_axis_angle[7]$_DFF_P_/D
spare_8_south_aoi21	B1	mirror_carry_7
spare_8_south_aoi21	Y	mirror_carry_n_8
spare_8_south_inv_a	A	=u_recur.res_axis_angle[6]$_DFF_P_/D
spare_8_south_inv_a	Y	mirror_angle_n_6
spare_8_south_mux2	S	mirror_carry_n_6
spare_8_south_mux2	A0	mirror_angle_n_6
spare_8_south_mux2	A1	=u_recur.res_axis_angle[6]$_DFF_P_/D
spare_8_south_mux2	X	mirror_angle_6
u_recur.res_axis_angle[6]$_DFF_P_	D	mirror_angle_6
spare_8_south_and2	A	=u_recur.res_axis_angle[7]$_DFF_P_/D
spare_8_south_and2	B	mirror_carry_7
spare_8_south_and2	X	mirror_both_7
spare_8_south_nor2_a	A	=u_recur.res_axis_angle[7]$_DFF_P_/D
spare_8_south_nor2_a	B	mirror_carry_7
spare_8_south_nor2_a	Y	mirror_neither_7
spare_8_south_nor2_b	A	mirror_both_7
spare_8_south_nor2_b	B	mirror_neither_7
spare_8_south_nor2_b	Y	mirror_angle_7
u_recur.res_axis_angle[7]$_DFF_P_	D	mirror_angle_7

# group spare_7_south: bits 8 and 9, carries 9 and 10
spare_7_south_nand2_a	A	mirror_negate_south
spare_7_south_nand2_a	B	=u_recur.res_axis_angle[8]$_DFF_P_/D
spare_7_south_nand2_a	Y	mirror_term_n_8
spare_7_south_nand2_b	A	mirror_term_n_8
spare_7_south_nand2_b	B	mirror_carry_n_8
spare_7_south_nand2_b	Y	mirror_carry_9
spare_7_south_aoi21	A1	mirror_negate_south
spare_7_south_aoi21	A2	=u_recur.res_axis_angle[9]$_DFF_P_/D
spare_7_south_aoi21	B1	mirror_carry_9
spare_7_south_aoi21	Y	mirror_carry_n_10
spare_7_south_inv_a	A	=u_recur.res_axis_angle[8]$_DFF_P_/D
spare_7_south_inv_a	Y	mirror_angle_n_8
spare_7_south_mux2	S	mirror_carry_n_8
spare_7_south_mux2	A0	mirror_angle_n_8
spare_7_south_mux2	A1	=u_recur.res_axis_angle[8]$_DFF_P_/D
spare_7_south_mux2	X	mirror_angle_8
u_recur.res_axis_angle[8]$_DFF_P_	D	mirror_angle_8
spare_7_south_and2	A	=u_recur.res_axis_angle[9]$_DFF_P_/D
spare_7_south_and2	B	mirror_carry_9
spare_7_south_and2	X	mirror_both_9
spare_7_south_nor2_a	A	=u_recur.res_axis_angle[9]$_DFF_P_/D
spare_7_south_nor2_a	B	mirror_carry_9
spare_7_south_nor2_a	Y	mirror_neither_9
spare_7_south_nor2_b	A	mirror_both_9
spare_7_south_nor2_b	B	mirror_neither_9
spare_7_south_nor2_b	Y	mirror_angle_9
u_recur.res_axis_angle[9]$_DFF_P_	D	mirror_angle_9

# group spare_6_south: bits 10 and 11, carry 11
spare_6_south_nand2_a	A	mirror_negate_south
spare_6_south_nand2_a	B	=u_recur.res_axis_angle[10]$_DFF_P_/D
spare_6_south_nand2_a	Y	mirror_term_n_10
spare_6_south_nand2_b	A	mirror_term_n_10
spare_6_south_nand2_b	B	mirror_carry_n_10
spare_6_south_nand2_b	Y	mirror_carry_11
spare_6_south_inv_a	A	=u_recur.res_axis_angle[10]$_DFF_P_/D
spare_6_south_inv_a	Y	mirror_angle_n_10
spare_6_south_mux2	S	mirror_carry_n_10
spare_6_south_mux2	A0	mirror_angle_n_10
spare_6_south_mux2	A1	=u_recur.res_axis_angle[10]$_DFF_P_/D
spare_6_south_mux2	X	mirror_angle_10
u_recur.res_axis_angle[10]$_DFF_P_	D	mirror_angle_10
spare_6_south_and2	A	=u_recur.res_axis_angle[11]$_DFF_P_/D
spare_6_south_and2	B	mirror_carry_11
spare_6_south_and2	X	mirror_both_11
spare_6_south_nor2_a	A	=u_recur.res_axis_angle[11]$_DFF_P_/D
spare_6_south_nor2_a	B	mirror_carry_11
spare_6_south_nor2_a	Y	mirror_neither_11
spare_6_south_nor2_b	A	mirror_both_11
spare_6_south_nor2_b	B	mirror_neither_11
spare_6_south_nor2_b	Y	mirror_angle_11
u_recur.res_axis_angle[11]$_DFF_P_	D	mirror_angle_11
