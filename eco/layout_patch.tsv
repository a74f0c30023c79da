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
#   _064068_/Y  write of CTRL in the execute cycle (write, no error, register index 1)
#   _063927_/Y  read-data select of CTRL in the execute cycle (register index 1, no error)
#   _075529_/Y  next read data bit 24 of release 2.0 (0 in the execute cycle)
#   _063593_/X  line start in ingress (do_start)
#   _063589_/Y  depth-0 issue in ingress (do_load)
#   _075751_.._075762_  FIFO slot mask gates of axis bits 0 to 11 (B_N is the angle bit)

# west, group spare_0_south: the write of CTRL byte 3 and the phase register
spare_0_south_and2	A	=_064068_/Y
spare_0_south_and2	B	=u_regs.write_strobe[3]$_DFFE_PP_/Q
spare_0_south_and2	X	mirror_ctrl_write
spare_0_south_flop	D	mirror_ctrl_write
spare_0_south_flop	RESET_B	=u_regs.state[0]$_DFF_PN0_/RESET_B
spare_0_south_nand2_a	A	=spare_0_south_flop/Q
spare_0_south_nand2_a	B	mirror_ctrl_write
spare_0_south_nand2_a	Y	mirror_ctrl_load_n

# west, group spare_1_south: the field, its load and its read-back into read data bit 24
spare_1_south_mux2	S	mirror_ctrl_load_n
spare_1_south_mux2	A0	=u_regs.write_data[24]$_DFFE_PP_/Q
spare_1_south_mux2	A1	=spare_1_south_flop/Q
spare_1_south_mux2	X	mirror_ctrl_next
spare_1_south_flop	D	mirror_ctrl_next
spare_1_south_flop	RESET_B	=u_regs.cfg_enable$_DFFE_PN0P_/RESET_B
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
spare_1_north_flop	RESET_B	=u_ingress.held_uniformity_min[0]$_DFFE_PN0P_/RESET_B

# west, group spare_2_south: the line's copy, loaded at the depth-0 issue
spare_2_south_mux2	S	=_063589_/Y
spare_2_south_mux2	A0	=spare_2_south_flop/Q
spare_2_south_mux2	A1	=spare_1_north_flop/Q
spare_2_south_mux2	X	mirror_line_next
spare_2_south_flop	D	mirror_line_next
spare_2_south_flop	RESET_B	=u_ingress.line_uniformity_min[0]$_DFF_PN0_/RESET_B

# the line's copy along the strip to the angle, through three group buffers
spare_4_south_buf	A	=spare_2_south_flop/Q
spare_4_south_buf	X	mirror_negate_a
spare_6_south_buf	A	mirror_negate_a
spare_6_south_buf	X	mirror_negate_b
spare_7_south_buf	A	mirror_negate_b
spare_7_south_buf	X	mirror_negate_c

# Negation of the angle a (res_axis_angle) ahead of the FIFO mask: bit i leaves as
# a[i] xor c[i], where c[i] = negate & (a[0] | ... | a[i-1]) is the carry of ~a + 1. The carry
# ripples through one AOI21 and one NAND2 pair a group, in alternating polarity (carry_n is its
# complement); bit 0 passes unchanged.

# group spare_6_south: bit 1, carries 1 and 2
spare_6_south_and2	A	mirror_negate_b
spare_6_south_and2	B	=u_recur.res_axis_angle[0]$_DFF_P_/Q
spare_6_south_and2	X	mirror_carry_1
spare_6_south_aoi21	A1	mirror_negate_b
spare_6_south_aoi21	A2	=u_recur.res_axis_angle[1]$_DFF_P_/Q
spare_6_south_aoi21	B1	mirror_carry_1
spare_6_south_aoi21	Y	mirror_carry_n_2
spare_6_south_inv_a	A	=u_recur.res_axis_angle[1]$_DFF_P_/Q
spare_6_south_inv_a	Y	mirror_angle_n_1
spare_6_south_mux2	S	mirror_carry_1
spare_6_south_mux2	A0	=u_recur.res_axis_angle[1]$_DFF_P_/Q
spare_6_south_mux2	A1	mirror_angle_n_1
spare_6_south_mux2	X	mirror_angle_1
_075752_	B_N	mirror_angle_1

