Release 2.2: power of the 150 MHz grade
=======================================

Release 2.2 is the 150 MHz grade with release 2.1's function in its sources
and the power on the sustained workload cut from 81.06 mW towards a goal of
74.0 mW. The plan is section Release 2.2 power plan of *psoct_engine
specification*, reviewed before its RTL changes were merged (entries 48 to
56 of *Design review*). The goal is missed: release 2.2 draws 79.16 mW, 1.90
mW under release 2.1, with setup +0.058 ns at the slow corner and hold
+0.108 ns at the fast one, both above release 2.1's margins.

Cause
-----

Release 2.1's 81.06 mW split into flip-flops 24.54 mW, other logic 20.83,
SRAMs 13.73, hold and repair cells 12.36, clock tree 9.23 and clock gates
0.34. Nearly all of the 12.36 mW is the router's setup repair (7.55 mW of
rebuffers and 4.32 mW of rebuilt logic), and it sits on the arithmetic
stages that load in every working cycle: the differential stage's product
sums, the compensation products and the recursion's dot products. In the
synthesized netlist these stages take 4.5 to 5.1 ns, but wires, the 0.25 ns
uncertainty and the 5% derate put them up to 0.93 ns over the period before
repair. 475 flip-flops on free ``clk`` leaves and 252 on ``s_axil_aclk``
drew 4.2 mW between them while most of them hold their data. Every SRAM
access is used by the data flow.

Measures
--------

Every measure and attempt was a whole flow from synthesis to the timing ECO,
judged by sign-off's ``power`` and ``slack`` on the routed block:

===============================================================  =========  =========  ==========
Layout                                                            Setup      Hold       Power (mW)
===============================================================  =========  =========  ==========
Release 2.1 (run R3 of run record 12)                             +0.037     +0.104     81.06
T0: release 2.1's function folded into the sources                +0.034     +0.101     81.07
T1: T0, synthesis at high effort                                  +0.033     +0.107     82.70
T2: T0, the workload's activity priced in the repairs             +0.043     +0.103     81.21
T3: T0, placement density 0.85                                    -0.163     +0.109     81.18
T4: T0, power recovery after global routing                       -0.026     +0.108     81.39
T5: T0, leaf clusters driven by drive-4 buffers                   +0.025     +0.107     81.48
T6: first clock gates, differential rework, tree with room       +0.034     +0.102     81.39
T7: T6 with all clock gates and the recursion's selects           +0.042     +0.108     79.64
T8: clock gates, early SRAM clocks tapped by search               +0.035     +0.103     79.37
T9: T8 and the recursion's selects                                +0.072     +0.107     79.75
T10: T9, differential rework, averaging isolation (release 2.2)  +0.058     +0.108     79.16
===============================================================  =========  =========  ==========

Setup is at the slow corner and hold at the fast one, in ns. The flow
repeats exactly at its thread count, and runs that differ only in a setting
that does not matter differ by a few tenths of a milliwatt, so only larger
steps count.

The clock gates (T8) gave the one large step, 1.7 mW: 237 bits of the
register file, the ingress and egress counters and the held line fields
behind gates whose enables are their load conditions, and 106 bits of the
differential stage, recursion and averaging network that copy a source once
a pixel behind the gate of the cycle after it. The reworks of the
differential stage (operand selects decoded a cycle ahead into six
flip-flops, CORDIC steps as fixed shifts) and of the recursion (selects as
AND-OR terms of one ``stage_valid`` bit, a shorter saturation) cut the
estimated miss of synthesis from 0.66 to 0.27 ns and gave back setup margin,
but the repair moved with them: against T8 the units' own logic fell by 2.1
mW and the repair cells rose by 2.6 mW. The operand isolation in the
averaging network saves about 0.1 mW by its toggle count. The flow, synthesis
and clock-tree attempts (T1 to T5) moved the power by less than the spread,
or cost setup, and none is kept.

Two faults of the flow came up on the way. With the RTL changes the clock
tree left the early SRAM clocks only nets at the kit's fanout limit above
0.68 to 0.79 ns of lead, and the flow stopped. A tree built with one load of
room on every net (T6, T7) cured it for 0.66 mW of clock tree, so
``flow/sram_clock.tcl`` now searches the plain tree for the nearest net with
room and the right latency instead (T8 to T10). The stock power recovery
after global routing stops under two corners, so T4 ran it in a hook of its
own.

Before and after
----------------

Release 2.1 is run R3 of run record 12 (its ECO configuration); release 2.2
is run R4 below.

===================================  ==================  ==================
Figure                               Release 2.1         Release 2.2
===================================  ==================  ==================
Power, workload, typical (mW)        81.06               79.16
  flip-flops                         24.54               23.27
  other logic                        20.83               19.69
  SRAMs                              13.73               13.73
  hold and repair cells              12.36               13.67
  clock tree                         9.23                8.45
  clock gates                        0.34                0.35
Setup rebuffers                      11,112 (7.55 mW)    9,654 (7.22 mW)
Logic rebuilt by repair              11,469 (4.32 mW)    16,326 (6.00 mW)
Hold cells                           777 (0.09 mW)       927 (0.08 mW)
Setup, func, slow (ns)               +0.037              +0.058
Setup, func, fast (ns)               +1.987              +1.973
Hold, func, fast (ns)                +0.104              +0.108
Hold, func, slow (ns)                +0.311              +0.307
Clock latency, slow (ns)             2.306               2.210
Clock skew (ns)                      0.239               0.273
Port skew, slow (ns)                 0.082               0.098
Clock slew, typical (ps)             63                  62
Flip-flops (with spares)             6,510               6,519
Clock gates                          86                  92
Placed cells                         85,433              86,564
Standard cell area (um2)             1,164,787           1,175,049
Wire length (m)                      3.464               3.567
IR drop                              0.48% (5.8 mV)      0.49% (5.9 mV)
Current density, worst               40.1% (Metal1)      46.9% (Metal1)
Coverage, lines and branches         100%, 98.8%         100%, 99.5%
Mutants, all and control             93.3%, 95%          100%, 95%
===================================  ==================  ==================

