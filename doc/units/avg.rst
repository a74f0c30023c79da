Averaging network
=================

``psoct_avg`` (instance ``u_avg``) turns each symmetric word S(z) into the
averaged terms A(z) and the uniformity U(z), with the arithmetic of the
specification's section Averaging network. It owns the history memories
``u_hist0`` to ``u_hist3``, the write slot and the four valid bits. Every pixel
leaves exactly 12 cycles after it arrives, at any ``PIXEL_CYCLES`` from 4 to 6,
and a later pixel may arrive any number of cycles after the interval. The unit
needs at least 4 cycles between pixels.

Structure
---------

The work of one pixel runs on a one-hot phase register: phase k is high k
cycles after ``sym_valid``. Each datapath register is loaded in fixed phases,
and none has to hold its value for more than four cycles, so consecutive pixels
at 4 cycles never collide. Registers that are read only in the cycle after they
are loaded (the pair sums, the power accumulators, the divider) run without an
enable, which saves a multiplexer per bit.

Two ``psoct_avg_pair`` instances sit between the facing memories of the
floorplan, ``u_pair_even`` between ``u_hist0`` and ``u_hist2`` and ``u_pair_odd``
between ``u_hist1`` and ``u_hist3``. Each one adds the parts of its two read
words and squares them, so that only its two part sums and its power share
run to the center, beside the 60-bit write bus. The even pair also adds the
current word, which it takes from the write bus.

Schedule
--------

The table gives the phase in which each step is computed. Its result is in a
register from the next cycle.

.. list-table::
   :header-rows: 1

   * - Phase
     - Memories and control
     - Powers
     - Sums and uniformity
   * - 0
     - pixel register, read of all four memories at address z, write slot
       and valid bits
     -
     -
   * - 1
     - memory read
     - current Soff squared (2 squarers 10x10)
     -
   * - 2
     - write of S(z) into slot w, read mask taken from the line's snapshot
     - doubled, plus current S00 squared
     -
   * - 3
     - read data in the wrapper registers until phase 6
     - plus current S11 squared; pair slot 0 (6 squarers 10x10)
     - pair sums of Soff
   * - 4
     -
     - pair slot 1, current power added into the even pair
     - pair sums of S00; L and A of Soff
   * - 5
     -
     - pair slot 2; Aoff squared (2 squarers 15x15)
     - pair sums of S11; L and A of S00
   * - 6
     -
     - pair slot 3; doubled, plus A00 squared
     - L and A of S11
   * - 7
     -
     - P = even plus odd share; D = 20 W; plus A11 squared gives F
     -
   * - 8 to 11
     -
     -
     - two quotient bits of 256 F / D a cycle; A into the output register in
       phase 8, U in phase 11
   * - 12
     -
     -
     - ``avg_valid``

Each pair squarer takes four squares a pixel. The two diagonal squarers of a
pair take S00.I, S00.Q, S11.I and S11.Q of their own word, and the third takes
the four Soff parts of both words with a fixed weight of two. The current word
and the coherent power put their Soff parts first and double the partial sum
in the next slot, so the weight of two costs no shift behind a squarer. This
uses 30 of the 32 slots of the eight 10x10 squarers and 6 of the 8 slots of
the two 15x15 squarers at ``PIXEL_CYCLES`` = 4. In a free slot, and between
pixels, the current and coherent squarers keep the S11 or A11 parts of their
last slot, and the pair sums keep S11, so their inputs do not change until the
next word arrives.

The sums L and A of the six parts are folded onto two lanes, one for the I and
one for the Q part, which handle Soff, S00 and S11 in phases 4 to 6. The last
three values of L of every part are kept for the window, and the depth of the
pixel masks those that lie before depth 0. The sample powers of the last three
depths are kept the same way for W.

Memories and valid bits
-----------------------

All four memories are read in phase 1, and slot w is written in phase 2, one
cycle after its read, with the current word on bits 59:0 and zero on 63:60. A
pad pixel makes no write. The write slot and the valid bits change when a
pixel arrives: a depth-0 pixel advances w, takes the snapshot (or clears it
and every valid bit under ``line_restart``) and clears valid[w], and a non-pad
depth-511 pixel sets valid[w]. Each pixel copies the snapshot into its own
read mask in phase 2. The last pixel of a line still needs the old snapshot
after the next line's first pixel has replaced it, which the copy handles.

