Compensation
============

``psoct_comp`` (instance ``u_comp``) multiplies each Jones matrix J(z) by the
calibration matrix C of its line, makes the result transpose-symmetric and
narrows it to the 60-bit word S(z), with the arithmetic of the specification's
section Compensation. It owns the calibration memories ``u_cal_row0`` and
``u_cal_row1`` and serves them to the register file. Every pixel leaves exactly
7 cycles after ``pix_valid``, at any ``PIXEL_CYCLES`` from 4 to 6, and the unit
needs at least 4 cycles between pixels (an assertion checks the interval
against ``PIXEL_CYCLES``).

Line state
----------

At ``line_load`` both memories are read at ``line_angle``, and three cycles
later the two rows go straight into the matrix register that the multipliers
use. There is no separate pending copy, because the unit relies on two
properties of the way ingress issues a line:

* Depth 0 comes at least four cycles after ``line_load``, so the matrix is in
  place when depth 0 arrives.
* ``line_load`` is paced like a pixel issue, so it comes at least
  ``PIXEL_CYCLES`` - 2 cycles after the previous line's last ``pix_valid``.
  That pixel has used the matrix for the last time one cycle before the new
  rows arrive.

Two assertions check these bounds in simulation. The unit test drives both at
their limits: depth 0 four cycles after ``line_load``, and the next
``line_load`` two cycles ahead of the next pixel slot. The gain shift is taken
from ``line_gain_shift`` in phase 2 of depth 0, one cycle before its first
narrowing and after the previous pixel's last.

Schedule
--------

Each complex product c j is formed from three real products, which share the
first one:

* real part: c.re (j.re + j.im) - j.im (c.re + c.im)
* imaginary part: c.re (j.re + j.im) + j.re (c.im - c.re)

For example, c = 3 + 2i and j = 5 + 7i give the products 3 x 12 = 36,
7 x 5 = 35 and 5 x (-1) = -5, so c j = (36 - 35) + (36 - 5)i = 1 + 31i, the
same as (15 - 14) + (21 + 10)i. The operand sums are 17 bits wide, so the
multipliers are 17 x 16. A K term C(r,0) J(0,c) + C(r,1) J(1,c) takes six
real products, which are added up in pairs inside the multiplier trees into
three product registers (34, 34 and 33 bits). The next cycle forms the term
from them, so no stage holds a multiplier and a wide sum.

The phase register has one bit per cycle after ``pix_valid``. The pixel is
loaded into the Jones register in the ``pix_valid`` cycle and goes to the
multipliers at once.

.. list-table::
   :header-rows: 1

   * - Phase
     - Multipliers (6 of 6)
     - Term register after the cycle
     - Narrowers (2, I and Q)
   * - 0
     - K01
     -
     -
   * - 1
     - K10
     - K01
     -
   * - 2
     - K11
     - K01 + K10
     -
   * - 3
     - K00
     - K11
     - Soff, shift 15 + g
   * - 4
     -
     - K00
     - S11, shift 14 + g
   * - 5
     -
     -
     - S00, shift 14 + g, then ``sym_word`` and ``sym_valid``

The row and column of each slot are always taken from the low halves of the
matrix and Jones registers. The Jones register is loaded with its halves
swapped, so that column 1 comes first, and swaps its halves on every cycle
that it does not load. The matrix swaps after phases 0 and 2 and is back in
order for the next pixel. No operand multiplexer sits in front of the
multipliers, and the Jones register needs no hold multiplexer.

The product, term and part registers load on every gated cycle, because each
value is read in the next cycles only. The narrowed parts shift along three
20-bit registers, so ``sym_word`` is whole only in the ``sym_valid`` cycle,
which is the only cycle in which averaging reads it. The output flags are
taken in phase 3 from the flags that load with the Jones register, and they
hold until after ``sym_valid``.

Each narrower takes the 35-bit term, drops the 13 bits that every shift
removes into a sticky bit, shifts by g (and one more bit for the off-diagonal
sum) and rounds to nearest even. Saturation is decided from the quotient
before rounding, in parallel with a 10-bit increment. Pad pixels carry J = 0
and give S = 0 through the same path.

Calibration port
----------------