By unit, with each repair cell counted against the unit of the registers
that its output cone reaches first (mW):

=================  ===========================  ===========================
Unit               Release 2.1: logic, repair,   Release 2.2: logic, repair,
                   flip-flops                    flip-flops
=================  ===========================  ===========================
Depth recursion    4.48, 5.77, 2.88             3.68, 7.08, 2.74
Differential       9.11, 3.96, 9.65             8.82, 4.14, 9.54
Compensation       4.08, 1.32, 4.67             4.15, 1.25, 4.68
Averaging network  2.93, 0.98, 3.81             2.80, 0.85, 3.80
Ingress            0.07, 0.16, 1.53             0.08, 0.17, 1.14
Egress             0.07, 0.11, 0.90             0.07, 0.11, 0.80
Register file      0.00, 0.00, 0.80             0.00, 0.00, 0.29
=================  ===========================  ===========================

The clock gates show in the register file, ingress and egress flip-flops
(-1.0 mW) and in the clock tree. The recursion's selects moved 0.8 mW out of
its own logic and 1.2 mW into rebuilt logic, because the router rebuilt the
new AND-OR selects again on its way to the period.

What limits the power now is what the plan could not reach: the flip-flops
of the arithmetic units that load in every working cycle (the differential
stage's 9.5 mW above all), the logic of those units with its repair (about
33 mW), and the SRAMs (13.7 mW, every access used). Below 74 mW the grade
would need the arithmetic to do its work in fewer register loads, for
example products kept in carry-save form across the schedule, which is a
redesign of the units rather than a change of their timing.

Worst paths
-----------

At the slow corner the worst setup path runs from
``u_recur.stage_valid[0]`` to ``u_recur.sine[12]`` (+0.058 ns), in the
rotation CORDIC that the recursion's rework left as its slowest group. The
loop's ``corrected1`` paths, release 2.1's worst, now keep more. The other
groups keep more still: reset recovery +2.33 ns, the output ports +1.01 ns.
The worst hold path at the fast corner is +0.108 ns. The twenty worst paths
of the averaging network are in ``build/checks/avg_paths/avg_paths.txt`` of
each ``make signoff``; in run R4 the worst of them keeps +0.091 ns, from
``u_avg.u_hist0.read_data[14]`` to ``u_avg.u_pair_even.power[22]``.

Picture
-------

.. image:: images/13-release-2.2.png

Registers and SRAMs by unit: ingress green, compensation yellow, averaging
network teal, differential stage pink, recursion orange, egress olive,
register file brown, spare cells blue.

Verdict lines
-------------

Run R4, ``make signoff`` on a clean checkout of 4956cca placed beside the
lock, with an empty build folder (36 min 28 s, exit 0)::

   PASS  lock         3 of 3 items passed
   OPEN  goals        5 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN psoct_engine_150_lp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL psoct_engine_150_lp_mirror (not signed off): 3 passed (design, bench, gatesim)
   SIGNOFF PARTIAL psoct_engine_150_lp_threshold (not signed off): 3 passed (design, bench, gatesim)

The open item is the power goal (``power_mw 79.162 (at most 74)``), which
``signoff/pending`` lists with its figure. Every own check passed: the
four-state check, the floorplan and scan targets, scan shift through every
chain with the broken chains failing, current density (worst 46.9% of its
limit, Metal1) with the over-limit sample failing, the averaging network's
report, and the pin check against release 1.2 with the moved pin failing.
The 15 figures of the record were written by ``signoff run
signoff/psoct_engine_150_lp.toml --record`` on the build of T10, the same
RTL and flow, which R4 rebuilt with the same figures (power 79.162 mW, setup
+0.057512 ns, hold +0.10819 ns).

On R4's build, ``make views views-check`` passed at both corners (3 min 49
s): the models within 9 ps of the block at every port path, and the block
timed with the views equal to sign-off's slacks::

   PASS slow setup: views 0.058 ns, sign-off 0.058 ns, difference +0.000 ns
   PASS fast hold: views 0.108 ns, sign-off 0.108 ns, difference -0.000 ns

Then, on the same build, the release bars, which allow nothing open (22 min
27 s)::

   signoff run signoff/psoct_engine_150_lp.toml --release
   FAIL  goals        5 of 6 items passed
   SIGNOFF FAIL psoct_engine_150_lp (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

So release 2.2 is not signed off at the release bars: every check passes but
the power goal. CI (``.ci/run`` with an empty HOME on a clean clone) stopped
at 4956cca on the formal case of a mutant whose operand select the
recursion's rework had removed; with that case taken out it passed at
767e350 (15 min 30 s).



Not run
-------

* No register-by-register proof of the RTL against release 2.1's (see
  *Verification plan*, Release 2.2); the unit testbenches, the locked bench on
  the RTL and both netlists, and sign-off ``equiv`` and ``rtl`` stand
  instead.
* The kit's extra DRC rule sets, as at the earlier releases.
* A power run of the workload with cell delays: sign-off's activity comes
  from a run without them, so glitch power is left out.
* Release 2.1's at-speed capture item (review entry 45) no longer applies to
  main, since the field is on ``s_axil_aclk``; it stays open for release 2.1.
