Differential stage (u_diff)
===========================

``psoct_diff`` keeps A of the last four pixels of the line and, for every
pixel at depth 4 or more, forms the Pauli components of A(z) adj(A(z-4)),
normalizes them twice and runs the three vectoring CORDICs of the
specification. A pixel takes 37 cycles from ``avg_valid`` to ``loc_valid`` at
every ``PIXEL_CYCLES``. The uniformity and the flags pass through, and pad
pixels go through the same arithmetic as the others, so the unit and the
model agree on them too. For a depth below 4 the output is forced to zero at
the last register.

Pipeline
--------

Pixels arrive at least four cycles apart, but at any spacing beyond that.
A shared resource is therefore used by one pixel only within four
consecutive cycles, and every folded block below keeps to that rule. A shift
register of valid bits on ``clk`` (with reset) tells each block which cycle
of its pixel it is in. Cycle n ends with the nth edge after ``avg_valid``.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Work
   * - 0
     - A(z) into the input register, the history shifts by one pixel
   * - 1 to 4
     - seven matrix multipliers, one slot per cycle (table below)
   * - 2 to 5
     - accumulation into the I parts (slots 0 and 1) and Q parts (2 and 3)
   * - 6
     - block shift of the eight t parts, six of them normalized to 15 bits
   * - 7
     - t2.I and t3.Q normalized with the kept shift
   * - 7 to 10
     - v1, r0, v2, v3 on two multipliers, one per cycle
   * - 11
     - block shift of r0, v1, v2, v3, with v1 and v2 normalized to 16 bits
   * - 12
     - r0 and v3 normalized with the kept shift, sign fold of (v1', v2')
       and the first shadow, load of CORDIC V1
   * - 13 to 19
     - V1, iterations 0 to 13
   * - 20
     - x1 / K by a constant multiplier, load of V2
   * - 21 to 27
     - V2, iterations 0 to 13
   * - 28
     - x2 / K on the shared multiplier, load of V3
   * - 29, 30
     - cb ca and cb sa on the shared multiplier
   * - 29 to 35
     - V3, iterations 0 to 13, with the angle kept modulo 2^15
   * - 36
     - RET, n and the flags into the output register

Every CORDIC is a head engine for iterations 0 to 7 (four cycles) and a tail
engine for 8 to 13 (three cycles), each doing two iterations per cycle with
the shift chosen by the step. Four iterations of about 2 ns each do not fit
the clock at the slow corner, and two engines keep each one within its four
cycles. The head hands over in the cycle of its last step, so its next
pixel can load in that same cycle. The steps come from registers that are
set from the valid pipeline a cycle ahead, so no decode lies on the
iteration paths. Each step shifts by constants, so the shift is a four-way
choice. The second iteration of a cycle is formed for both turns, and the
sign of the y left by the first picks one, because that sign is the last bit
of the first addition to settle.

Values that later steps need ride along in registers that are copied every
four cycles or less: r0' and v3' with V1 (loaded straight from the second
normalizer), r0' and the first shadow with V2,
both shadows in the axis registers, and n with the V3 tail. The flags travel
in nine registers, four cycles apart.

Multiplier schedule
-------------------

The matrix product uses seven 15 x 15 multipliers, one complex product each.
The operands are A(z) = [[a, b], [b, d]] and B = A(z-4) = [[a', b'], [b', d']].

.. list-table::
   :header-rows: 1

   * - Slot (cycle)
     - 0 (1)
     - 1 (2)
     - 2 (3)
     - 3 (4)
   * - Each multiplier x y
     - xI yI
     - xQ yQ
     - xI yQ
     - xQ yI
   * - Sign in the I or Q part
     - \+
     - \-
     - \+
     - \+

Each operand takes its I or Q part by a select register that is set from
the valid pipeline a cycle ahead, with one copy for each of a, b and d on
both sides, so the multipliers start from registers and not from a decode.

The seven products are a d', d a', b b', b a', a b', b d' and d b'. In the
same cycle they are summed into four partial sums, which are registered:

* t0 sum = a d' + d a' - 2 b b'
* t3 sum = a d' - d a'
* upper sum = b a' - a b'
* lower sum = b d' - d b'