# group spare_6_north: bits 2 and 3, carries 3 and 4
spare_6_north_nand2_a	A	mirror_negate_b
spare_6_north_nand2_a	B	=u_recur.res_axis_angle[2]$_DFF_P_/Q
spare_6_north_nand2_a	Y	mirror_term_n_2
spare_6_north_nand2_b	A	mirror_term_n_2
spare_6_north_nand2_b	B	mirror_carry_n_2
spare_6_north_nand2_b	Y	mirror_carry_3
spare_6_north_aoi21	A1	mirror_negate_b
spare_6_north_aoi21	A2	=u_recur.res_axis_angle[3]$_DFF_P_/Q
spare_6_north_aoi21	B1	mirror_carry_3
spare_6_north_aoi21	Y	mirror_carry_n_4
spare_6_north_inv_a	A	=u_recur.res_axis_angle[2]$_DFF_P_/Q
spare_6_north_inv_a	Y	mirror_angle_n_2
spare_6_north_mux2	S	mirror_carry_n_2
spare_6_north_mux2	A0	mirror_angle_n_2
spare_6_north_mux2	A1	=u_recur.res_axis_angle[2]$_DFF_P_/Q
spare_6_north_mux2	X	mirror_angle_2
_075753_	B_N	mirror_angle_2
spare_6_north_and2	A	=u_recur.res_axis_angle[3]$_DFF_P_/Q
spare_6_north_and2	B	mirror_carry_3
spare_6_north_and2	X	mirror_both_3
spare_6_north_nor2_a	A	=u_recur.res_axis_angle[3]$_DFF_P_/Q
spare_6_north_nor2_a	B	mirror_carry_3
spare_6_north_nor2_a	Y	mirror_neither_3
spare_6_north_nor2_b	A	mirror_both_3
spare_6_north_nor2_b	B	mirror_neither_3
spare_6_north_nor2_b	Y	mirror_angle_3
_075754_	B_N	mirror_angle_3

# group spare_7_north: bits 4 and 5, carries 5 and 6
spare_7_north_nand2_a	A	mirror_negate_c
spare_7_north_nand2_a	B	=u_recur.res_axis_angle[4]$_DFF_P_/Q
spare_7_north_nand2_a	Y	mirror_term_n_4
spare_7_north_nand2_b	A	mirror_term_n_4
spare_7_north_nand2_b	B	mirror_carry_n_4
spare_7_north_nand2_b	Y	mirror_carry_5
spare_7_north_aoi21	A1	mirror_negate_c
spare_7_north_aoi21	A2	=u_recur.res_axis_angle[5]$_DFF_P_/Q
spare_7_north_aoi21	B1	mirror_carry_5
spare_7_north_aoi21	Y	mirror_carry_n_6
spare_7_north_inv_a	A	=u_recur.res_axis_angle[4]$_DFF_P_/Q
spare_7_north_inv_a	Y	mirror_angle_n_4
spare_7_north_mux2	S	mirror_carry_n_4
spare_7_north_mux2	A0	mirror_angle_n_4
spare_7_north_mux2	A1	=u_recur.res_axis_angle[4]$_DFF_P_/Q
spare_7_north_mux2	X	mirror_angle_4
_075755_	B_N	mirror_angle_4
spare_7_north_and2	A	=u_recur.res_axis_angle[5]$_DFF_P_/Q
spare_7_north_and2	B	mirror_carry_5
spare_7_north_and2	X	mirror_both_5
spare_7_north_nor2_a	A	=u_recur.res_axis_angle[5]$_DFF_P_/Q
spare_7_north_nor2_a	B	mirror_carry_5
spare_7_north_nor2_a	Y	mirror_neither_5
spare_7_north_nor2_b	A	mirror_both_5
spare_7_north_nor2_b	B	mirror_neither_5
spare_7_north_nor2_b	Y	mirror_angle_5
_075756_	B_N	mirror_angle_5

# group spare_8_north: bits 6 and 7, carries 7 and 8
spare_8_north_nand2_a	A	mirror_negate_c
spare_8_north_nand2_a	B	=u_recur.res_axis_angle[6]$_DFF_P_/Q
spare_8_north_nand2_a	Y	mirror_term_n_6
spare_8_north_nand2_b	A	mirror_term_n_6
spare_8_north_nand2_b	B	mirror_carry_n_6
spare_8_north_nand2_b	Y	mirror_carry_7
spare_8_north_aoi21	A1	mirror_negate_c
spare_8_north_aoi21	A2	=u_recur.res_axis_angle[7]$_DFF_P_/Q
spare_8_north_aoi21	B1	mirror_carry_7
spare_8_north_aoi21	Y	mirror_carry_n_8
spare_8_north_inv_a	A	=u_recur.res_axis_angle[6]$_DFF_P_/Q
spare_8_north_inv_a	Y	mirror_angle_n_6
spare_8_north_mux2	S	mirror_carry_n_6
spare_8_north_mux2	A0	mirror_angle_n_6
spare_8_north_mux2	A1	=u_recur.res_axis_angle[6]$_DFF_P_/Q
spare_8_north_mux2	X	mirror_angle_6
_075757_	B_N	mirror_angle_6
spare_8_north_and2	A	=u_recur.res_axis_angle[7]$_DFF_P_/Q
spare_8_north_and2	B	mirror_carry_7
spare_8_north_and2	X	mirror_both_7
spare_8_north_nor2_a	A	=u_recur.res_axis_angle[7]$_DFF_P_/Q
spare_8_north_nor2_a	B	mirror_carry_7
spare_8_north_nor2_a	Y	mirror_neither_7
spare_8_north_nor2_b	A	mirror_both_7
spare_8_north_nor2_b	B	mirror_neither_7
spare_8_north_nor2_b	Y	mirror_angle_7
_075758_	B_N	mirror_angle_7

