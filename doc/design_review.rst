Design review
=============

The plan was reviewed against the requirements before design work, and again
later, by reading only. Each finding was worked through with a concrete case.
The table gives the failing case, its severity, what the design does about it
and the test or run that covers it. Runs named ``+test=...`` are runs of the
top-level testbench (see *Verification plan*).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A local matrix spans four depths, but the recursion took a full local
       rotation at every depth, so each bin's rotation entered four times. A
       top layer of 0.45 degrees per bin read 180 degrees after 100 bins
       instead of 45.
     - high
     - Each depth step enters the overlying rotation once, with a quarter of
       the span's one-way retardation (see entry 11 for the factor).
     - model test of a two-layer phantom; ``+test=layers``
   * - 2
     - Per-line state (calibration, configuration, history pointer) was
       loaded while the previous line's last pixels were still in the
       pipeline, so a late register write reached them.
     - high
     - Ingress tags depth 0. Each unit loads the line's state when the tagged
       pixel reaches it, from the issue register that ingress fills at the
       tag.
     - ``+test=config``
   * - 3
     - An asynchronous reset assertion cleared the skid buffer before
       ``s_axis_tready`` fell, so a beat that the source saw accepted was
       lost, and an SRAM write in flight could land at a wrong address.
     - high
     - Each raw reset reaches only its synchronizer. Reset is asserted and
       released on clock edges. The port handshakes close one cycle before
       the rest of the domain is reset.
     - ``+test=reset_core``, ``+test=reset_axil``, ``+test=reset_both``,
       ``+test=reset_sweep``
   * - 4
     - Calibration rewritten with four 32-bit writes over about 200 ns: a
       line whose calibration read fell between the writes used a matrix
       that was never loaded, and the history carried it four more lines.
     - medium
     - A 128-bit staging register collects the four halves. The last one
       commits both rows in one core cycle.
     - ``+test=config``
   * - 5
     - A line start in mid-line left the output line open and the history
       memory marked valid with a mix of two lines.
     - medium
     - An early line start ends the line. Egress completes it with zero
       pixels to depth 511 and the history memory stays invalid. The event
       is counted.
     - ``+test=errors``
   * - 6
     - Six squarers and eight multipliers cannot supply the 36 squares and
       about 39 products per pixel at four cycles a pixel.
     - medium
     - Eight 10 x 10 and two 15 x 15 squarers in the averaging network and
       twelve multipliers in the differential stage. The schedule is in the
       specification.
     - ``+test=workload`` (``FIGURE pixel_cycles``)
   * - 7
     - The cell estimate was below what the arithmetic needs, since the kit
       has no full or half adder and each compressor costs about three cells.
     - high
     - The size table was corrected and is replaced by the synthesized count.
     - trial synthesis run record
   * - 8
     - A pixel interval of 5 would break throughput goals fixed at 4.
     - high
     - The design works at 4, 5 and 6, and the bench reads the interval from
       the ``PIXEL_CYCLES`` register so that its expected figures follow it.
     - trial synthesis run record, ``+test=workload``
   * - 9
     - The ``clk`` tree spans the strip while a plain ``s_axil_aclk`` tree
       is short, so every crossing at the register file would need about
       1.1 ns of hold repair at the fast corner.
     - medium
     - The ``s_axil_aclk`` tree is built to the ``clk`` tree's insertion
       delay at the register file. Crossings are kept to the register file's
       boundary.
     - clock-tree run record
   * - 10
     - A path across the strip loses about 1.1 ns to wire and to derate on
       its unshared clock latency, which placement with ideal clocks hides.
     - low
     - Paths across the strip are budgeted at about 5.9 ns, and single-cycle
       paths longer than about 1.5 mm are broken by a register.
     - placed and post-tree timing run records
   * - 11
     - Upper layer axis 0 degrees with 120 degrees one-way retardation, lower
       layer axis 45 degrees. The local matrix gives round-trip retardation,
       and a quarter of it per depth accumulates twice the one-way rotation,
       so the lower axis read -45 degrees.
     - high
     - The step rotation is one eighth of the span's round-trip retardation
       (theta / 4, with theta half the round trip), a quarter of the span's
       one-way value.
     - model test with physical Jones matrices; ``+test=layers``
   * - 12
     - The synchronizer's first flop, which can go metastable, drove the
       port handshakes and the second stage at once, which could resolve it
       differently, so a port could show ready while the core was in reset.
     - high
     - A third stage. Only the second stage reads the first. The second
       closes the handshakes and the third resets the rest. The extra cycle
       is in the minimum reset length.
     - ``rtl/reset_sync.sv`` by inspection; reset runs
   * - 13
     - The scan converter holds ``m_axis_tready`` low for 100 cycles while
       about ten pixels are in flight and egress holds two.
     - high
     - Ingress issues a pixel only against a credit for a 32-entry output
       FIFO, so no unit ever stalls.
     - ``+test=stalls``
   * - 14
     - A core reset asserted while a calibration access is pending changes
       SRAM address and enable pins inside the setup window, which recovery
       and removal checks do not cover.
     - medium
     - Registers that drive SRAM enables are reset through their data input,
       and SRAM address and data registers have no reset, so setup and hold
       checks cover every SRAM pin.
     - sign-off timing; ``+test=reset_sweep``
   * - 15
     - After a disable and enable, the first four lines were averaged with
       lines taken long before, at other angles.
     - medium
     - The first enabled line after dropped lines carries a restart flag,
       which clears the history valid bits when its depth 0 reaches the
       averaging network.
     - ``+test=errors``
   * - 16
     - A line start just after bin 512 overwrote the pending state before the
       cut line's depth 0 had loaded it.
     - medium
     - Line state moves from the line register to the issue register at the
       depth-0 issue. Two such issues are at least 512 cycles apart, longer
       than any unit holds a pixel.
     - ``+test=errors`` (a line cut at bin 513)