The next cycle adds each sum, with the slot's sign, into its part: t0 and t3
directly, t1 as upper + lower, and t2 as upper - lower. The I part of t2 is
the negated Q part of (upper - lower), so its sign is minus in slots 1, 2 and
3. Slots 0 and 2 start a part afresh. So one bank (t0.I, t1.I, t2.Q, t3.I) is
ready after cycle 3 and the other (t0.Q, t1.Q, t2.I, t3.Q) after cycle 5.
The next pixel can rewrite the first bank at the end of cycle 6 and the
second at the end of cycle 8.

Both banks are complete only in cycle 6, so the block shift is found there
over all eight parts. The first bank must be normalized in that cycle, and
t0.Q and t1.Q with it because v1 takes the first product slot. The shift is
kept in a register, and two of the six normalizer members take t2.I and t3.Q
in cycle 7. Each normalized part is then held for the four cycles after it
is written, which covers every slot that reads it.

.. list-table::
   :header-rows: 1

   * - Multiplier
     - Cycle 7
     - Cycle 8
     - Cycle 9
     - Cycle 10
   * - left
     - t0.Q t1.I
     - t0.I t0.I
     - t0.Q t2.I
     - t0.Q t3.I
   * - right
     - ~t0.I t1.Q
     - t0.Q t0.Q
     - ~t0.I t2.Q
     - ~t0.I t3.Q
   * - result
     - v1
     - r0
     - v2
     - v3

The right multiplier takes the inverted t0.I and t_k.Q is added back to the
sum, because ~x y + y = -x y. The four results shift down a chain of four
registers, so v1 is at the bottom when v3 comes in, with v2 two places
above it. In cycle 11 the block shift is found over the whole chain and the
two normalizer members take v1 and v2 from those two places, for V1. One
shift later the same places hold r0 and v3, which are normalized with the
kept shift in cycle 12. This order is why v1 comes before r0.

The products x1 x 19898, x2 x 19898, cb ca and cb sa are rounded to nearest
even without an adder after the multiplier. The half of the last kept bit
is added inside the product, and where the bits below it are then all zero
the product was a tie and bit 0 of the result is cleared.

The 20 x 16 shared multiplier forms x2 x 19898 in cycle 28, cb ca in cycle
29 and cb sa in cycle 30. x1 x 19898 in cycle 20 uses a constant multiplier of
its own, because no multiplier of the stage is free within four cycles of it.
That gives eleven multipliers in all: 36 products of 48 slots on the nine
15 x 15 ones, three of four slots on the shared one, and the constant one.

Widths
------

The t parts are largest on the corners of the 15-bit input box, because they
are bilinear in A(z) and A(z-4), and the model was run on all 4,096 corners.
The later widths follow from the gain of the CORDIC and were checked with
the model on random and extreme pixels.

.. list-table::
   :header-rows: 1

   * - Value
     - Range
     - Bits
   * - t0, t1, t2 parts
     - +-(2^31 - 2^16)
     - 32
   * - t3 parts
     - +-(2^30 - 2^15)
     - 31
   * - r0, v1 to v3
     - 0 to 2^29, +-(2^29 - 2^14)
     - 31
   * - CORDIC x
     - 0 to 431,654
     - 20
   * - CORDIC y
     - within +-2^18
     - 19
   * - CORDIC y from iteration 8
     - within +-2^12
     - 14
   * - shadow parts
     - +-16,416
     - 16

Because every shadow part stays within +-16,416, n1, n2 and n3 stay within
+-1,028 and the saturation of rne_sat never acts, so the unit rounds them
without it. After eight iterations the angle left to y is below
atan(2^-7), so y is below x / 128 plus the truncation of the shifts, under
3,400 for the largest x. The model gave at most 3,480 over 300,000 random
CORDIC inputs and 200,000 pixels, and the tail engines keep 14 bits. The angle of V3 is kept modulo 2^15, which is enough for RET
modulo 4096.

Special cases
-------------

theta is not always between 0 and 16384. With x = 0 and y = 0 every
iteration turns the same way, and theta is 18181 (RET 2273). A pair of zero
pixels gives that value. With a small
positive x and y = 0, y stays at -1 from the second iteration on, and theta
is -1797 modulo 65536, so RET is 7967 before it is cut to its 12 bits (3871).
The unit and the model both take RET modulo 4096. theta is always odd, so
RET never meets a rounding tie.

