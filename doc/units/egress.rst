Egress (u_egress)
=================

``psoct_egress`` packs each result from the depth recursion into an output
beat, keeps it in a FIFO and sends it on the output stream. The FIFO holds
``EGRESS_DEPTH`` (32) beats, which is exactly the number of credits that
ingress hands out, so no result ever finds it full and none is dropped.

FIFO
----

The 32 entries are 31 slots of flip-flops in a ring, written at
``res_valid``, and the output register, which is the 32nd entry. Whenever the
output register is empty or its beat is taken, the oldest slot moves into it.
A beat leaves the ring only through the output register, so the ring holds at
most 31 beats while the output is full. The slot pointers wrap at 31, and the
head select is written out as an AND-OR over the slots, so that no pointer
value reads outside the ring.

A slot holds 34 bits instead of the 43 of a beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value at ``res_valid``
   * - 31:0
     - ``tdata``
     - {U, AXIS, RET}, or zero for a pad
   * - 32
     - first
     - ``res_first``
   * - 33
     - ``tlast``
     - ``res_depth`` = 511

The catheter angle is taken from ``line_angle`` into one register at
``res_first``, and ``m_axis_tuser`` = {angle, 1} is formed when a first beat
moves into the output register. One register is enough because depth-0
pixels are at least 512 pixels apart and the FIFO holds 32, so the ring never
holds two first beats. This saves 279 flip-flops against storing the user
bits in every slot.

Output stream and credits
-------------------------

``m_axis_tvalid`` and the data, user and last bits are registers, and the
data does not change while a beat waits for ``m_axis_tready``.
``credit_return`` is registered too: it strobes in the cycle after a beat is
taken, and ingress counts it one edge later. ``count_lines`` counts taken
beats with ``m_axis_tlast`` and saturates at 65,535.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``res_valid``
     - ``m_axis_tvalid`` (output free)
     - 2
   * - beat taken
     - ``credit_return``
     - 1

``m_axis_tvalid`` resets on ``port_rst_n``, one cycle before ``rst_n`` clears
the pointers, the count and the output registers.

Clock gating
------------

Egress has no unit gate, and its group gates hang from ``clk``. Each of the
31 slots has a gate of its own (``g_entry[k].u_entry_gate``), enabled when
``res_valid`` writes that slot, so a slot takes one clock edge in 31 results.
``u_first_angle_gate`` opens at ``res_valid`` with ``res_first`` and loads
the angle register. Together they clock 1,063 flip-flops (34 per slot and
9 for the angle).

``u_count_lines_gate`` opens when ``line_taken`` is set and the count is
below 0xFFFF, and clocks ``count_lines``, which the register file reads on
``s_axil_aclk``. The output register stays on ``clk`` with its enable,
because it loads on ``m_axis_tready``, and a port-fed enable would leave the
least time at a gate's latch. The pointers, the fill count and
``credit_return`` stay on ``clk`` as well.

Size
----

Synthesis of the unit alone at the slow corner, with registers kept one for
one, gives 4,226 cells without buffers and ties and 1,139 flip-flops (1,054
in the ring). In that run, before the group gates, most cells were the hold
multiplexers of the slots, two per bit, and the head select. The entry gates
have since replaced the slot multiplexers. The worst path, from
``m_axis_tready`` with its 3.3 ns input delay to the line count, meets
8.33 ns with about 1.25 ns to spare by the synthesis estimate.

Unit test
---------

``tests/unit/egress_tb.sv`` stands in for the pipeline with a source that
issues pixels against credits, at most one every ``PIXEL_CYCLES`` cycles, and
delivers them after a fixed latency of 3 to 100 cycles. It moves
``line_angle`` at each depth-0 issue as the issue register does. It checks
every beat against the expected tdata, tuser and tlast, that a waiting beat
does not change, that credits come back one per taken beat and that
``count_lines`` follows the taken lines. The runs cover a free output, random
back-pressure, long stops that fill all 32 entries, pads, and a reset with a
beat waiting. The run commands are in ``tools/``.
