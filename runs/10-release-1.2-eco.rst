Release 1.2: functional ECO for a uniformity threshold
======================================================

Release 1.2 adds ``CTRL.UNIFORMITY_MIN`` (bits 23:16, reset 0). A pixel
whose uniformity is below the threshold that ``CTRL`` held at its line's
start leaves with retardation and axis at zero. The change is made as an ECO
on the signed-off release 1.1 layout (commit 5747df5): the release's RTL and
scripts are untouched, the RTL, model and bench changes are patches in
``eco/``, and a scripted stage on release 1.1's routed database brings the
patch in. The plan is section Release 1.2 ECO of *psoct_engine
specification*, reviewed before the layout work (entries 25 to 30 of
*Design review*).

The release is commit b484568. The verdicts below come from ``make
signoff`` on a clean checkout of that commit with an empty build folder (run
D). Two clean runs before it signed off both layouts and stopped in the
ECO's own checks. Run A (f01b6b4) found the tied-field proof missing from
the make files (``No rule to make target 'equiv-eco-tie'``), which 639e9ec
includes again. Run C (639e9ec) ran every own check through, but the
floorplan check failed on the ECO's final DEF with ``FAIL: the design uses
TopMetal2``. The DEF of a routed block lists the clock tree's non-default
rule on every layer, TopMetal2 included, and the check had only ever read
placed DEFs. It now reads layers from shapes only (b484568), passes on the
ECO's DEF, and still fails on the bad floorplan case and on a DEF with a
TopMetal2 wire. The other figures come from the working tree's runs on the
same sources, which built the same layout (run B), and agree with runs A, C
and D, unless another run is named.

Plan in brief
-------------

The threshold follows ``GAIN_SHIFT``. The register file holds the field, a
copy is taken at the line start, and the issue register takes it at the
line's depth-0 issue. Egress compares every result with the issue register's
value and clears bits 23:0 of the FIFO slot that it writes. A first form of
the plan kept a second copy in egress. The review showed that it served no
function (the issue register changes at least 512 cycles after the last real
pixel of the line before), so it was removed before the layout work.

The patch is found by function, not by structure, because synthesis of the
patched RTL restructures unchanged logic too (a structural comparison
flagged 3,831 cones). ``scripts/eco_patch.py`` simulates both synthesized
netlists with 4,096 random words, pairing registers, ports and SRAM outputs
by name. That leaves exactly the 24 new flip-flops and 752 changed endpoints
(bits 23:0 of the 31 FIFO entries and ``s_axil_rdata[23:16]``). Their fan-in
cones are copied from the patched netlist up to registers, ports and cells
that the RTL places by name. Each of the 24 slot inputs feeds 31 entries
through a buffer tree, so the copied gate drives the root of the old tree and
the tree stays. Random simulation could miss a difference, so the result is
proved afterwards (below).

The stage (``flow/eco/eco1.tcl``, ``make eco-layout``) reads release 1.1's
``6_final.odb`` and sign-off's parasitics at both corners, takes out the fill,
brings in the patch, places the new cells on free sites with every release
cell locked, joins each new flip-flop to a nearby clock leaf with room (or a
new leaf beside one), stitches it in front of its nearest chain member on the
same clock, repairs the touched nets alone (every other cell and net is held
by dont_touch), reroutes incrementally and fills again. The stock flow then
writes the final report and the GDS under the variant ``eco1``.

The patch
---------

=============================  ============================================
Cells                          Count
=============================  ============================================
Copied from the patched        193 gates and 24 scan flip-flops (217)
netlist
New tree leaves                6 (3 clock inverters, 1 reset and 2 scan
                               enable buffers)
Repair                         7 (6 hold buffers, 1 capacitance buffer)
Removed                        58: the 24 ``nor2b_1`` drivers of the slot
                               inputs, 24 gates of the old read-data select
                               of bits 23:16, 5 hold and 1 slew buffer on
                               its nets, 4 buffers of the shared pad input
