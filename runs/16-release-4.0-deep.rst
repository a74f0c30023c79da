Release 4.0: the deep-range derivative
======================================

Release 4.0 adds the deep-range derivative of the 150 MHz grade,
``psoct_engine_150_deep``: the top ``psoct_engine_deep`` takes A-lines of
2,048 bins and gives 1,024 depth pixels a line, with the demux buffer and the
four history SRAMs as 1024x64 macros. The plan is section Deep-range
derivative of *psoct_engine specification*, reviewed before the layout was
signed off (entries 66 to 76 of *Design review*). The derivative closes at
its limits in its first outline, the largest within its die goals, with
0.14 mW under its power goal. Release 2.2's layout and the compact derivative
come out of the same run with release 3.0's figures and pictures, from a
netlist byte for byte equal to release 3.0's.

Two-cycle read
--------------

The 1024x64's clock-to-output at the slow corner (7.27 to 7.58 ns) is longer
than the period, and an early clock cannot reach the history SRAMs with the
2.1 ns lead that it would need. The five 1024x64 macros therefore take a
two-cycle read: ``sram_1024x64`` registers the data at the macro pins at the
second edge after the access, the constraints give that path two cycles
(``constraints/deep_read.sdc``), and the wrapper asserts in every simulation
that the register loads at that edge alone and that no access of the same
macro falls in between. The history SRAMs read a cycle earlier, in phase 0,
and are written in phase 2, so their data still arrives in phase 3; ingress
adds one cycle between a demux read and its pixel and holds back any write
until the read is taken. The calibration rows keep their single-cycle read
with the early SRAM clock. At sign-off the two-cycle reads have +5.01 to
+5.18 ns of setup at the slow corner and +2.46 to +2.51 ns of hold at the
fast corner, and the calibration rows' single-cycle reads +0.51 and +0.73 ns
and +1.56 and +1.65 ns.

Outline and floorplan
---------------------

The die, 4,821.12 x 1,213.38 um, is the largest on the grid within the die
goals, 46.1% by the requirements' starting rule. Release 1.2's SRAM topology
stays, with each SRAM placed by its own height, so the history pairs face
across a band of 532.9 um. The pins keep release 1.2's sides and order at
the outline's positions (``tests/cases/pins_deep.tsv``). Placement is free.
The standard cells gather in the west, in the band and just east of the
history pairs, and leave the east end of the strip, about 700 um, almost
empty; egress stands in the band under the western pair, about 3 mm from its
output pins. Global routing ended with one Metal2 gcell edge over its
derated capacity east of the eastern pair (12.7% of the die's routing
resources used), and detailed routing finished with no violation.

The power goal, 85.5 mW, is met by 0.14 mW. The SRAMs draw 4.29 mW more than
release 2.2's, 0.2 mW over the limits' estimate, because the derivative's
workload enables them a little more often, and the longer strip adds
0.8 mW of clock tree. A smaller strip is the room left if a later change
needs power back.

Before and after
----------------

Figures of the release run for the three layouts (sign-off reports, the
flow's clock and global-route reports, the views check and the project's
reports). Release 2.2's and the compact derivative's columns are those of
run record 15, whose figures this run repeats.

========================================  ===========================  ==========================  =============================
Figure                                    Release 2.2                  Compact derivative          Deep-range derivative
========================================  ===========================  ==========================  =============================
Die (um), area                            4,286.40 x 1,077.30,         3,843.84 x 960.12,          4,821.12 x 1,213.38,
                                          4.618 mm2                    3.691 mm2                   5.850 mm2
Utilization, section RTL freeze           45.7%                        57.3%                       46.1%
Sign-off utilization (placed cells and    48.6%                        60.6%                       48.6%
SRAMs over the core)
Cell density in the area left by SRAMs    34.0%                        45.9%                       29.2%
and halos
Placed cells, cell area                   86,564, 1,175,049 um2        85,656, 1,162,579 um2       87,707, 1,198,502 um2
Wire length (Metal1 to Metal5)            3.567 m                      3.369 m                     3.624 m
Vias                                      580,735                      559,324                     589,411
Global-route use, whole die               15.2%                        19.3%                       12.7%
Global-route overflow, router violations  0, 0                         0, 0                        1 gcell edge (Metal2), 0
Power, sustained workload, typical        79.16 mW                     78.23 mW                    85.36 mW (goal 85.5)
Flip-flops                                23.27 mW                     23.32 mW                    23.59 mW
Other logic                               19.69 mW (50,725 cells)      21.37 mW (55,325 cells)     20.26 mW (52,730 cells)
SRAMs                                     13.73 mW                     13.73 mW                    18.02 mW
Hold and repair buffers                   13.67 mW (27,622 cells)      10.92 mW (22,383 cells)     13.88 mW (26,609 cells)
Clock tree                                8.45 mW (1,604 cells)        8.53 mW (1,337 cells)       9.25 mW (1,698 cells)
Clock gates                               0.35 mW                      0.35 mW                     0.36 mW
Hold cells                                927 cells, 0.078 mW          726 cells, 0.069 mW         1,454 cells, 0.231 mW
Setup, func, slow / typ / fast            +0.058 / +1.367 / +1.973     +0.071 / +1.551 / +1.978    +0.072 / +1.452 / +1.950
Hold, func, slow / typ / fast             +0.307 / +0.181 / +0.108     +0.275 / +0.169 / +0.104    +0.306 / +0.174 / +0.095
Setup, shift, slow                        +14.72 ns                    +13.80 ns                   +12.02 ns
Hold, shift, fast                         +0.108 ns                    +0.104 ns                   +0.095 ns
Worst setup path (slow)                   ``u_recur.stage_valid[0]``   ``u_avg.phase[6]`` to       ``u_recur.stage_valid[7]``
                                          to ``u_recur.sine[12]``      ``u_avg.coherent[29]``      to ``u_recur.corrected1[2]``
