Release 2.0: the 150 MHz grade
==============================

Release 2.0 is the block at 150 MHz (``clk`` 6.666 ns, ``s_axil_aclk``
13.332 ns), a 50 kHz A-line rate, with the function of release 1.2 in the
same outline and pins. Release 1.2's patches were first folded into the
sources (7e5dcc1), so ``CTRL.UNIFORMITY_MIN`` is now plain RTL and the bench
equals the locked release 1.2 bench. The plan is section 150 MHz grade of
*psoct_engine specification*, reviewed before its RTL changes were merged
(entries 31 to 41 of *Design review*).

Release 2.0 is commit 67ae26c. The figures below come from ``make signoff``
on a clean checkout of cc5a554 with an empty build folder (run R1), unless
another run is named. The commits between cc5a554 and 67ae26c change
documents, the sign-off record, a picture target, comments of the ECO stage
and the CI proof's preparation, not the design, the constraints or the
flow's results, and ``make signoff`` on a clean checkout of 67ae26c (run R2)
built the same layout with the same figures. Later commits change only
documents and records.

Trial
-----

The folded RTL synthesized at 6.666 ns to 69,340 cells and 6,472
flip-flops, and placed on the release outline (slow corner, ideal clocks)
with 781 failing endpoints, worst -0.684 ns::

   u_recur                       183   -0.684   47 cells, decode of stage_valid[7] then the loop
   u_avg, u_hist3 read           258   -0.683   A_DOUT -> read_data, the SRAM's access time
   u_ingress, u_demux_buf read    64   -0.682
   u_comp, u_cal_row0/1 read     171   -0.681
   u_core_reset -> u_diff         17   -0.642   4,030 um, 33 cells to RESET_B
   u_diff                         78   -0.504   stage[2] -> sum_t0
   m_axis_tready -> u_egress       8   -0.369   4,322 um to count_lines

The compensation products (-0.39 ns) and the averaging network's squares
(-0.25 ns) failed too, inside their units.

Fixes by class
--------------

========================  ===============================================  ===================================
Class                     Fix                                              Result on the routed block (R1)
========================  ===============================================  ===================================
SRAM reads                each SRAM clocked from a higher tree level        lead 1.22 to 1.42 ns; no read path
                          through its own buffer (``flow/sram_clock.tcl``)  among the failing
Core reset recovery       third synchronizer stage once per unit            worst recovery +1.36 ns
``m_axis_tready``         line counter from a registered last-beat event    port paths met
Recursion loop            clock tree without a fixed buffer distance        setup +0.038 ns
Arithmetic selects        registered one-hot selects (built, measured,      taken out again, see below
                          taken out)
========================  ===============================================  ===================================

The registered selects moved the placed slack as planned (averaging network
-0.25 to +0.29 ns, recursion -0.68 to -0.62 ns), but on the routed block the
flow's repair had closed those paths already, all but the recursion's loop,
and the selects cost 694 flip-flops and 7.6 mW:

=======================================================  ===========  ==========  ===========
Routed layout (sign-off timing and power only)           Setup (ns)   Power (mW)  Flip-flops
=======================================================  ===========  ==========  ===========
trial RTL, early SRAM clocks                             -0.012       81.99       6,472
with reset copies, line counter, spares                  -0.117       83.15       6,510
with registered selects in all four arithmetic units     -0.092       90.8        7,204
the same, ``-spend_slack 1`` and ``-area_per_power 1``   -0.224       88.5        7,204
reset copies, line counter, spares, ``-area_per_power``  -0.098       83.27       6,510
the same, clock tree without the 200 um distance (R1)    +0.038       81.01       6,510
=======================================================  ===========  ==========  ===========

The last miss was the clock tree's. With a buffer every 200 um, the trunk ran
through 35 levels along the strip (3.1 ns of insertion delay at the slow
corner), and the 5% OCV on the branches that a path's two registers do not
share cost about as much as the miss. The tree builder's own levels give 2.3
ns, and its power fell from 10.9 to 9.2 mW, which also brought the block under
the power goal.

The timing ECO stage then ran on the routed database with sign-off's
parasitics. Setup was met before it, and it padded the 7 hold ends that
sign-off's extraction showed too narrow with 11 buffers. On the layout that
missed by 0.098 ns its setup repair took back every step (``RSZ-9933``), with
the stock and a raised price of period against area, so the stage is not
relied on for setup.

Before and after
----------------

===============================  ===============  ===============
Figure                           Release 1.2      Release 2.0
===============================  ===============  ===============
Clock (ns)                       8.333            6.666
Setup, func, slow (ns)           +0.353           +0.038
Hold, func, fast (ns)            +0.090           +0.104
Hold, func, slow (ns)            +0.255           +0.312
Shift setup, slow (ns)           +13.53           +14.90
Power, workload (mW)             61.99            81.01
  flip-flops                     19.45            24.54
  other logic                    18.57            20.83
  SRAMs                          10.98            13.73
  clock tree                     8.55             9.23
  hold and repair buffers        4.17             12.36
  clock gates                    0.27             0.34
