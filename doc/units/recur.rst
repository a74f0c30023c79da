Depth recursion (u_recur)
=========================

``psoct_recur`` keeps the overlying one-way rotation of the line as a
quaternion q, turns each measured axis back by q(z-1) and gives the axis
angle. RET, the uniformity and the flags pass through unchanged. A pixel
takes 15 cycles from ``loc_valid`` to ``res_valid`` at every
``PIXEL_CYCLES``. Pad pixels go through the same arithmetic as other pixels,
so the unit and the model give the same values for them, and egress zeroes
them later.

Pipeline
--------

Pixels are at least four cycles apart, so a resource that one pixel uses
only within four consecutive cycles is never wanted by two pixels at once.
Every folded or shared block below keeps to that rule. A one-hot shift
register of valid bits (on ``clk``, with reset) tells each block which cycle
of its pixel it is in. Cycle n is the cycle that ends with the nth edge after
the input register.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Work
   * - 0
     - input register; the rotation CORDIC starts from its state after
       iterations 0 and 1, which is (14923, 4975, RET - 3356) for every RET
       from 0 to 4095
   * - 1 to 3
     - rotation CORDIC, four iterations per cycle (2-5, 6-9, 10-13)
   * - 4 to 6
     - one 14 x 12 multiplier forms s n1, s n2 and s n3, one per cycle, and
       pw is rounded from c
   * - 7 to 10
     - the loop (L0 to L3 below) and the axis correction
   * - 10
     - sign fold and iterations 0-1 of the vectoring CORDIC
   * - 11 to 13
     - vectoring CORDIC, four iterations per cycle
   * - 14
     - AXIS rounding and the output register

The pixel fields that must outlive the next pixel's arrival are copied every
four cycles (edges 0, 4, 8 and 12), and the output register is the last copy.

The loop
--------

Four dot-product units (``psoct_recur_dot``) form the loop. Each sums up to
four signed products and an addend in one compressor tree. The operands are
chosen by the cycle, and a product that must be subtracted takes the one's
complement of its first operand plus one extra row of its second, because
-a b = (~a) b + b. The loop writes q(z) at the end of L3, and the next pixel
reads it in its own L0 four or more cycles later.

.. list-table:: Products per unit and loop cycle
   :header-rows: 1

   * - Unit (multipliers)
     - L0 (cycle 7)
     - L1 (cycle 8)
     - L2 (cycle 9)
     - L3 (cycle 10)
   * - 0 (4)
     - r_w, 4 products
     - r_y, 4 products
     - m = sum of u_k^2, 4 squares
     - scale of u_w, 2 products
   * - 1 (4)
     - r_x, 4 products
     - r_z, 4 products
     - e1, 3 products
     - scale of u_x, 2 products
   * - 2 (3)
     - (q x n)_1, 2 products
     - (q x n)_3, 2 products
     - e3, 3 products
     - scale of u_y, 2 products
   * - 3 (2)
     - (q x n)_2, 2 products
     - idle
     - idle
     - scale of u_z, 2 products

The scale uses u g = u (1536 - R) = u (~R) + 1537 u, where R = rne(m, 11),
so L3 starts from the register of R and needs no subtractor. The 13 loop
multipliers serve 40 products per pixel in 52 slots. The cross products use q(z-1) as it stands in the loop register, and
t' is formed as -rne(q x n, 9), which equals rne(2 (u x n), 10) because
rounding to nearest even is symmetric.

Every rounding adds half an LSB as the addend of its tree. rne is then the
shifted sum with its LSB cleared when the bits shifted out are all zero,
which costs no carry chain after the tree.

A first pixel writes the identity into the loop register in its cycle 6. With
pixels exactly four cycles apart the previous pixel writes its own q in the
same cycle, and the identity takes priority.

Widths
------

Some of the specification's saturations can never act, so the RTL leaves
them out. For every 12-bit RET the rotation CORDIC gives c from 15,139 to
16,383 and s from 0 to 6,266 (the model's tests check all 4,096 codes). So
pw lies between 946 and 1024, the other step components within 784, every
Hamilton sum within 2048 x 3376, u within 6,752 (the 15-bit saturation never
acts) and R within 89,063. rne_sat of the step products, of u and of c is
therefore built as rne alone. The narrowings of e1, e3 and q(z) do saturate
and keep their saturation.

.. list-table:: Unit size from synthesis of the unit alone (slow corner, 8.33 ns)
   :header-rows: 1

   * - Part
     - Cells
   * - Dot-product units 0 to 3
     - 4,211, 4,020, 3,313 and 1,921
   * - CORDICs, step multiplier, operand selection, rounding, registers
     - 8,223
   * - Total
     - 21,688 with the units kept apart, 21,062 flat, of which 622 flip-flops

The arithmetic must be exact for any 12-bit input, which makes the squares
14 x 14 and the scale 18 x 14 rather than 12 x 12. That and the kit's lack
of adder cells (about five cells per partial-product bit) put the unit near
twice the planned 10,000 cells.

Verification
------------

``tests/unit/recur_vectors.py`` writes eight lines of 512 pixels: two
layered samples built from Jones matrices, random unit axes, fully random
12-bit inputs with a cut line and its pad pixels, corner values that drive q
into saturation, and two lines whose pixels are chosen to hit rounding ties.
Every narrowing except the last is hit by a tie. The vectoring CORDIC's angle
is always odd (the sum of the table's entries is odd), so AXIS never rounds
a tie. Ties of |u|^2 need every u_k to be a multiple of 16, so four first
pixels are searched for them. Gaps between pixels are random, and one line
follows the previous one at the minimum spacing. The testbench drives the
pixels every ``PIXEL_CYCLES`` cycles with junk data in between, checks every
output field and the latency, and passes at ``PIXEL_CYCLES`` = 4, 5 and 6.

The model's own test builds a sample from one-way Jones matrices, forms the
round-trip matrices and the local codes with a floating-point differential
stage, and runs the fixed-point recursion. An upper layer at 0 degrees with
120 degrees of one-way retardation over a lower layer at 45 degrees gives
AXIS within 24 codes of 1024 in the lower layer, and a uniform layer at 30
degrees gives its own axis. Note that the 12-bit step quaternion has only
some 10 to 50 LSBs in its vector part at 1 to 3 degrees per depth, so its
direction is coarse and the axis error builds up over a layer to about 20
codes (0.9 degrees), and to about 70 codes at 1 degree per depth.
