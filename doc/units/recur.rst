Depth recursion (u_recur)
=========================

``psoct_recur`` keeps the overlying one-way rotation of the line as a
quaternion q, turns each measured axis back by q(z-1) and gives the axis
angle. RET, the uniformity and the flags pass through unchanged. A pixel
takes 17 cycles from ``loc_valid`` to ``res_valid`` at every
``PIXEL_CYCLES``. Pad pixels go through the same arithmetic as other pixels,
so the unit and the model give the same values for them, and egress zeroes
them later.

Pipeline
--------

Pixels are at least four cycles apart, so a register or multiplier that one
pixel uses only within four consecutive cycles is never wanted by two pixels
at once. Every folded or shared block below keeps to that rule, whatever the
gap between pixels. A one-hot shift register of valid bits (on ``clk``, with
reset) tells each block which cycle of its pixel it is in. Cycle n is the
cycle that ends with the nth edge after the input register.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Work
   * - 0
     - input register; the rotation CORDIC's angle register starts at
       RET - 3356, because the state after iterations 0 and 1 is
       (14923, 4975, RET - 3356) for every RET from 0 to 4095
   * - 1 to 4
     - rotation CORDIC, three iterations per cycle (2-4, 5-7, 8-10, 11-13)
   * - 5 to 7
     - one 14 x 12 multiplier forms s n1, s n2 and s n3, one per cycle, and
       -pw is rounded from c in cycle 5
   * - 6 to 8
     - each vector part of the step quaternion is negated into a register of
       its own, which follows its source one cycle late
   * - 8 to 11
     - the loop (L0 to L3 below) and the axis correction
   * - 11
     - sign fold and iterations 0-1 of the vectoring CORDIC
   * - 12 to 15
     - vectoring CORDIC, three iterations per cycle
   * - 16
     - AXIS rounding and the output register

Cycle 1 takes the rotation CORDIC's x and y from the constants instead of
its registers. A pixel then writes x and y at edges 1 to 4 only, and the next
pixel can start at edge 4. The vectoring CORDIC writes x and y at edges 11 to
14 and its angle at edges 12 to 15, so the next pixel's start at edge 15
drops only the x and y of the last cycle, which nothing reads. The angle
after the fold and iterations 0-1 is one of eight constants, so three
decision bits carry it from cycle 11 to cycle 12.

The vectoring CORDIC's x never decreases, so it is zero after iteration 10
exactly when the input was (0, 0). A flag taken from it in cycle 15 gives the
zero case of the specification at the output.

The pixel fields that must outlive the next pixel's arrival are copied every
four cycles (edges 0, 4, 8 and 12), and the output register at edge 16 is
the last copy.

The loop
--------

Four dot-product units (``psoct_recur_dot``) with 4, 4, 2 and 2 multipliers
form the loop. Each sums its products and an addend in one compressor tree.
The operands are chosen by the cycle. A product that must be subtracted
takes the one's complement of its first operand plus one extra row of its
second, because -a b = (~a) b + b. The loop writes q(z) at the end of L3,
and the next pixel reads it in its own L0 four or more cycles later.

.. list-table:: Products per unit and loop cycle
   :header-rows: 1

   * - Unit (multipliers)
     - L0 (cycle 8)
     - L1 (cycle 9)
     - L2 (cycle 10)
     - L3 (cycle 11)
   * - A (4)
     - -r_w, 4 products
     - -r_y, 4 products
     - e1, 3 products
     - u_w g
   * - B (4)
     - -r_x, 4 products
     - -r_z, 4 products
     - e3, 3 products
     - u_x g
   * - C (2)
     - (q x n)_1, 2 products
     - u_w^2 + u_x^2 - 3 x 2^20 + 2^10
     - -g, 2 squares and the sum of L1
     - u_y g
   * - D (2)
     - (q x n)_3, 2 products
     - (q x n)_2, 2 products
     - idle
     - u_z g

The 12 loop multipliers serve 36 products per pixel in 48 slots, and the
step multiplier 3 in 4. The loop forms -r = (-p) (x) q, with its signs taken
from registers of -pw, px, py, pz and their negations, so the Hamilton
product needs no extra rows. The loop registers then hold -u, whose squares
are the same, and unit C gives -g = rne(m - 3 x 2^20, 11) from positive
squares, with half an LSB in the constant of L1. L3 is a single product
(-u) (-g) = u g per component. -r_w and -r_x go first because they use only
-px and -py, which are ready by cycle 8, while -pz is ready for -r_y and -r_z
in cycle 9. One product of each cross product and one product of each of e1
and e3 are subtracted in their trees.

The cross products use q(z-1) as it stands in the loop register. t'_1 is
formed as rne(q_z n2 - q_y n3, 9), and likewise t'_2 and t'_3, which equals
rne(2 (u x n), 10) because rounding to nearest even is symmetric.

Every rounding adds half an LSB as the addend of its tree. rne is then the
shifted sum with its LSB cleared when the bits shifted out are all zero,
which costs no carry chain after the tree.

A first pixel writes the identity into the loop register in its cycle 7.
With pixels exactly four cycles apart the previous pixel writes its own q in
the same cycle, and the identity takes priority.

Clock gating
------------