IR drop                          0.39% (4.7 mV)   0.48% (5.8 mV)
Synthesized cells, flip-flops    63,563, 6,472    68,368, 6,478
Placed cells                     75,188           85,433
Standard cell area (um2)         1,067,138        1,164,787
Wire length (mm)                 3,254            3,449
Clock latency, slow (ns)         3.102            2.306
Clock skew (ns)                  0.292            0.239
Port skew (ns)                   0.080            0.085
Clock slew, typical (ps)         80               63
Hold cells                       1,707            777
Setup rebuffers                  6,132 (3.42 mW)  11,112 (7.55 mW)
Spare cells                      0                384 and 128 ties
Coverage, lines and branches     100%, 99.0%      100%, 99.0%
Mutants, all and control         93.3%, 95%       93.3%, 95%
DRC (main rules), router         0, 0             0, 0
===============================  ===============  ===============

The setup rebuffers feed these units (the first registers that each one
reaches): differential stage 3,057 (2.71 mW), recursion 4,005 (2.63 mW),
compensation 1,223 (0.89 mW), averaging network 827 (0.66 mW), scan inputs
312, output ports 578, the rest under 0.1 mW each. They sit on the
arithmetic inside each unit rather than on wires along the strip, and they
are most of the power that the grade adds beyond the clock's 25%.

Worst paths
-----------

At the slow corner the worst setup paths are in the recursion's loop, from
``u_recur.stage_valid[7]`` to ``u_recur.corrected1[7]``, ``[9]``, ``[6]``,
``[10]`` and ``[8]`` at +0.038 to +0.049 ns. The other groups keep more:
``s_axil_aclk`` +1.99 ns, reset recovery +1.36 ns, the bounded reset inputs
+5.32 ns. The twenty worst paths of the averaging network
are in ``build/checks/avg_paths/avg_paths.txt`` of each ``make signoff``.

Picture
-------

.. image:: images/11-release-2.0.png

Registers and SRAMs by unit: ingress green, compensation yellow, averaging
network teal, differential stage pink, recursion orange, egress olive,
register file brown, spare cells blue. The netlist is flat, so the gates
between the registers carry no unit's name and are not coloured. Egress
settled in the middle of the strip, beside the averaging network's history
columns, not at the output pins, and the differential stage took the east quarter.

Verdict lines
-------------

Run R1, ``make signoff`` on a clean checkout of cc5a554 (29 min 14 s)::

   SIGNOFF FAIL psoct_engine_150 (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  goals        6 of 6 items passed
   SIGNOFF PARTIAL psoct_engine_150_threshold (not signed off): 3 passed (design, bench, gatesim)

The record check failed because ``runs/signoff.csv`` had no rows for
``psoct_engine_150`` yet. ``signoff run signoff/psoct_engine_150.toml
--record`` on the same build then wrote its 15 figures::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psoct_engine_150: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make views views-check`` on that build passed at both corners, the models
within 9 ps of the block at every port path (2 min 50 s).

Run R2, ``make signoff`` on a clean checkout of 67ae26c (36 min 18 s, exit
0)::

   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS psoct_engine_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL psoct_engine_150_threshold (not signed off): 3 passed (design, bench, gatesim)

Every own check passed again, and ``make views views-check`` on that build
gave the same port slacks as on R1's, line for line (3 min 25 s). Then, on
the same build::

   signoff run signoff/psoct_engine_150.toml --release
   SIGNOFF PASS psoct_engine_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

In the working checkout, beside the lock, ``signoff lock`` gave ``LOCK PASS`` (0 of 41 locked
files missing or changed) and ``--only lock`` passed, so the bench and cases
are the locked release 1.2 ones. CI (``.ci/run`` with an empty HOME on a
clean clone of 0419e10) passed in 12 min 4 s. The own checks passed: the four-state check, the
floorplan and scan targets, scan shift through every chain with the broken
chains failing, current density (worst 40.1% of its limit, Metal1 of VDD) with the over-limit
sample failing, the averaging network's report, and the pin check against
release 1.2 with the moved pin failing.

Not run
-------

* The kit's extra DRC rule sets (``[decks] extra_rules = false``, as at the
  earlier releases).
* The ECO stage's setup repair on a failing layout with the raised price was
  tried once more with ``-few_cells`` and changed nothing either.
* The lock. The release runs were made on clean checkouts with no lock
  beside them, so sign-off gave ``lock`` as not applicable there; the lock
  was compared only in the working checkout.