Worst hold path (fast)                    ``u_egress.slot_data[301]``  ``s_axil_wdata[4]`` to      ``u_avg.memory_address[6]``
                                          to ``slot_data[417]``        ``u_regs.write_data[4]``    to ``u_hist2`` ``A_ADDR[6]``
Clock latency at the tree, slow           2.01 to 2.16 ns, skew        2.14 to 2.31 ns, skew       2.12 to 2.40 ns, skew
                                          157 ps                       176 ps                      281 ps
Clock arrival at sign-off, slow           2.135 ns (``clk``),          2.425 ns (``clk``),         2.257 ns (``clk``),
                                          2.210 ns (``s_axil_aclk``)   2.586 ns (``s_axil_aclk``)  2.479 ns (``s_axil_aclk``)
Port register skew                        98 ps                        60 ps                       69 ps
SRAM leads, slow                          1.10 to 1.21 ns              1.28 to 1.79 ns             1.43 and 1.29 ns (calibration
                                                                                                   rows); none on the 1024x64
Two-cycle read, setup slow / hold fast    none                         none                        +5.01 to +5.18 / +2.46 to
                                                                                                   +2.51 ns
Port slack through the views, slow        +1.011 / +1.013 / +0.294     +0.871 / +0.968 / +0.621    +0.850 / +1.120 / +0.456
(input, output, ``m_axis_tready``)
Static IR drop                            0.49% (5.9 mV)               0.44% (5.3 mV)              0.62% (7.4 mV)
Current density, worst                    46.9% (Metal1)               37.6% (Metal1)              44.4% (Metal1)
========================================  ===========================  ==========================  =============================

The SRAMs by instance, as sign-off's power takes them from the workload's
enable rates:

============================  ================  ==========================  =========
SRAM                          Macro             Enable (write) a cycle      mW
============================  ================  ==========================  =========
``u_demux_buf``               1024x64           0.3905 (0.1953)             5.11
``u_hist0``, ``u_hist1``      1024x64           0.2604 (0.1953) each        3.40 each
``u_hist2``, ``u_hist3``      1024x64           0.2278 (0.1953) each        3.00 each
``u_cal_row0``, ``_row1``     512x64            0.0004 (0.0002) each        0.06 each
Total                                                                       18.02
============================  ================  ==========================  =========

The write rate is that of each macro's write-enable pin, which the four
history SRAMs share; only the one whose enable is high writes. By unit the
flip-flops draw about as in release 2.2 (differential stage 9.60 mW,
compensation 4.74, averaging network 3.81, recursion 2.85, ingress 1.21,
egress 0.81, register file 0.29). Setup is limited by the recursion's axis
correction and the averaging network's sums as in the other layouts, hold by
the 1024x64 SRAM inputs, which lost the early clock's lead (section
Deep-range derivative of the specification).

Pictures
--------

.. image:: images/16-release-4.0-deep.png

The derivative's routed layout. Registers and SRAMs by unit: ingress green,
compensation yellow, averaging network teal, differential stage pink,
recursion orange, egress olive, register file brown, spare cells blue.

Averaging network
-----------------

``make report-avg-paths LAYOUT=deep`` on the derivative's final database with
the sign-off run's slow parasitics (requirements, item 9): the first ten of
the twenty worst setup paths through the averaging network and its summary
line (all twenty in runs/16-avg-paths.txt). All twenty stay within the
unit, and wire is at most 1.0% of each path's delay. Release 2.2's worst was
+0.091 ns and the compact derivative's +0.071 ns.