Clock gating
------------

The unit gate ``u_clock_gate`` drives ``gated_clk`` while ``avg_valid`` or
any bit of the valid pipeline is high. Every register that loads in only some
cycles of a pixel hangs from a group gate below it, enabled by the valid bit
of its cycle. From copy 3 on, the flag copies fall on the loads and
handovers of the CORDICs and share their gates.

.. list-table::
   :header-rows: 1

   * - Gate
     - Cycle
     - Registers
     - Flip-flops
   * - ``u_capture_gate``
     - 0 (``avg_valid``)
     - input register, history of four pixels, flag copy 0
     - 469
   * - ``u_in_phase_gate``
     - 2 and 3
     - I bank (t0.I, t1.I, t2.Q, t3.I)
     - 128
   * - ``u_quadrature_gate``
     - 4 and 5
     - Q bank
     - 128
   * - ``u_flags_1_gate``, ``u_flags_2_gate``
     - 4, 8
     - flag copies 1 and 2
     - 19 each
   * - ``u_normalize_gate``
     - 6
     - six normalized t parts
     - 90
   * - ``u_normalize_late_gate``
     - 7
     - t2.I and t3.Q normalized
     - 30
   * - ``u_first_load_gate``
     - 12
     - r0' and v3' beside V1, flag copy 3
     - 51
   * - ``u_first_handover_gate``
     - 16
     - r0' and v3' beside the V1 tail, flag copy 4
     - 51
   * - ``u_second_load_gate``
     - 20
     - r0' and the first shadow beside V2, flag copy 5
     - 67
   * - ``u_second_handover_gate``
     - 24
     - the same beside the V2 tail, flag copy 6
     - 67
   * - ``u_third_load_gate``
     - 28
     - both shadows in the axis registers, flag copy 7
     - 83
   * - ``u_axis_first_gate``, ``u_axis_second_gate``
     - 29, 30
     - cb ca and cb sa
     - 12 each
   * - ``u_third_handover_gate``
     - 32
     - n beside the V3 tail, flag copy 8
     - 55

The valid pipeline, the CORDIC step registers, the operand selects of the
matrix multipliers, the shared multiplier's selects and ``loc_valid``, ``loc_first`` and ``loc_pad`` stay on ``clk``. The
partial sums, the kept shifts, the chain of r0 and v terms with v1' and
v2', the six CORDIC engines (whose load only chooses the start value) and
the output register load at every edge of ``gated_clk`` and have no group
gate.

Size
----

Synthesis of the unit alone at the slow corner, with registers kept one for
one as in the block's flow, gives the figures below (cells without buffers
and ties). The slack is the layout estimate at 8.333 ns. Synthesis uses
what slack there is to save area, so the margin is checked with a second
run that aims at 0.96 of the period.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - six CORDIC engines
     - 6,263
   * - first normalizer (six members)
     - 1,766
   * - second normalizer (two members)
     - 663
   * - multipliers, accumulators, history and the rest
     - 17,380
   * - whole unit
     - 25,239, of which 2,066 flip-flops
   * - slack at 8.333 ns
     - +0.17 ns, and +0.42 ns when aimed at 0.96 of the period (25,354 cells)

This is still about twice the planned 12,000 cells. The multipliers are at
their count for four slots and take about 9,000 cells, and the flip-flops
are mostly the history (450), the two banks of t parts with their partial
sums (380) and the values that ride along with the CORDICs.

Test
----

``tests/unit/diff_vectors.py`` writes eight lines of pixels with the model's
outputs: a directed line of pixel pairs placed four depths apart, chosen for
rounding ties, both saturations, the largest shift, the sign fold and theta
outside its quarter turn, then random, extreme, small, sparse, zero and
smooth lines, and lines cut short with pads from depth 300 and from depth 5.
About one gap in five is longer than ``PIXEL_CYCLES``, some by up to 60
cycles. ``tests/unit/diff_tb.sv`` drives the pixels, compares every output
bit and checks that the latency never changes. The run commands are in
``tools/``.
