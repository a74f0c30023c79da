Compensation
============

``psoct_comp`` (instance ``u_comp``) multiplies each Jones matrix J(z) by the
calibration matrix C of its line, makes the result transpose-symmetric and
narrows it to the 60-bit word S(z), with the arithmetic of the specification's
section Compensation. It owns the calibration memories ``u_cal_row0`` and
``u_cal_row1`` and serves them to the register file. Every pixel leaves exactly
10 cycles after ``pix_valid``, at any ``PIXEL_CYCLES`` from 4 to 6, and the unit
needs at least 4 cycles between pixels (an assertion checks the interval
against ``PIXEL_CYCLES``).

Line state
----------

At ``line_load`` both memories are read at ``line_angle``. The two rows reach
the pending matrix register three cycles later. A pixel waits four cycles in
the input register, and when the pixel flagged ``pix_first`` moves on to the
multipliers, the pending matrix is copied into the active one. So
``line_load`` may come in the same cycle as the depth-0 pixel or any time
before it, but never after it. The gain shift is taken from
``line_gain_shift`` two cycles later, when depth 0 reaches the narrowers,
because the last pixel of the previous line is still being narrowed when
depth 0 starts its products.

Schedule
--------

The phase register has one bit per cycle after ``pix_valid``. Phases 0 to 3
hold the pixel in the input register. The eight 16x16 multipliers form one
complex term of K = C J per slot, as C(r,0) J(0,c) + C(r,1) J(1,c), which is
eight real products and a four-operand sum for each part.

.. list-table::
   :header-rows: 1

   * - Phase
     - Multipliers (8 of 8)
     - Term register after the slot
     - Narrowers (2, I and Q)
   * - 3
     - operands loaded, matrix copied on depth 0
     -
     -
   * - 4
     - K01
     - K01
     -
   * - 5
     - K10, plus the term register
     - K01 + K10
     -
   * - 6
     - K00
     - K00
     - Soff, shift 15 + g
   * - 7
     - K11
     - K11
     - S00, shift 14 + g
   * - 8
     -
     -
     - S11, then ``sym_word`` and ``sym_valid``

The row and column of each slot are always taken from the low halves of the
active matrix and operand registers. These registers swap their halves
between slots, so no operand multiplexer sits in front of the multipliers.
The matrix swaps four times per pixel and is back in order for the next one.
The term register and the two partial S registers load on every gated cycle,
because each value is read within the next cycles and an enable would cost a
multiplexer per bit. ``sym_word`` and the flags hold from ``sym_valid`` until
the next pixel's ``sym_valid``.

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

One ``clock_gate`` turns on the datapath registers while ``pix_valid`` or any
phase bit is high, with ``scan_en`` as its test enable. The phase register,
``sym_valid``, the pending matrix and the whole calibration port stay on
``clk``, because line reads and register accesses come while no pixel is in
the unit.

Size
----

A synthesis of the unit alone at 8.33 ns on the slow corner (1.08 V, 125 C)
gives the figures below. The eight multipliers with their sums take about
9,000 of the cells, so the plan's 7,500 cells for the unit cannot be met with
eight 16x16 multipliers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, macros included
     - 13,500
   * - Flip-flops, the 130 of the two memory wrappers included
     - 1,016
   * - Worst path, ideal clocks, no uncertainty
     - -0.08 ns, operand register through a multiplier and its sum to the
       term register

The unit test is ``tests/unit/comp_tb.sv`` with vectors from
``tests/unit/comp_vectors.py``. Its run commands are in ``tools/``.