Resized or moved release cells 0
=============================  ============================================

The flip-flops sit beside their clock leaves: ``cfg_uniformity_min`` at the
register file (x 235 to 304 um), ``held_uniformity_min`` and
``line_uniformity_min`` in ingress (x 337 to 449 um). The compare and mask
gates sit in egress (x 1,564 to 2,214 um). The pictures show the patch's
gates in green and its flip-flops in yellow, over the whole block and over
its western 700 um.

.. image:: images/10-release-1.2-eco.png

.. image:: images/10-release-1.2-eco-west.png

Frozen figures and goals
------------------------

The ECO's sign-off configuration compares the final layout with release
1.1's routed DEF and keeps pins, pin order, outline, placement and clock tree
(0 changes each). Its exceptions are the 58 removed cells, the new flip-flops
and the new clock leaves. Fill was taken out and put back under the same
names, so no fill cell is listed.

================  =======  ========
Figure            Value    Goal
================  =======  ========
cells_added       230      <= 282
cells_removed     58       <= 135
cells_moved       0        0
cells_resized     0        0
nets_rerouted     503      <= 545
================  =======  ========

Before and after
----------------

===============================  ==============  ==============
Figure                           Release 1.1     Release 1.2
===============================  ==============  ==============
Setup, func, slow (ns)           +0.356          +0.353
Hold, func, fast (ns)            +0.089          +0.090
Hold, func, slow (ns)            +0.255          +0.255
Shift setup, slow (ns)           +13.53          +13.53
Shift hold, fast (ns)            +0.089          +0.090
Power, workload (mW)             61.89           61.99
IR drop                          0.39% (4.73 mV) 0.39% (4.73 mV)
Placed cells                     75,016          75,188
Standard cell area (um2)         1,064,309       1,067,138
Flip-flops                       6,448           6,472
Wire length (mm)                 3,212           3,254
Clock latency, slow (ns)         3.097           3.102
Clock slew (ps)                  55              80
Nets rerouted                                    503
Chains 0 to 7                    886, 886, 886,  886, 886, 887,
                                 888, 886, 886,  903, 886, 886,
                                 886, 244        886, 252
DRC (main rules), router         0, 0            0, 0
===============================  ==============  ==============

The release 1.1 column is this session's rebuild of 5747df5's database, in
the first part of ``make signoff``. The wire length grows by 41 mm, mostly
on the eight threshold nets from ingress to egress (about 1.3 mm each) and
the rerouted slot roots. The clock slew rises on a new leaf inverter and
stays within the limit.

The ECO's own paths (``make eco-paths``, on the ECO run's parasitics) all
meet. The worst setup is the compare and mask into the FIFO, 1.50 ns at the
slow corner, which is less than the plan's estimate: the compare now comes
ahead of the slot inputs' buffer trees.

=================================  ===============  ===============
Path                               Setup, slow (ns)  Hold, fast (ns)
=================================  ===============  ===============
``CTRL`` field into the core       6.29             0.22
``CTRL`` field write               4.16             0.32
``CTRL`` read data                 4.31             0.20
Issue register                     7.20             0.17
Compare and mask into the FIFO     1.50             0.35
=================================  ===============  ===============

Run time
--------

The ECO stage itself took 15 s. ``make eco-layout`` as a whole (synthesis
of the patched copy, the patch, the stage, the final report and the GDS)
took 66 s, against about 2 minutes for the whole release flow from
synthesis to GDS in this session. Detailed routing of the 380 touched nets
took 3 s.

Equivalence
-----------

``make equiv-eco-tie`` proves that the patched RTL with the field's register
tied to 0 equals release 1.1's RTL at every output, ``CTRL``'s read data
included. Synthesis drops the constant registers from the tied copy, and
the checker proves that netlist equal to the release RTL and to the tied
copy, each from reset with free registers (EQUIVALENT twice, 70 s). With
the field held at 1 the proof ends NOT-EQUIVALENT, as it must.