The register file holds ``cal_request`` with its fields until it sees
``cal_acknowledge``. The core side issues the access when the request is high,
the acknowledge is low and no access of the port is in flight, unless
``line_load`` is high in the same cycle. The line read then goes first and the
port's access waits one cycle, so the line uses the old matrix.

.. list-table::
   :header-rows: 1

   * - Cycle after issue
     - Write
     - Read of row ``cal_row``
   * - 1
     - enable, write, address and both rows in their registers
     - enable and address in their registers
   * - 2
     - both memories written at ``cal_address``
     - memories read
   * - 3
     -
     - read data in the wrapper registers
   * - 4
     - acknowledge
     - word in the row 0 data register, acknowledge

The acknowledge rises only if the request is still high, and it falls in the
cycle after the request is seen low. While ``rst_n`` is low it is 0. The row 0
write data register doubles as the ``cal_read_data`` hold register, which is
stable while the acknowledge is high. The memory enable and write registers
take the reset through their data input, and the address and data registers
have no reset.

Clock gating
------------

The unit gate ``u_clock_gate`` drives ``gated_clk`` while ``pix_valid`` or
any phase bit is high. Below it and beside it are three group gates and the
read gates of the two memory wrappers. Each gate opens only in the cycles in
which its registers load, so they need no hold multiplexer. Every gate takes
``scan_en`` as its test enable.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
     - Registers
     - Flip-flops
   * - ``u_pixel_gate``
     - ``gated_clk``
     - ``pix_valid``
     - pixel flags and depth
     - 11
   * - ``u_phase3_gate``
     - ``gated_clk``
     - ``phase[3]``
     - ``sym_first``, ``sym_pad``, ``sym_depth``
     - 11
   * - ``u_matrix_gate``
     - ``clk``
     - ``line_step[2]``, ``phase[0]`` or ``phase[2]``
     - matrix register
     - 128
   * - ``u_read_gate`` in ``u_cal_row0`` and ``u_cal_row1``
     - ``clk``
     - a read one cycle earlier
     - wrapper read register
     - 64 each

The matrix gate hangs from ``clk`` rather than ``gated_clk``, because the
line read returns while no pixel is in the unit and the unit gate is shut.

The phase register and ``sym_valid`` stay on ``clk``. The Jones, product,
term and part registers load at every edge of ``gated_clk`` and need no gate
of their own, and the 4-bit gain shift keeps its enable. The whole
calibration port also stays on ``clk``, because it works while no pixel is in
flight. Its memory enable, write and address registers drive the macro pins,
and the row data registers capture ``cal_write_data`` from ``s_axil_aclk``
and return ``cal_read_data`` to it. They have no group gate either, because
an access starts at ``cal_issue``, which needs ``cal_request`` from
``s_axil_aclk``, and a gate's enable is formed on its own clock.

Size
----

A synthesis of the unit alone on the slow corner (1.08 V, 125 C), with the
technology LEF and every register kept, gives the figures below. The clock is
8.33 ns with 0.3 ns of setup uncertainty as margin, so an estimate that is
met leaves at least 0.3 ns against the bare clock. The three pairs of
multipliers take about 57,000 um2 of the 139,000 um2 of standard cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eight 16 x 16 multipliers, 10 cycles
     - Six 17 x 16 multipliers, 7 cycles
   * - Cells, the two macros included
     - 13,528
     - 11,439
   * - Flip-flops, the 130 of the two memory wrappers included
     - 1,016
     - 796
   * - Standard cell area (um2)
     - 167,470
     - 139,319
   * - Synthesis estimate of the layout, against 8.33 ns less 0.3 ns
     - met, 0.15 ns to spare
     - met, 0.09 ns to spare
   * - Timing report, ideal clocks, no uncertainty
     - +0.01 ns
     - -0.20 ns

The worst path by the estimate runs from the matrix register through an
operand sum and a pair of multipliers to a product register. The timing
report loads wires more heavily than the estimate and builds no buffers, and
it shows the term sum and the multiplier pairs up to 0.2 ns short, so these
are the paths to watch after placement. Both versions reach the same
shortest period in synthesis (6.5 ns with the same margin is missed by
0.22 ns in both), so the new stages do not lengthen the critical path, and
at 8.33 ns synthesis spends the time that they leave on smaller cells.

The unit test is ``tests/unit/comp_tb.sv`` with vectors from
``tests/unit/comp_vectors.py``. Its run commands are in ``tools/``.