# group spare_8_south: bits 8 and 9, carries 9 and 10
spare_8_south_nand2_a	A	mirror_negate_c
spare_8_south_nand2_a	B	=u_recur.res_axis_angle[8]$_DFF_P_/Q
spare_8_south_nand2_a	Y	mirror_term_n_8
spare_8_south_nand2_b	A	mirror_term_n_8
spare_8_south_nand2_b	B	mirror_carry_n_8
spare_8_south_nand2_b	Y	mirror_carry_9
spare_8_south_aoi21	A1	mirror_negate_c
spare_8_south_aoi21	A2	=u_recur.res_axis_angle[9]$_DFF_P_/Q
spare_8_south_aoi21	B1	mirror_carry_9
spare_8_south_aoi21	Y	mirror_carry_n_10
spare_8_south_inv_a	A	=u_recur.res_axis_angle[8]$_DFF_P_/Q
spare_8_south_inv_a	Y	mirror_angle_n_8
spare_8_south_mux2	S	mirror_carry_n_8
spare_8_south_mux2	A0	mirror_angle_n_8
spare_8_south_mux2	A1	=u_recur.res_axis_angle[8]$_DFF_P_/Q
spare_8_south_mux2	X	mirror_angle_8
_075759_	B_N	mirror_angle_8
spare_8_south_and2	A	=u_recur.res_axis_angle[9]$_DFF_P_/Q
spare_8_south_and2	B	mirror_carry_9
spare_8_south_and2	X	mirror_both_9
spare_8_south_nor2_a	A	=u_recur.res_axis_angle[9]$_DFF_P_/Q
spare_8_south_nor2_a	B	mirror_carry_9
spare_8_south_nor2_a	Y	mirror_neither_9
spare_8_south_nor2_b	A	mirror_both_9
spare_8_south_nor2_b	B	mirror_neither_9
spare_8_south_nor2_b	Y	mirror_angle_9
_075760_	B_N	mirror_angle_9

# group spare_7_south: bits 10 and 11, carry 11
spare_7_south_nand2_a	A	mirror_negate_c
spare_7_south_nand2_a	B	=u_recur.res_axis_angle[10]$_DFF_P_/Q
spare_7_south_nand2_a	Y	mirror_term_n_10
spare_7_south_nand2_b	A	mirror_term_n_10
spare_7_south_nand2_b	B	mirror_carry_n_10
spare_7_south_nand2_b	Y	mirror_carry_11
spare_7_south_inv_a	A	=u_recur.res_axis_angle[10]$_DFF_P_/Q
spare_7_south_inv_a	Y	mirror_angle_n_10
spare_7_south_mux2	S	mirror_carry_n_10
spare_7_south_mux2	A0	mirror_angle_n_10
spare_7_south_mux2	A1	=u_recur.res_axis_angle[10]$_DFF_P_/Q
spare_7_south_mux2	X	mirror_angle_10
_075761_	B_N	mirror_angle_10
spare_7_south_and2	A	=u_recur.res_axis_angle[11]$_DFF_P_/Q
spare_7_south_and2	B	mirror_carry_11
spare_7_south_and2	X	mirror_both_11
spare_7_south_nor2_a	A	=u_recur.res_axis_angle[11]$_DFF_P_/Q
spare_7_south_nor2_a	B	mirror_carry_11
spare_7_south_nor2_a	Y	mirror_neither_11
spare_7_south_nor2_b	A	mirror_both_11
spare_7_south_nor2_b	B	mirror_neither_11
spare_7_south_nor2_b	Y	mirror_angle_11
_075762_	B_N	mirror_angle_11