The unit gate ``u_clock_gate`` drives ``datapath_clk`` while ``loc_valid`` or
any stage-valid bit is high. Registers that load at one edge of a pixel hang
from group gates below it. A gate enabled by ``stage_valid[k]`` loads its
registers at edge k + 1.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Edge
     - Registers
     - Flip-flops
   * - ``u_loc_valid_gate``
     - ``loc_valid``
     - 0
     - first copy of the pixel fields
     - 67
   * - ``u_stage3_gate``
     - ``stage_valid[3]``
     - 4
     - second copy, sine
     - 81
   * - ``u_stage4_gate``
     - ``stage_valid[4]``
     - 5
     - -pw and px
     - 23
   * - ``u_stage5_gate``
     - ``stage_valid[5]``
     - 6
     - py
     - 11
   * - ``u_stage6_gate``
     - ``stage_valid[6]``
     - 7
     - pz
     - 11
   * - ``u_rotation_gate``
     - ``stage_valid[6]`` of a first pixel, or ``stage_valid[10]``
     - 7 or 11
     - loop register q
     - 48
   * - ``u_loop_phase0_gate``
     - ``stage_valid[7]`` (L0)
     - 8
     - third copy, -u_w, -u_x, (q x n)_1 and (q x n)_3
     - 113
   * - ``u_loop_phase1_gate``
     - ``stage_valid[8]`` (L1)
     - 9
     - -u_y and -u_z
     - 28
   * - ``u_stage11_gate``
     - ``stage_valid[11]``
     - 12
     - fourth copy
     - 31
   * - ``u_stage15_gate``
     - ``stage_valid[15]``
     - 16
     - output register
     - 43

The identity and the loop result share ``u_rotation_gate``, because a
register can hang from one gated clock only, and the identity still takes
priority inside it. The stage-valid register and ``res_valid`` stay on
``clk``. Both CORDICs, the negated step parts, (q x n)_2, the partial square,
-g and the corrected axis load at every edge of ``datapath_clk`` and have no
group gate.

Widths
------

Some of the specification's saturations can never act, so the RTL leaves
them out. For every 12-bit RET the rotation CORDIC gives c from 15,139 to
16,383 and s from 0 to 6,266 (the model's tests check all 4,096 codes). So
pw lies between 946 and 1024, the other step components within 784, every
Hamilton sum within 2048 x 3376 and u within 6,752 (the 15-bit saturation
never acts). rne_sat of the step products, of u and of c is therefore built
as rne alone. The narrowings of e1, e3 and q(z) do saturate and keep their
saturation.

g is bounded through the quaternion norm, because |r|^2 = |p|^2 |q|^2
holds exactly for the integer product. With |p|^2 at most
1024^2 + 3 x 784^2 and every q component within 2048, |r|^2 / 2^20 is at
most 46,280,704. Rounding adds at most sum |r_k| / 1024 + 1, or 13,607, so m
stays below 46,294,312, R = rne(m, 11) at most 22,605 and g within -21,069
to 1,536. Both g and -g fit 16 signed bits. The scale products are therefore
14 x 16 and the squares 14 x 14, and every tree is 30 bits wide.

.. list-table:: Unit size from synthesis of the unit alone (slow corner, 8.33 ns)
   :header-rows: 1

   * - Cells
     - Flip-flops
     - Area (um2)
     - Slack estimate (ns)
   * - 16,798
     - 687
     - 186,643
     - +0.06

By the synthesis's own operator estimates, the four trees and the step
multiplier take about half of that area. Synthesis spends the rest of the
period on area, so the slack estimate stays small at 8.33 ns. The same RTL
closes at 8.03 ns for 0.9% more cells, which is the margin left for wires
and clock skew.

The exact arithmetic for any 12-bit input, together with the kit's lack of
adder cells (about five cells per partial-product bit), keeps the unit above
the planned 10,000 cells.

Verification
------------

``tests/unit/recur_vectors.py`` writes eight lines of 512 pixels: two
layered samples built from Jones matrices, random unit axes, fully random
12-bit inputs with a cut line and its pad pixels, corner values that take q
far from unit length and saturate the corrected axis, and two lines whose
pixels are chosen to hit rounding ties.
Every narrowing except the last is hit by a tie. The vectoring CORDIC's angle
is always odd (the sum of the table's entries is odd), so AXIS never rounds
a tie. Ties of |u|^2 need every u_k to be a multiple of 16, so four first
pixels are searched for them. Gaps between pixels are random, and one line
follows the previous one at the minimum spacing. The testbench drives the
pixels every ``PIXEL_CYCLES`` cycles with junk data in between, checks every
output field and the latency of 17 cycles, and passes at
``PIXEL_CYCLES`` = 4, 5 and 6.

No input stream saturates q itself. The step quaternion is at most 1.615
long (RET near 4095 with every axis part at -2048), so from the identity |r|
stays below sqrt(3), the gain g stays positive and u (3 - |u|^2) / 2 never
passes 1.0. A ninth line of 129 pixels therefore starts from rotations that
the testbench writes straight into ``rotation_w`` to ``rotation_z``, at
least 20 cycles after the pixel before. Five are fixed, such as (-2048,
-2048, -2048, -2048), which with RET 0 gives |u|^2 = 16, g = -6656 and every
component at +2047, and 27 are random. Each is followed by three pixels with
axis parts of at most 16, which keep the corrected axis small, so that the
saturated q shows in AXIS. In the model every component of q saturates both
ways, w upwards 16 times. A copy of the RTL whose w gives 0x000 instead of
0x7FF on a positive overflow fails at pixel 4,098, the first after such a
write, with 36 mismatches in all, and ``make recur-mutant`` keeps that
check.

The model's own test builds a sample from one-way Jones matrices, forms the
round-trip matrices and the local codes with a floating-point differential
stage, and runs the fixed-point recursion. An upper layer at 0 degrees with
120 degrees of one-way retardation over a lower layer at 45 degrees gives
AXIS within 24 codes of 1024 in the lower layer, and a uniform layer at 30
degrees gives its own axis. Note that the 12-bit step quaternion has only
some 10 to 50 LSBs in its vector part at 1 to 3 degrees per depth, so its
direction is coarse and the axis error builds up over a layer to about 20
codes (0.9 degrees), and to about 70 codes at 1 degree per depth.
