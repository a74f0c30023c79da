Release 3.0: the compact derivative
===================================

Release 3.0 builds a second product of the 150 MHz grade: release 2.2's
netlist, from the same synthesis, in a 4:1 strip of 3,843.84 x 960.12 um,
79.9% of the grade's die. The plan is section Compact derivative of
*psoct_engine specification*, reviewed before the derivative's layout was
signed off (entries 57 to 65 of *Design review*). The derivative closes at
the grade's limits in its first outline, with more setup margin, less wire
and less power than release 2.2's layout.

Outline and floorplan
---------------------

The die is the largest on the row and site grid within the derivative's die
goals. The SRAMs keep release 1.2's topology, computed from the core by the
same script: the demux buffer and the northern history SRAMs in the north
row, the calibration rows and the southern history SRAMs in the south row,
each history pair facing across a band of 549.9 um (667.1 um in release
2.2). The strip loses its width in the free area east of the SRAM rows
(657.0 um wide, against 1,099.6 um) and its height in the band. The pins keep
release 1.2's sides and order at the positions the outline gives, and the
layout is held to its own pin list, ``tests/cases/pins_compact.tsv``.

Placement regions by unit were tried at placement, global route and, for
egress, through detailed routing, and each placed worse than free placement
(the plan's trials table). The flow places freely, and the smaller strip
alone brings the cells together: the standard cells fill 45.9% of the area
that the SRAMs and halos leave, against 34.0% in release 2.2. The units do
not stand in data-flow order. The differential stage's registers lie east
(median x 3,115 um), the recursion's west of them (1,519 um) and egress's
in the band under the western pair (1,846 um), as in release 2.2's layout,
where the picture's legend had the differential stage and the recursion the
wrong way round until this release.

Before and after
----------------

Figures of run R6 for both layouts (sign-off reports, the flow's clock tree
and global-route logs, the views check and the project's reports).

========================================  ==========================  ==========================
Figure                                    Release 2.2                 Compact derivative
========================================  ==========================  ==========================
Die (um), area                            4,286.40 x 1,077.30,        3,843.84 x 960.12,
                                          4.618 mm2                   3.691 mm2
Utilization, section RTL freeze           45.7%                       57.3%
Sign-off utilization (placed cells and    48.6%                       60.6%
SRAMs over the core)
Cell density in the area left by SRAMs    34.0%                       45.9%
and halos
Placed cells, cell area                   86,564, 1,175,049 um2       85,656, 1,162,579 um2
Wire length (Metal1 to Metal5)            3.567 m                     3.369 m (-5.6%)
Vias                                      580,735                     559,324
Global-route use, whole die               15.2%                       19.3%
Global-route overflow, router violations  0, 0                        0, 0
Power, sustained workload, typical        79.16 mW                    78.23 mW
Flip-flops                                23.27 mW                    23.32 mW
Other logic                               19.69 mW (50,725 cells)     21.37 mW (55,325 cells)
SRAMs                                     13.73 mW                    13.73 mW
Hold and repair buffers                   13.67 mW (27,622 cells)     10.92 mW (22,383 cells)
Clock tree                                8.45 mW (1,604 cells)       8.53 mW (1,337 cells)
Clock gates                               0.35 mW                     0.35 mW
Hold cells                                927 cells, 0.078 mW         726 cells, 0.069 mW
Setup, func, slow / typ / fast            +0.058 / +1.367 / +1.973    +0.071 / +1.551 / +1.978
Hold, func, slow / typ / fast             +0.307 / +0.181 / +0.108    +0.275 / +0.169 / +0.104
Setup, shift, slow                        +14.72 ns                   +13.80 ns
Hold, shift, fast                         +0.108 ns                   +0.104 ns
Worst setup path (slow)                   ``u_recur.stage_valid[0]``  ``u_avg.phase[6]`` to
                                          to ``u_recur.sine[12]``     ``u_avg.coherent[29]``
Worst hold path (fast)                    ``u_egress.slot_data[301]`` ``s_axil_wdata[4]`` to
                                          to ``slot_data[417]``       ``u_regs.write_data[4]``
Clock latency at the tree, slow           2.01 to 2.16 ns, skew       2.14 to 2.31 ns, skew
                                          157 ps                      176 ps
Clock arrival at sign-off, slow           2.135 ns (``clk``),         2.425 ns (``clk``),
                                          2.210 ns (``s_axil_aclk``)  2.586 ns (``s_axil_aclk``)
Port register skew                        98 ps                       60 ps
SRAM leads, slow                          1.10 to 1.21 ns             1.28 to 1.79 ns
Port slack through the views, slow        +1.011 / +1.013 / +0.294    +0.871 / +0.968 / +0.621
(input, output, ``m_axis_tready``)
Static IR drop                            0.49% (5.9 mV)              0.44% (5.3 mV)
Current density, worst                    46.9% (Metal1)              37.6% (Metal1)
========================================  ==========================  ==========================

By unit the flip-flops draw the same in both layouts (differential stage
9.55 against 9.54 mW, compensation 4.67 against 4.68, averaging network 3.80
against 3.80, recursion 2.76 against 2.74, ingress 1.15 against 1.14, egress
0.81 against 0.80, register file 0.29 against 0.29), since the netlist and
workload are the same; the power report gives no unit split of the logic.
The repair cells fall by 5,239 and 2.75 mW, and the units' own logic takes
1.68 mW more, so the derivative draws 0.93 mW less. The worst hold at the
fast corner, +0.104 ns (0.3 ps under release 2.1's +0.104 ns), is on the
AXI4-Lite input paths, which the flow's hold repair pads to its 0.1 ns
margin. The clock tree is 0.13 ns longer than release 2.2's at the tree and
0.29 ns longer at sign-off, which the plan's review found and the plan does
not explain beyond the denser sinks. Setup is limited by the averaging
network's coherence sum and the differential stage's product sums, which
the router's repair closes as in release 2.2.

Pictures
--------

.. image:: images/15-release-3.0-compact.png

The derivative's routed layout. Registers and SRAMs by unit: ingress green,
compensation yellow, averaging network teal, differential stage pink,
recursion orange, egress olive, register file brown, spare cells blue.

.. image:: images/13-release-2.2.png

Release 2.2's routed layout, for comparison.

Averaging network
-----------------

``make report-avg-paths`` on the derivative's final database, with the
sign-off run's slow parasitics (requirements, item 9), the first ten of the
twenty worst setup paths through the averaging network and its summary line
(all twenty in runs/15-avg-paths.txt).
All twenty stay within the unit, and wire is under 1.1% of each path's
delay. Release 2.2's worst was +0.091 ns (run record 13).

.. code-block:: text

         slack   clock    cell    wire  wire cells  length  kind     start -> end
            ns      ns      ns      ns     %            um
     1   0.071   2.501   5.889   0.039   0.7    32     963  within   u_avg.phase[6]/Q -> u_avg.coherent[29]/D
     2   0.119   2.562   5.845   0.025   0.4    34     622  within   u_avg.u_pair_even.power[0]/Q -> u_avg.divisor[29]/D
     3   0.148   2.501   5.815   0.037   0.6    32     930  within   u_avg.phase[6]/Q -> u_avg.coherent[25]/D
     4   0.151   2.568   5.785   0.058   1.0    31    1114  within   u_avg.pixel_word[11]/Q -> u_avg.current_power[21]/D
     5   0.170   2.562   5.808   0.025   0.4    35     614  within   u_avg.u_pair_even.power[0]/Q -> u_avg.divisor[28]/D
     6   0.171   2.501   5.783   0.037   0.6    31     922  within   u_avg.phase[6]/Q -> u_avg.coherent[24]/D
     7   0.172   2.501   5.770   0.034   0.6    31     874  within   u_avg.phase[6]/Q -> u_avg.coherent[22]/D
     8   0.173   2.562   5.798   0.025   0.4    34     620  within   u_avg.u_pair_even.power[0]/Q -> u_avg.divisor[27]/D
     9   0.178   2.501   5.772   0.038   0.7    31     959  within   u_avg.phase[6]/Q -> u_avg.coherent[28]/D
    10   0.188   2.562   5.782   0.025   0.4    34     624  within   u_avg.u_pair_even.power[0]/Q -> u_avg.divisor[26]/D
   ...
   20 paths: worst slack 0.071 ns, wire 0.63% of their delay, longest 1319 um

Verdict lines
-------------

Run R6, ``make signoff`` on a clean checkout of b27d42f placed beside the
lock, with an empty build folder (58 min 11 s, exit 0). Both layouts came out
byte for byte as the working builds before it (release 2.2's as run R5's).

.. code-block:: text

   SIGNOFF PASS psoct_engine_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN psoct_engine_150_lp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS psoct_engine_150_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... die_area_um2=3.6905e+06 ... wire_length_um=3.3691e+06 power_mw=78.227 period_ns=6.666 setup_slack_ns=0.07107 hold_slack_ns=0.10366 ...

Every run judged the lock (3 of 3) and the record (17 of 17); the
derivative's goals passed 6 of 6 (die area, width and height among them).
The own checks passed on both layouts: the four-state check, the floorplan
check (the derivative against its outline, 57.3% starting utilization), the
scan shift through all eight chains with the three broken copies failing,
the current density (the derivative's worst 37.6% on Metal1) with the
over-limit case failing, the averaging network's report, and the pin checks
(release 2.2 against release 1.2, the derivative against its pin list), each
with its moved-pin case failing. The mirror and threshold runs passed on the
RTL and both netlists of each layout.

On that build, ``make views views-check`` and ``make views views-check
LAYOUT=compact`` passed at both corners (3 min 28 s and 3 min 19 s): the
derivative's models within 7 ps of the block at every port path, and the
block timed through its views at sign-off's slacks (+0.071 ns setup slow,
+0.275 ns hold slow). The release runs on the same build:

.. code-block:: text

   signoff run signoff/psoct_engine_150.toml --release (28 min 25 s)
   SIGNOFF PASS psoct_engine_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/psoct_engine_150_compact.toml --release (27 min 3 s)
   SIGNOFF PASS psoct_engine_150_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The derivative's record rows were written by ``--record`` on the working
build of the same layout (SIGNOFF PASS, 29 passed) and committed before run
R6. CI (``.ci/run`` with an empty HOME on a clean clone of f2af5a4, whose
flow and checks are b27d42f's) passed in 14 min 21 s, with the derivative's
placement, floorplan, scan, pin, early sign-off and placed-netlist checks.

Not run
-------

The kit's extra DRC rule sets were not run on either layout. A placement
region for egress's port side alone was not tried. The longer clock tree of
the derivative was not traced to its cause.