The memory enables and the write strobe are registers without a reset, held
at zero through their data input while ``rst_n`` is low. The address and write
data come from the pixel register.

Uniformity
----------

The divider computes floor(256 F / D) with D = 20 W, two quotient bits a cycle.
Each cycle compares 4r with D, 2D and 3D at once. Because F never exceeds 20 W
(Cauchy-Schwarz over the 20 samples), the remainder never exceeds D, and
F = 20 W yields all ones, which is the saturated value 255. So no separate
saturation step is needed, and only W = 0 is forced to U = 0. An assertion
checks F <= D in every pixel.

For example, five identical lines give 20 identical samples in a window from
depth 3 on, so F = 20 W and U = 255. At depth 0 of the same lines only five
samples count, so F = 25 n and W = 5 n for a sample norm n, and U is
floor(256 x 25 / 100) = 64.

Clock gating
------------

The unit gate ``u_clock_gate`` drives ``datapath_clk`` while ``sym_valid`` or
any phase bit is high. Each register group that loads in one cycle of a
pixel hangs from a group gate of its own below it, enabled in that cycle.
The read registers of the memory wrappers have their own gates on ``clk``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
     - Flip-flops
   * - ``u_pixel_gate``
     - ``sym_valid``
     - pixel register
     - 71
   * - ``u_phase4_gate``
     - ``phase[4]``
     - window and A of Soff, flags to the output
     - 119
   * - ``u_phase5_gate``
     - ``phase[5]``
     - window and A of S00
     - 108
   * - ``u_phase6_gate``
     - ``phase[6]``
     - window and A of S11
     - 108
   * - ``u_phase7_gate``
     - ``phase[7]``
     - window of P, divisor
     - 102
   * - ``u_phase8_gate``
     - ``phase[8]``
     - output terms and flags
     - 101
   * - ``u_phase11_gate``
     - ``phase[11]``
     - ``avg_uniformity``
     - 8
   * - ``u_read_gate`` in ``u_hist0`` to ``u_hist3``
     - a read one cycle earlier
     - wrapper read register
     - 64 each

The phases, ``avg_valid``, the write slot, the valid bits, the snapshot and
the read mask stay on ``clk``, and so do the memory enables and the write
strobe, which drive the macro pins. The pair sums, the power accumulators,
the late S11 parts and the divider load at every edge of ``datapath_clk``,
and the three depth-reach bits keep their enable.

Registers and size
------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
   * - control: phases, output valid, write slot, valid bits, snapshot, read
       mask, memory enables
     - 31
   * - pixel register and flags to the output
     - 93
   * - pair sums and power shares
     - 92
   * - window of L and A
     - 324
   * - powers, window of P, divisor, divider, depth reach, late S11 parts
     - 213
   * - output terms and uniformity
     - 98
   * - total
     - 851

Synthesis of the unit alone at the slow corner (1.08 V, 125 C) with the
technology LEF gives the figures below. The memory wrappers' read registers
and multiplexers are counted apart, because the wrapper is shared with the
other memories. The cell count is above the plan's 7,000. The eight 10x10 and
two 15x15 squarers with their accumulators take about 2,800 cells. In this
run, which predates the group gates, the multiplexers that held the window
and output registers took about 1,200 more, because the kit has no flip-flop
with an enable. The group gates have since replaced those multiplexers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells of the unit, memories and wrappers excluded
     - 8,825
   * - of which flip-flops
     - 851
   * - cells with the four wrappers (244 flip-flops)
     - 9,770
   * - timing at 8.333 ns, synthesis estimate of the layout
     - met, 0.11 ns to spare
   * - latency
     - 12 cycles

These figures are estimates from synthesis alone. The synthesis timing report,
which loads wires more heavily than the estimate, shows the divider cycle and
the phase-7 divisor sum up to 0.76 ns short, so they are the paths to watch
after placement.

Verification
------------

``tests/unit/avg_vectors.py`` runs the reference model ``model/avg.py`` over
31 lines: random words, the maximum magnitudes, zero and single samples,
identical lines, lines cut after depth 0, at depth 300 and before depth 511,
a restart and a reset between lines. ``tests/unit/avg_tb.sv`` drives them at
the pixel interval with random extra gaps, compares every output bit for
bit, checks the latency and checks every history write at the memory pins
against the non-pad pixels. It passes in the four-state simulator and in
Verilator at ``PIXEL_CYCLES`` = 4, 5 and 6. The commands are in tools/.
