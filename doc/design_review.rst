Design review
=============

The plan was reviewed against the requirements before design work, and again
later, by reading only. Each finding was worked through with a concrete case.
The table gives the failing case, its severity, what the design does about it
and the test or run that covers it. Runs named ``+test=...`` are runs of the
top-level testbench (see *Verification plan*). Entries 25 to 30 are the
review of the release 1.2 plan, and entries 31 to 41 that of the 150 MHz
grade (section 150 MHz grade of the specification), read by a reviewer who
had no part in it before its RTL changes were merged. Entries 42 to 47 are the
review of the release 2.1 metal ECO plan (section Release 2.1 metal ECO of
the specification), read by a reviewer who had no part in it, before the
layout patch was signed off. Entries 48 to 56 are the review of the release
2.2 power plan (section Release 2.2 power plan of the specification), read by
a reviewer who had no part in it, with the first RTL changes of the plan on
their branches and before they were merged. Entries 57 to 65 are the review of the
compact derivative's plan (section Compact derivative of the specification),
read by a reviewer who had no part in it, with the requirements and the
trials of its floorplan, before the derivative's layout was signed off.
Entries 66 and 67 are the findings on the deep-range derivative's memories
and power goal that came with its requirements, and entries 68 to 76 the
review of its plan (section Deep-range derivative of the specification),
read by a reviewer who had no part in it, with the requirements, the RTL
and a trial layout, before the derivative's layout was signed off.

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
   * - 42
     - The phase register took "not in the execute cycle", so it was low for
       two ``clk`` cycles: the second of the execute cycle and the first one
       after it. At the ``clk`` edge in the middle of the next
       ``s_axil_aclk`` cycle the load was enabled from the falling write
       decode, a path that the two-cycle exception left untimed. It was safe
       only because the field already held ``write_data[24]``.
     - medium
     - The phase register now takes the complement of execute and itself,
       so it is low in the second ``clk`` cycle of the execute cycle alone
       and holds the load off at every edge between ``s_axil_aclk`` edges.
       One more inverter and NAND2 of ``spare_0_south``.
     - assertions ``axis_negate_on_axil_edge`` and
       ``axis_negate_held_between`` in every bench run; ``make
       equiv-eco-patch``
   * - 43
     - The plan gave budgets for the carry chain but no arrival, slew or
       capacitance, while the release's weak gates (``nor2_1`` to
       ``nor4_1``) drive the angle nets 400 to 600 um further.
     - medium
     - Measured on the ECO's sign-off parasitics: result register bit 11
       keeps +0.152 ns at the slow corner, and ``electrical`` passes every
       slew, capacitance and fanout limit. The run record gives the paths.
     - sign-off ``slack`` and ``electrical`` of ``psoct_engine_150_eco1``
   * - 44
     - Hold on the short paths between the clocks (execute state to the
       phase register, the field to read data bit 24) was not shown.
     - medium
     - Measured at the fast corner: 0.270 ns into the phase register and
       0.83 ns (slow) into read data bit 24, above the block's worst
       0.104 ns.
     - sign-off ``slack`` (hold, fast and slow)
   * - 45
     - Scan capture through the used spare flip-flops is not covered. The
       field's two-cycle path is violated by an at-speed capture that pulses
       ``clk`` and ``s_axil_aclk`` out of their functional ratio.
     - medium
     - Shift is unchanged and checked through every chain. At-speed
       capture patterns are not part of this block's sign-off, and the
       integration notes say that ``spare_1_south_flop`` must be masked in
       at-speed capture or the clocks pulsed in their functional ratio.
     - ``make check-scan`` on the ECO's database; open for the test program
   * - 46
     - The group table counted 49 gates where there are 43, called the
       flip-flops drive-2 cells (repair had made them ``sdfrbpq_1``), and
       said the angle nets lie on Metal1 to Metal3 while bit 0 has Metal5
       wire.
     - low
     - Corrected in the plan.
     - none beyond reading
   * - 47
     - A trial configuration compared the ECO's layout with release 2.0's
       synthesized netlist.
     - low
     - The ECO's configuration compares it with the release netlist carrying
       the layout patch, and ``rtl`` with the patched RTL.
     - sign-off ``equiv`` and ``rtl`` of ``psoct_engine_150_eco1``
   * - 48
     - The plan gated the output data and the AXI4-Lite channel registers on
       their load conditions, which come from ``m_axis_tready`` and the
       ``s_axil_*valid`` inputs. The port paths would end at the gate's
       latch, whose clock runs early, cutting the 3.116 ns ``m_axis_tready``
       budget to about 2 ns and putting the port register outside the 200 ps
       skew window.
     - high
     - These registers stay on their plain clocks, and the plan says why.
     - sign-off ``slack`` (port budgets) and ``clocks`` (port skew) at both
       corners
   * - 49
     - A gated register with a non-zero reset value gets no clock edge in a
       simulation where its reset is low from time zero, so it starts at X
       (four-state) or 0 (two-state): ``credits`` (32) or ``cfg_gain_shift``
       (6) behind a gate would stop every pixel or read ``CTRL`` as 0.
     - medium
     - Rule added: registers with a non-zero reset stay on a free clock. No
       gated register has one.
     - ``make unit`` in both simulators, ``make xcheck``, the locked bench
   * - 50
     - The clock gates' 2.5 to 3 mW counted registers that the Clock gating
       section keeps on plain branches and ran the ``s_axil_aclk`` flip-flops
       at 150 MHz.
     - medium
     - The plan lists the gated groups with their power at each clock's rate
       (about 1.3 mW) and says which registers stay plain and why.
     - sign-off ``power`` on the routed layout, ``make report-power``
   * - 51
     - The plan added up gains that draw on the same repair cells, and did
       not net the cost of the differential stage's 1,100 new cells against
       its gain, so its 7 to 11 mW did not hold.
     - medium
     - Each measure is judged on a routed layout on top of those kept before
       it, and the three further attempts are planned from the start.
     - the routed runs of run record 13
   * - 52
     - Gating the calibration row data ends an ``s_axil_aclk`` path at a
       latch, because its load condition holds ``cal_request`` and
       ``cal_write``, and gating the held line fields made the ``CTRL``
       ordering at a line start rest on hold of the copy across a gated
       branch.
     - low
     - The row data and calibration address stay on ``clk``. The held line
       fields join the existing start gate, whose enable is their load
       condition.
     - ``+test=config`` and ``+test=mirror`` (``CTRL`` written in the cycle of
       a line start) on the RTL and both netlists, sign-off ``slack`` (hold)
   * - 53
     - Registers that loaded at every edge of a unit's clock now load once a
       pixel, which breaks the plan's rule that an enable is the old load
       condition, and a register-by-register proof against the earlier RTL
       cannot show that the values are the same.
     - low
     - Rule restated: a gated register loads at every edge at which its
       source can have changed. The unit benches at ``PIXEL_CYCLES`` 4 and 6
       and the locked bench on the RTL and both netlists stand for the proof.
     - ``make unit``, sign-off ``bench`` and ``gatesim``
   * - 54
     - The recursion measure gave no loop invariant: ``rotation_*`` must be
       written by the ``stage_valid[10]`` edge and the identity must keep
       priority, with 2 cycles of margin at a cut at bin 513.
     - low
     - Rule added to the plan.
     - recursion unit bench (cut lines, back-to-back lines, gaps),
       ``+test=errors``
   * - 55
     - The SRAM energy by access was given as 15.7 mW, where 5 reads and 2
       writes a pixel give 14.6 mW.
     - low
     - Corrected.
     - none beyond reading
   * - 56
     - The recursion unit bench reported UNIT PASS with 0 pixels on an empty
       vector file.
     - low
     - The bench fails with "no vectors read" when it reads none.
     - ``make recur-unit``, and the bench on an empty vector file (UNIT FAIL)
   * - 57
     - ``make signoff`` built and judged release 2.2's layout only, while the
       plan left the derivative's port paths, drop, current density and
       power to sign-off, and its configuration and pin list were not in the
       repository.
     - high
     - ``make signoff`` builds and judges both layouts, each in its own
       build folder, and the derivative's configurations, power sources and
       pin list are committed with the plan.
     - ``make signoff`` on a clean checkout (SIGNOFF verdict of
       ``psoct_engine_150_compact``, own checks on ``build/compact``)
   * - 58
     - The plan expected a shorter clock tree over the shorter strip, but the
       trial's tree was longer (2.14 to 2.31 ns against 2.01 to 2.16 ns, 176
       against 157 ps of skew), and the SRAM leads were 1.28 to 1.79 ns
       against the plan's 1.2 ns aim. The plan's 2.21 ns was release 2.2's
       ``s_axil_aclk`` arrival.
     - medium
     - The plan gives the trial's tree and leads. The leads are kept, since
       the worst setup into an SRAM pin was +2.10 ns and the worst read hold
       +1.31 ns after the tree; the flow bounds the lead from below only.
     - sign-off ``slack`` and ``clocks``; the flow's lead lines for each
       SRAM
   * - 59
     - The plan described the units in data-flow order, but free placement
       put the recursion west of the differential stage and egress about
       1.9 mm from its output pins, with ``m_axis_tready`` into
       ``u_egress.used`` at +0.32 ns over 2.5 mm after the tree, and nothing
       before sign-off watches these port paths.
     - medium
     - The plan gives the measured places and port slacks. Egress in a region
       by its pins was taken to the routed block and lost 0.03 ns of setup
       and 1.2 mW, so the flow places freely. A region for the port side
       alone was not tried. The port paths are held to their budgets at
       sign-off and through the views.
     - sign-off ``slack`` (port budgets); ``make views-check LAYOUT=compact``
       (port slacks through the views)
   * - 60
     - The power expectation was argued from wire length alone, with 2.1 mW
       of margin to the goal, and a vectorless comparison of the trees
       pointed the other way.
     - medium
     - Measured on the routed free-placement trial with the workload:
       78.23 mW against 81.25 mW.
     - sign-off ``power`` and ``goals`` of ``psoct_engine_150_compact``
   * - 61
     - The derivative starts at 57.3% utilization where the requirements
       start a layout at 46%, and the plan did not say why.
     - medium
     - The plan states that the derivative's die goals fix the core at
       3.654 mm2, where 46% would need 4.55 mm2, and judges the room for
       repair by the density in the free area (46% placed). The floorplan
       check holds this layout to 55 to 60%.
     - ``make ci-floorplan LAYOUT=compact``
   * - 62
     - CI took the derivative through placement without its scan chains or
       a proof of its placed netlist, although its chains are stitched by
       location and differ from release 2.2's.
     - medium
     - ``ci-compact`` runs the scan shift through every chain, its broken
       chains, and the placed netlist's proof with its changed-gate case.
     - ``make ci-compact``
   * - 63
     - The band's track count used raw tracks and the history nets alone.
     - low
     - The plan uses the router's derated tracks (about 13% taken by the
       history nets) and the trial's route counts across the band.
     - the global route of the derivative (no overflow)
   * - 64
     - The plan argued hold from wire length, where hold follows skew, and
       gave some figures wrongly (free area east of the rows, egress's
       distance in release 2.2, the placed wire's source, the layers' use).
     - low
     - Hold is given from the trial's repair counts and the figures are
       corrected.
     - sign-off ``slack`` (hold at the fast corner)
   * - 65
     - The output stream moves 442.56 um west and the west pins 58.8 um down
       in the derivative, and the plan spoke only of the pins' order.
     - low
     - The integration notes give the derivative's outline and pin
       positions, and its own LEF and pin-order files come from its views.
     - ``make views LAYOUT=compact``; the derivative's pin check against
       its pin list
   * - 66
     - A read of ``u_hist1`` at the slow corner: the 1024x64 takes 7.27 to
       7.58 ns from ``A_CLK`` to ``A_DOUT``, 0.86 ns more than the 512x64
       (0.90 ns with the late derate), so an early clock would need a lead
       of about 2.1 ns, where the registers' mean arrival is 2.14 to
       2.31 ns and the SRAM's clock pin lies about 2.78 mm from the clock
       pin. Release 3.0's history leads were 1.30 to 1.42 ns.
     - medium
     - The plan gives the five 1024x64 macros a two-cycle read (history:
       read, idle, write, idle; demux buffer: no access between a read and
       its capture) and keeps the early clock on the calibration rows. The
       wrapper asserts the capture edge and the idle cycle, and the
       exception stands in ``constraints/deep_read.sdc`` with its reason.
     - sign-off ``slack`` on the read paths at both corners, the wrapper's
       assertions in every run of the derivative's bench, ``make sram-unit``
   * - 67
     - Sign-off's power takes each SRAM's enables at their own rates (13.73
       mW for release 2.2's SRAMs, where counting accesses gives 14.6 mW). At
       the workload's rates the typical Liberty gives 4.1 mW more for the
       five 1024x64 macros, where the first limits had added 5.25 mW.
     - low
     - ``power_mw`` at most 85.5 mW, with the derivation in the limits'
       comment and the plan.
     - sign-off ``power`` and ``goals``, with SRAM power beside the enable
       rates in the run record

   * - 68
     - The plan's power was an estimate (about 84.5 mW) with a 1 mW margin,
       where its own inputs were off: the derivative's workload enables each
       SRAM more often than the limits assumed (demux 0.3905, history up to
       0.2604), which gives 4.3 mW more for the SRAMs, and the trial's
       netlist has 2,005 more logic cells than release 2.2's.
     - medium
     - Sign-off's ``power`` measured on the first routed layout and tabled
       by part beside the estimate: 85.36 mW, 0.14 mW under the goal. The
       plan names the smaller strip as the step if a later change needs
       power back.
     - sign-off ``power`` and ``goals`` of ``psoct_engine_150_deep``; run
       record of release 4.0 (SRAM power beside the enable rates)
   * - 69
     - Without the early clock, hold at the 1024x64 inputs became the
       block's worst: +0.091 ns at the fast corner into ``u_hist3``'s
       ``A_ADDR[7]`` on the trial, under the flow's 0.1 ns margin, and the
       plan did not give it, nor the ``s_axil_aclk`` to ``clk`` skew behind
       387 hold cells on the calibration write data.
     - medium
     - The plan gives the SRAM input hold at both corners and the
       crossing's skew and hold cells, and names a small lead for the
       1024x64 macros as the option if hold ever fails; sign-off holds
       +0.095 ns on the layout as built.
     - sign-off ``slack`` (hold, fast and slow)
   * - 70
     - In the cut-line runs ``line_load`` comes one cycle after the last
       pad's ``pix_valid``, so the matrix loads at the edge at which the
       last slot's product takes the old matrix, and the plan and
       specification still gave ``PIXEL_CYCLES`` - 2 as the rule.
     - low
     - Correct as built. The specification gives the derivative's rule
       (five cycles before depth 0, ``PIXEL_CYCLES`` - 3 after the last
       pixel) and says that it leaves no cycle to spare.
     - ``+test=errors``, ``+test=mirror``, ``+test=threshold`` of the
       derivative's bench, compensation's assertions
   * - 71
     - The derivative's bench fails its own lower bound on the line period
       at ``PIXEL_CYCLES`` 5 and 6 (6,143.6 against 6,144), as the locked
       bench does at 5 on release 2.2, and neither is run there.
     - low
     - Listed as a known limit of the benches: sign-off runs them at 4,
       the only interval that meets the line budget of either product; the
       bound comes from the locked bench and is kept.
     - none; the unit benches run at 4 and 6
   * - 72
     - The wrapper's capture assertion compared ``read_data`` with its own
       gate's enable, so a wrapper that captured at the first edge would
       still pass it.
     - low
     - The property is written against the access two edges earlier, and
       the failing case is a wrapper that really captures at the first
       edge.
     - ``make sram-unit``
   * - 73
     - Figures of the plan did not match the files: die area, the area left
       by the SRAMs, the calibration leads and the history SRAMs' offset
       from the mean arrival.
     - low
     - Corrected from ``flow/floorplan_deep.mk`` and the routed trial's
       reports.
     - none beyond reading
   * - 74
     - The plan put egress with the recursion east of the pairs and called
       the strip's density lower, where the trial has egress at x 1.7 mm in
       the band and local columns at 65 to 66%.
     - low
     - The plan gives the trial's unit places and local density; the
       current-density check runs on the derivative.
     - the derivative's current-density check in ``make signoff``
   * - 75
     - The interface said a line start is at least 1,024 cycles after the
       previous line's depth-0 pixel, where a line cut at bin 1,025 starts
       the next one right after its depth 0.
     - low
     - The interface gives the rule that the RTL relies on: two depth-0
       pixels are at least 1,024 cycles apart.
     - ``+test=errors`` of the derivative's bench
   * - 76
     - The RTL random-start runs could not run on the derivative: they took
       the locked bench, the ``psoct_engine`` top and no ``PSOCT_DEEP``.
     - low
     - With ``LAYOUT=deep`` they take the derivative's bench copy, top,
       define and SRAM model.
     - ``make tb-random-ci LAYOUT=deep``

Clock gating for release 1.1
----------------------------

The clock-gating plan (*psoct_engine specification*, section Clock gating)
was reviewed the same way before its RTL was merged, against the
requirements and the plan alone. R1 to R3 and R5 read the plan's first text,
which named the unit gates' enable only as "while they hold no pixel" and did
not say which registers stay on the plain clock. The design already had those
answers from release 1.0, and the plan now states them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - A unit gate whose enable is formed from registers behind the same
       gate can never open, so the first pixel after reset or after a line
       gap is lost.
     - high
     - Each unit gate's enable is the input valid from the unit ahead or the
       unit's own phase and stage-valid bits, all on the plain clock, as in
       release 1.0. The plan now says so.
     - every bench run (``+test=workload`` has 440-cycle line gaps);
       ``+test=reset_sweep``
   * - 18
     - The line's calibration matrix is read at a line start, about 500
       cycles after the previous pixel left compensation. Behind a closed
       unit gate the matrix register would miss that load, and each line
       would use the previous line's matrix.
     - high
     - The matrix register hangs from a group gate of its own on the plain
       clock (``u_matrix_gate``, enabled by ``line_step[2]`` and the slots that
       rotate it). The line sequence stays on the plain clock.
     - ``+test=config`` (lines at other angles and matrices), equivalence
       with release 1.0
   * - 19
     - Calibration writes happen while no pixel is in flight. If the
       calibration port sat behind the unit gate, the commit would never
       reach the SRAM and the write response would never come.
     - high
     - The calibration port, its handshake and the SRAM enable, address and
       data registers stay on the plain clock. The plan lists them.
     - ``+test=config``, ``+test=reset_sweep``, regs and comp unit benches
   * - 20
     - A proof against release 1.0 with gates read as enables would not
       cover new unit gates around registers that took every edge.
     - high
     - No unit gate is new. The four unit gates are in release 1.0, and
       only group gates were added, each with the old load condition as its
       enable. The plan says which gates the proof reads as enables.
     - ``make equiv-release`` (register by register, EQUIVALENT),
       ``make equiv-release-case``
   * - 21
     - An SRAM enable register behind a unit gate would keep its last value
       through a core reset and write the history memory on every edge.
     - medium
     - SRAM enable registers stay on the plain clock and take the reset
       through their data input, as in release 1.0.
     - ``make xcheck``; ``+test=reset_sweep``
   * - 22
     - The plan gave no power budget, and its smallest-group arithmetic was
       off by one flip-flop's worth.
     - medium
     - The plan now derives the budget from release 1.0's power report and
       the number of gated flip-flops, and restates the arithmetic.
     - sign-off ``power`` goal; ``make report-power`` (open share of each
       gate)
   * - 23
     - The enable timing text put the larger clock lead on the group gates.
       The unit gate's pin leads by both levels.
     - low
     - Restated per level.
     - clock tree report (worst enable setup at the slow corner)
   * - 24
     - The ingress line register and the calibration read-data registers
       appeared both as gated groups and as crossing registers.
     - low
     - The plan names the crossing registers (``held_gain_shift``,
       ``row0_data``) and their clocks. The held bin keeps ``cfg_enable`` as
       an enable inside its gate.
     - sign-off ``crossings`` and timing
   * - 25
     - Release 1.2 ECO plan. The patches held only the RTL, so the ECO copy
       ran the release 1.1 bench and model. On the patched RTL the ``regs``
       run fails (``CTRL`` all ones reads 0x00ff0f01), and a wrong compare
       (U <= threshold) passed every other run, so neither the bench nor the
       mutants could tell a wrong mask from the right one.
     - high
     - The model and bench patches carry the field. The bench's only changed
       expectations are ``CTRL`` bits 23:16, and a ``threshold`` run checks
       the threshold case bit-exactly with thresholds 0, 1 and 255, pixels
       at and one below the threshold, a write at a line start, a cut at bin
       513, a reset of either domain alone and a full FIFO.
     - ECO bench (``+test=threshold``), coverage and mutants of
       ``psoct_engine_eco1``
   * - 26
     - The ECO's sign-off configuration had no ``[frozen]`` table and no
       targets, so the frozen check had nothing to judge. A sweep of the
       release 1.1 netlist gives 58 cells that the patch leaves unread.
     - medium
     - ``[frozen]`` starts from release 1.1's routed DEF and keeps pins, pin
       order, outline, placement and clock tree, with the fill, removed and
       resized cells and the tree's new sinks as exceptions. Goals bound the
       cells added, removed and moved and the nets rerouted.
     - sign-off ``frozen`` and ``goals`` of ``psoct_engine_eco1``
   * - 27
     - The plan claimed that the ECO with the field at 0 equals release 1.1,
       but no target made that proof.
     - medium
     - ``make equiv-eco-tie`` ties the field's register to 0 in a copy and
       proves it equal to release 1.1. Its case holds the field at 1 and must
       be found different.
     - ``make equiv-eco-tie``, ``make equiv-eco-tie-case`` (both in ``make
       signoff``)
   * - 28
     - The egress copy of the threshold and its select served no function.
       At every depth-0 issue no real pixel of the line before was in flight
       (at least 439 cycles to spare), so comparing always with the issue
       register, or always with the egress copy, passed every case. The
       plan's reason for the copy was wrong.
     - medium
     - The egress copy and the select are removed (8 flip-flops fewer).
       Egress compares with the issue register, and the specification gives
       the 512-cycle argument.
     - ``+test=threshold`` (thresholds that change every line, a cut at bin
       513); the review's side-by-side runs of release 1.1 and the patched
       RTL
   * - 29
     - The placement rule conflicted for the issue register's copy. Its
       clock leaves under ``u_line_load_gate`` lie at x = 312 to 718 um and
       its loads in egress near x = 1,955 um, so flip-flops placed beside
       their loads would hang 1.3 mm from the clock leaf.
     - medium
     - Each new flip-flop is placed beside the clock leaf that it joins, and
       its data nets cross to egress like ``line_angle``, buffered where the
       repair asks.
     - sign-off ``clocks``, ``electrical`` and ``slack`` of
       ``psoct_engine_eco1``
   * - 30
     - The copy rule would have copied the reset bypass multiplexer that the
       read-data cone passes through. The plan did not say what a register
       reset at a line start does, named one chain for flip-flops of two
       places, and gave no timing budget for the new paths.
     - low
     - The copy stops at kit cells that the RTL places by name. The outcome of
       the reset at a line start (the line keeps the old value), the chains
       and the slack of the nearest existing paths (at least 4.6 ns) are
       stated.
     - sign-off ``equiv`` and ``structure`` of ``psoct_engine_eco1``; scan
       shift on the ECO database
   * - 31
     - The 150 MHz plan estimated 80 mW without a derivation. Scaling release
       1.2 gives 77.5 mW, and the larger mapping, the registered selects, the
       spares and more repair buffers all add to it, which points above
       81.25 mW.
     - high
     - Power was measured on the trial layout before the RTL changes: 81.99
       mW, with 10,417 setup rebuffers (7.6 mW). The plan lists what adds
       and what saves power, and the goal is judged in every sign-off run.
     - sign-off ``power`` of the trial layout and ``goals`` (``power_mw``)
       of ``psoct_engine_150``
   * - 32
     - The early SRAM clock could tap a tree net that already drives eight
       loads, so the net breaks the kit's fanout limit of 8.
     - medium
     - Only a net with fewer than eight loads is tapped.
     - sign-off ``electrical`` (fanout on clock nets)
   * - 33
     - The early SRAM clock measured its lead against the registers' mean
       taken once before any tap, on nominal delays, and took the highest
       net without a word when no net gave the lead.
     - medium
     - The mean is taken again for each SRAM, a lead under 0.9 ns stops the
       flow, and the plan names the sign-off run's setup on the read paths,
       with OCV and without the shared-path credit, as the figure that
       counts.
     - sign-off ``slack`` and ``clocks`` of ``psoct_engine_150``; the flow's
       FLW-951 lines
   * - 34
     - The plan said that the register file cannot see the line counter
       move one edge later. It can: a ``LINES`` read samples at one
       ``s_axil_aclk`` edge, and with the last beat taken at edge T a read
       at T + 1 returned N + 1 in release 1.2 and returns N now.
     - medium
     - The plan states the new timing, and *psoct_engine interface* gives
       the rule under Where requests meet (a line counts at the second edge
       after its last beat).
     - egress unit bench, which checks the count at every edge (it fails on
       the release 1.2 counter)
   * - 35
     - The spare flip-flops were plain flip-flops created after the chains
       were stitched, so the rule that every flip-flop is a scan flip-flop on
       a chain broke, and the floorplan check failed on 32 flip-flops.
     - medium
     - The spares are scan flip-flops, created before stitching, and join
       the chains.
     - ``make check-floorplan`` (scan targets) and the scan shift check on
       the routed database
   * - 36
     - The plan gave no reason for some 500 cells that serve no function,
       did not say how the proofs treat them, and put the rows at other
       heights than the script.
     - medium
     - The plan gives the reason (a production base for metal-only changes),
       the rows as placed (35% and 65%), the tie cells, and how each proof
       treats the spares.
     - CI ``ci-equiv`` on the placed netlist (EQUIVALENT, the spares taken
       out of its copy); sign-off ``equiv`` with the spares in
   * - 37
     - The plan allowed moving work between slots or adding a stage without
       the rules that such a change must keep, gave no fix for the
       recursion's rotation loop, and pointed at a section that did not
       exist.
     - medium
     - The plan lists the rules (``line_load`` timing, the recursion loop in
       one pixel interval, 32 pixels in flight), the runs that must pass on
       any such change, and leaves the rotation loop to the registered
       selects and the flow's repair. The measured results are in the run
       record.
     - ``+test=workload``, ``+test=errors`` (cut lines), ``+test=config``,
       ``+test=stalls``; unit benches at ``PIXEL_CYCLES`` 4 and 6
   * - 38
     - The plan gave 0.85 ns as the SRAM's largest input hold, where
       ``A_DIN`` asks for 1.05 ns (slow), and argued against a two-cycle
       read with the demux buffer, whose writes come in a state with no
       reads.
     - low
     - Both corrected: the history write right after its read, and a
       calibration commit after a line's read, are the reasons.
     - sign-off ``slack`` (hold at the SRAM inputs, fast and slow)
   * - 39
     - The plan quoted 300 ps for the port registers' arrival, where the
       sign-off rule with macros is 3% of the period (200 ps) or 500 ps at
       every corner, and gave no budget for the ``m_axis_tready`` paths.
     - low
     - The rule is stated as written, and the ``m_axis_tready`` paths have
       3.116 ns after the mean arrival.
     - sign-off ``clocks`` (port skew) at every corner
   * - 40
     - The interface and the specification still gave 120 MHz and 60 MHz,
       and the plan called the registers unchanged while it adds
       ``line_taken``, five reset release registers and the selects.
     - low
     - Both documents give the clocks of each release, and the plan names
       the new registers.
     - none beyond reading
   * - 41
     - The plan did not say that the averaging network's report is redone
       at 6.666 ns.
     - low
     - ``make signoff`` writes it from the routed 150 MHz database.
     - ``make report-avg-paths`` in ``make signoff``