Sign-off's ``equiv`` compares the final netlist with ``files.synth``. Against
the fresh synthesis of the patched RTL it left 39 registers of ``u_comp``
undecided after about 20 minutes, because that synthesis built the
multipliers differently from the release. ``files.synth`` is therefore the
release's synthesized netlist with the same patch applied
(``build/eco/patched``), against which ``equiv`` passes gate for gate. ``make
eco-checks`` proves with the team's equivalence checker that this netlist
and the final netlist both equal the fresh synthesis, register by register,
and a copy with one NAND turned into a NOR is found different. The fresh
synthesis is proved equal to the patched RTL by the same chain as the
release (``make equiv`` in CI for the release RTL, and sign-off's ``rtl``
check against the patched RTL directly).

Hold cells of release 1.1
-------------------------

``make report-hold-cells`` sorts the 1,706 hold cells of release 1.1's
routed netlist by the path that they delay, with their power on the
workload from the sign-off run (this session's rebuild):

==========================  =====  =======
Class                       Cells  mW
==========================  =====  =======
Scan shift                  451    0.046
``clk`` and ``s_axil_aclk``  83     0.000
SRAM pins                   13     0.007
Other functional            1,159  0.155
All                         1,706  0.208
==========================  =====  =======

Of the other functional ones, 668 delay output ports and 180 input ports
(the port budgets' minimum delays), and 311 lie on internal paths. The hold
cells draw 0.21 mW. The 4.17 mW that run 09 gave for buffers belongs to all
repair buffers: 6,136 setup rebuffers draw 3.42 mW, 619 fanout buffers 0.47
mW, and the hold cells the rest with a few port buffers. Nothing was changed
for this.

Verdicts
--------

Run D, ``make signoff`` from a clean checkout of b484568::

   SIGNOFF PASS psoct_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS psoct_engine_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PARTIAL psoct_engine_eco1_threshold (not signed off): 3 passed (design, bench, gatesim)
   make signoff: exit 0 after 41 min 32 s (12 sign-off cores)

Lock is not applicable beside a clone, which has no locked copy next to it;
in the working tree ``signoff lock`` passes and no locked file changed. The
project's own checks of the same run on the ECO database:

===================================  ==========================================
Check                                Result
===================================  ==========================================
Scan shift, 8 chains                 8 passed; the cut, short and swapped
                                     copies fail on the broken chains only
Four-state check, patched RTL        400 cycles, no control output unknown
Floorplan and scan targets           pass on the ECO's final DEF
Current density                      worst 32.2% (Metal1)
Averaging network, 20 worst paths    worst slack 0.498 ns
Patched and final netlists against   EQUIVALENT (register by register), the
the fresh synthesis                  NAND-to-NOR copy NOT-EQUIVALENT
Field tied to 0 against release 1.1  EQUIVALENT twice; held at 1 NOT-EQUIVALENT
Patched model tests, cases           11 passed; every case matches, the
                                     changed copy fails
===================================  ==========================================

On the clean checkout of run A, ``make eco-views`` wrote the views from the
ECO database and checked them (routing to both stand-ins with 0 markers, the
models within 10 ps of the block at every port path at both corners), and
``signoff run signoff/psoct_engine_eco1.toml --release`` ended::

   SIGNOFF PASS psoct_engine_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

The whole CI run from a clean clone of f01b6b4, with the ECO's patches, model
tests, cases and bench, passed in 766 s.

Not run
-------

* The kit's extra DRC rule sets, on this layout as on release 1.1's.
* Gate-level runs of the threshold test run in ``make signoff`` as a
  configuration of their own (``psoct_engine_eco1_threshold``, design, bench
  and gatesim only), because the design may list twelve runs and the locked
  bench has twelve. An extra bench of the ECO configuration counts for its
  coverage and mutants, but not at a release.
* The release 1.1 bench was not run unchanged on the patched RTL, since the
  tied proof ended.