.. code-block:: text

         slack   clock    cell    wire  wire cells  length  kind     start -> end
            ns      ns      ns      ns     %            um
     1   0.103   2.461   5.880   0.037   0.6    34     822  within   u_avg.pixel_word[10]/Q -> u_avg.current_power[21]/D
     2   0.107   2.284   5.915   0.040   0.7    33     847  within   u_avg.phase[6]/Q -> u_avg.coherent[22]/D
     3   0.137   2.284   5.882   0.040   0.7    31     874  within   u_avg.phase[6]/Q -> u_avg.coherent[28]/D
     4   0.151   2.284   5.865   0.040   0.7    30     882  within   u_avg.phase[6]/Q -> u_avg.coherent[26]/D
     5   0.239   2.284   5.772   0.040   0.7    30     877  within   u_avg.phase[6]/Q -> u_avg.coherent[25]/D
     6   0.240   2.457   5.724   0.015   0.3    33     393  within   u_avg.u_pair_even.power[5]/Q -> u_avg.divisor[29]/D
     7   0.241   2.284   5.769   0.040   0.7    30     868  within   u_avg.phase[6]/Q -> u_avg.coherent[29]/D
     8   0.249   2.461   5.740   0.037   0.6    33     814  within   u_avg.pixel_word[10]/Q -> u_avg.current_power[20]/D
     9   0.282   2.284   5.731   0.040   0.7    30     868  within   u_avg.phase[6]/Q -> u_avg.coherent[27]/D
    10   0.283   2.284   5.726   0.040   0.7    30     865  within   u_avg.phase[6]/Q -> u_avg.coherent[24]/D
   ...
   20 paths: worst slack 0.103 ns, wire 0.71% of their delay, longest 1431 um

Verdict lines
-------------

Run R9, ``make signoff`` on a clean checkout of 9bafb6c placed beside the
lock, with an empty build folder (99 min 11 s, exit 0; the release runs of
``psoct_engine_150`` and ``psoct_engine_150_compact`` ran beside it for its
last 34 and 9 minutes). The netlist of
release 2.2's and the compact derivative's layouts came out byte for byte
equal to release 3.0's (synthesis of b27d42f, compared by checksum), and
their figures and the pictures drawn from their final DEFs equal run R6's.
The derivative's figures, the picture above and the averaging network's
report came out as on the working build that wrote its record rows.

.. code-block:: text

   SIGNOFF PASS psoct_engine_150_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN psoct_engine_150_lp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS psoct_engine_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS psoct_engine_150_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_pixel_cycles=4 bench_line_cycles=5120.8 synth_cells=70494 die_area_um2=5.8499e+06 ... wire_length_um=3.6245e+06 power_mw=85.356 period_ns=6.666 setup_slack_ns=0.072394 hold_slack_ns=0.094596 ...

Every run judged the lock (3 of 3) and the record (17 of 17, the
derivative's 18 of 18); the derivative's goals passed 6 of 6 (the two bench
figures, die area, width, height and power). The own checks passed on the
three layouts: the four-state check, the floorplan check against each
outline with its failing cases, the scan shift through all eight chains with
the three broken copies failing, the current density (the derivative's worst
44.4% on Metal1) with the over-limit case failing, the averaging network's
report, and each pin check against its pin list with its moved-pin case
failing. The mirror and threshold runs passed on the RTL and both netlists of
each layout. Sign-off notes that the ten two-cycle read exceptions need the
project's proof or assertion, which the wrapper's assertions give.

On that build ``make views views-check`` passed for the three layouts at
both corners (3 min 32 s, 3 min 17 s and 5 min 4 s). The derivative's models
lie within 10 ps of the block at every one of the 24 port path figures, the block timed through
its views gives sign-off's slacks (+0.072 ns setup slow, +0.095 ns hold
fast), the views' small top routes to the stand-ins with 0 markers, and no
layer is over its maximum density. The small top grows with the block, so
the derivative's is larger than release 2.2's and the compact derivative's.
The release runs on the same build:

.. code-block:: text

   signoff run signoff/psoct_engine_150.toml --release (40 min 21 s)
   SIGNOFF PASS psoct_engine_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/psoct_engine_150_compact.toml --release (33 min 31 s)
   SIGNOFF PASS psoct_engine_150_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/psoct_engine_150_deep.toml --release (38 min 46 s)
   SIGNOFF PASS psoct_engine_150_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults

At the release bars coverage counts the derivative's own bench alone, 100%
of lines and 99.3% of branches (99.5% with the mirror and threshold runs).

CI (``.ci/run`` with an empty HOME on a clean clone of 80a18de) passed in
24 min 37 s, beside the derivative's release run, and on 9f4c38a, which adds
documents only, in 22 min 20 s.

The derivative's record rows were written by ``--record`` on the working
build of the same layout (SIGNOFF PASS, 29 passed) and committed before run
R9.

Earlier runs R7 and R8 were made on commits that main does not carry. R7,
started beside a CI run, lost the whole runs of ``psoct_engine_150_lp`` and
``psoct_engine_150_deep`` to the out-of-memory killer with four runs side by
side (each peaks at 8 to 13 GB); its other two runs passed, and ``make
signoff`` now lets at most three whole runs go at once. R8 gave the verdicts
and figures above.


Not run
-------

The kit's extra DRC rule sets were not run on any layout. After run R9,
``make tb-random-start LAYOUT=deep`` ran the derivative's 600 RTL runs from
random start states (20 min 45 s): 73 failed, as 73 of release 2.2's 600
do on main, on registers that keep their power-up values behind clock gates
(section Reset runs from random start states of the *Verification plan*).
They stay open; CI's ten runs pass. No smaller outline was tried, since
the first met the goals. The bench runs only at ``PIXEL_CYCLES`` = 4.
