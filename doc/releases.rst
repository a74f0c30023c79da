psoct_engine releases
=====================

Releases 1.0 to 1.2 ran the block at 120 MHz, a 40 kHz A-line rate, and
release 2.0 moved it to 150 MHz (50 kHz) in the same outline and pins. Each
later release added a register field or cut power without changing the
ports. Release 2.2 is the 150 MHz grade with its power cut and release 2.1's
function folded into the sources, and release 3.0 puts the same netlist into
a smaller strip. Release 4.0 adds the deep-range derivative, a top of its
own for 2,048-bin lines. Release 4.1 repairs how a line start samples
``CTRL`` in both tops and gives the transfers between the two clocks a
margin for skew at the clock pins, in new layouts of all three products,
which the README and its run record describe. Main builds the three layouts
of release 4.1: release 2.2's layout and the compact derivative from one
synthesis, and the deep-range derivative from its own. Every older release is rebuilt from its own
commit, and the make targets and configurations that its section names exist
at that commit, not on main.

Rebuilding a release
--------------------

Check out the release's commit, link ``build/`` to an empty folder and run
``make signoff``. The table gives the commit, the run record and what else
the rebuild runs.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Clock
     - Run record
     - Rebuild
   * - 4.1
     - main (run R10 on 53ecba4)
     - 150 MHz
     - `Release 4.1: the line start's CTRL sample and the clock pins' skew <../runs/17-release-4.1-line-start.rst>`__
     - ``make signoff`` builds the three layouts, the derivatives' in
       ``build/compact/`` and ``build/deep/``. ``make views views-check``
       follows for each ``LAYOUT``.
   * - 4.0
     - 9bafb6c (run R9)
     - 150 MHz
     - `Release 4.0: the deep-range derivative <../runs/16-release-4.0-deep.rst>`__
     - ``make signoff`` builds the three layouts, the derivative's in
       ``build/deep/``. ``make views views-check LAYOUT=deep`` follows.
   * - 3.0
     - b27d42f (run R6)
     - 150 MHz
     - `Release 3.0: the compact derivative <../runs/15-release-3.0-compact.rst>`__
     - ``make signoff`` builds both layouts, the derivative's in
       ``build/compact/``. ``make views views-check LAYOUT=compact`` follows.
   * - 2.2
     - 4956cca (run R4), 6051156 (run R5)
     - 150 MHz
     - `Release 2.2: power of the 150 MHz grade <../runs/13-release-2.2-power.rst>`__
       and `Release 2.2 at the 150 MHz grade's limits <../runs/14-release-2.2-grade-limits.rst>`__
     - ``make signoff``, then ``make views views-check``
   * - 2.1
     - c0d6e54
     - 150 MHz
     - `Run 12: release 2.1, metal ECO for CTRL.AXIS_NEGATE <../runs/12-release-2.1-metal-eco.rst>`__
     - ``make signoff`` builds release 2.0's layout and signs it off, then
       runs the metal ECO and signs that off. ``make views views-check`` and
       ``signoff run signoff/psoct_engine_150_eco1.toml --release`` follow.
   * - 2.0
     - c0d6e54, or its own commit 67ae26c
     - 150 MHz
     - `Release 2.0: the 150 MHz grade <../runs/11-release-2.0.rst>`__
     - at c0d6e54, ``make signoff`` signs off ``psoct_engine_150`` first
   * - 1.2
     - b484568
     - 120 MHz
     - `Release 1.2: functional ECO for a uniformity threshold <../runs/10-release-1.2-eco.rst>`__
     - ``make signoff`` builds release 1.1's layout, then the ECO layout
       (``psoct_engine_eco1``). ``make eco-views`` writes its views.
   * - 1.1
     - 5747df5
     - 120 MHz
     - `Release 1.1: clock gating at the register groups <../runs/09-release-1.1.rst>`__
     - ``make signoff``, ``make views views-check``
   * - 1.0
     - df9d972
     - 120 MHz
     - `Release 1.0 <../runs/08-release-1.0.rst>`__
     - ``make signoff``, ``make views views-check``

Release 4.1
-----------

Release 4.1 rebuilds the three products with two changes. A line start now
takes ``CTRL`` as it stands in the cycle after the port takes its start bin,
from a start tag that each entry of ingress's input buffer holds. Before, a
line took ``CTRL`` when ingress took its start bin from that buffer, which
could be any number of cycles later. The transfers between ``clk`` and
``s_axil_aclk`` are closed for 0.15 ns of skew between the two clock pins
either way. The run record *Release 4.1: the line start's CTRL sample and
the clock pins' skew* gives the cause, the fix, the figures before and
after, and the verdicts, and the README's table gives the figures of run R10
(``make signoff`` on a clean checkout of 53ecba4). No ECO or metal-change script was
written for release 4.1: the layouts were built anew, and release 2.1's metal
ECO runs at c0d6e54.

Targets and results of the 150 MHz grade
----------------------------------------

Each column comes from one clean run. Release 3.0 is run R6 (``make
signoff`` on a clean checkout of b27d42f beside the lock, empty build
folder), with ``make views views-check LAYOUT=compact`` and the ``--release``
runs on that build. Release 2.2 is run R4 (the same on 4956cca), with ``make
views views-check`` and ``signoff run signoff/psoct_engine_150_lp.toml
--release`` on that build, and runs R5 and R6 gave the same figures. Release
2.1 is run R3 (a clean checkout of c0d6e54), and release 2.0 is a clean
checkout of 67ae26c. The last column says which check gives the figure.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 3.0, compact derivative
     - Release 2.2
     - Release 2.1 (metal ECO)
     - Release 2.0, 150 MHz
     - From
   * - Core clock, setup at slow 1.08 V 125 C
     - 150 MHz (6.666 ns) from 2.0, 250 ps uncertainty, 5% OCV. Release 2.2
       keeps at least 2.1's +0.037 ns.
     - +0.071 ns
     - +0.058 ns
     - +0.037 ns
     - +0.038 ns
     - sign-off
   * - Hold at fast and slow
     - 50 ps uncertainty
     - +0.104 ns (fast, 0.3 ps under 2.1 at the AXI4-Lite inputs, padded to
       the flow's 0.1 ns), +0.275 ns (slow)
     - +0.108 ns (fast), +0.307 ns (slow)
     - +0.104 ns (fast), +0.311 ns (slow)
     - +0.104 ns (fast), +0.312 ns (slow)
     - sign-off
   * - AXI4-Lite clock
     - half the core clock, synchronous
     - met, no exception
     - met, no exception (``AXIS_NEGATE`` on ``s_axil_aclk``)
     - met, with a two-cycle path into ``AXIS_NEGATE`` (exception with
       assertions)
     - met in the same run
     - sign-off
   * - Scan shift mode
     - 25 MHz
     - setup +13.80 ns, hold +0.104 ns
     - setup +14.72 ns, hold +0.108 ns
     - setup +14.89 ns, hold +0.104 ns
     - setup +14.90 ns, hold +0.104 ns
     - sign-off
   * - Port budgets
     - 3.75 ns input stream, 3.3 ns output stream, 9.2 ns AXI4-Lite
     - met, views within 7 ps of the block, and the block timed with the
       views gives sign-off's slacks. Worst +0.621 ns (``m_axis_tready``).
     - met, views within 9 ps of the block, and the block timed with the
       views gives sign-off's slacks. Worst +0.294 ns (``m_axis_tready``).
     - met, views within 8 ps of the block, and the block timed with the
       views gives sign-off's slacks. Worst +0.737 ns (``m_axis_tready``).
     - met, views within 9 ps of the block. Worst +0.733 ns
       (``m_axis_tready``).
     - sign-off, views check
   * - Power, sustained workload, typical
     - at most 74.0 mW for 2.2's own goal, 81.25 mW for the grade (2.0, 2.1,
       2.2 and 3.0)
     - 78.23 mW (at most 81.25)
     - 79.16 mW, goal missed (open)
     - 81.06 mW
     - 81.01 mW
     - sign-off
   * - Pixel interval
     - 4 cycles
     - 4.0
     - 4.0
     - 4.0
     - 4.0 (``bench_pixel_cycles``)
     - bench workload
   * - A-line period
     - at most 3,000 cycles
     - 2,560.4
     - 2,560.4
     - 2,560.4
     - 2,560.4 (``bench_line_cycles``)
     - bench workload
   * - Bit-exact against the model
     - RTL and netlist
     - every bench run, the mirror and threshold runs on the RTL, the
       synthesized and the final netlist
     - every bench run, the mirror and threshold runs on the RTL, the
       synthesized and the final netlist
     - every bench run, the mirror and threshold runs on the patched RTL,
       the patched release netlist and the ECO's final netlist
     - every bench run and the threshold run on the RTL, the synthesized and
       the final netlist
     - sign-off
   * - Static IR drop
     - at most 3% per rail
     - 0.44% (5.3 mV)
     - 0.49% (5.9 mV)
     - 0.48%
     - 0.48% (5.8 mV)
     - sign-off
   * - Current density
     - technology LEF limits
     - worst 37.6% (Metal1)
     - worst 46.9% (Metal1)
     - worst 40.1% (Metal1, run R3)
     - worst 40.1% (Metal1)
     - own check
   * - Outline and pins
     - die at most 4,286.4 x 1,077.3 um, and 2.0 drops into release 1.2's
       place. Release 3.0 at most 3,694,191 um2 and 3,844.0 x 961.0 um, a
       4:1 strip.
     - 3,843.84 x 960.12 um (3,690,548 um2), die and all 255 pins equal to
       its pin plan
     - die and all 255 pins equal to release 1.2's
     - unchanged. Base layers, pins, order, outline and tree frozen
       (sign-off ``frozen``), pins equal to release 1.2's.
     - 4,286.40 x 1,077.30 um, die and all 255 pins equal to release 1.2's
     - own check
   * - Global-route overflow
     - none
     - 0
     - 0
     - 0
     - 0
     - sign-off
   * - DRC, LVS
     - clean
     - 0 markers (main rules), LVS clean
     - 0 markers (main rules), LVS clean
     - 0 markers (main rules), LVS clean
     - 0 markers (main rules), LVS clean
     - sign-off
   * - Size
     - about 31,000 cells planned
     - the same netlist, 85,656 placed cells (86,564 in 2.2)
     - 69,351 cells, 6,487 flip-flops, 92 clock gates, 384 spare cells
     - no cell added, removed, moved or resized. 60 of 384 spare cells used,
       120 nets rerouted (at most 130).
     - 68,368 cells, 6,478 flip-flops, 86 clock gates, 384 spare cells
       (planned size corrected to about 68,000)
     - sign-off
   * - Coverage, mutants
     - limits of the specification
     - as release 2.2 (the same RTL and bench)
     - 100% lines (1,118), 99.5% branches (429 of 431). Mutants 100% (30 of
       30) and 95% of control (19 of 20).
     - 100% lines (1,246), 98.8% branches (424 of 429). Mutants 93.3% (28 of
       30) and 95% of control (19 of 20), run R3.
     - 100% lines, 99.0% branches. Mutants 93.3% and 95%.
     - sign-off

Release 3.0
-----------

Release 3.0 is the compact derivative of the 150 MHz grade
(``psoct_engine_150_compact``). It takes release 2.2's RTL (frozen at
a6b4031), netlist, ports, clocks, modes, SRAMs and spare cells into a 4:1
strip of 3,843.84 x 960.12 um, the largest die on the grid within its die
goals (3,694,191 um2, 3,844.0 x 961.0 um). The plan is section Compact
derivative of *psoct_engine specification*, and its review is entries 57 to
65 of *Design review*. The SRAMs keep release 1.2's topology, and the pins
keep release 1.2's sides and order at the positions that the outline gives.
The cells place freely. Placement regions by unit were tried at placement,
global route and through routing, and each placed worse. Both layouts come
from one synthesis and are built by one ``make signoff``, release 2.2's in
``build/`` and the derivative's in ``build/compact/`` (``LAYOUT=compact``
for any layout target). Its configuration is
``signoff/psoct_engine_150_compact.toml``, with the grade's limits and its
die goals.

.. image:: ../runs/images/15-release-3.0-compact.png
   :width: 100%

Routed layout of the compact derivative, with the registers and SRAMs of
ingress (green), compensation (yellow), averaging network (teal),
differential stage (pink), recursion (orange), egress (olive), register
file (brown), and the spare cells (blue).

Run R6 was ``make signoff`` on a clean checkout of b27d42f beside the lock,
on an empty build folder (58 min 11 s, exit 0). It ended:

.. code-block:: text

   SIGNOFF PASS psoct_engine_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN psoct_engine_150_lp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS psoct_engine_150_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock and the record were judged in every run, and every own check passed
on both layouts (the derivative's current density worst 37.6% on Metal1, its
pins equal to its pin list). The mirror and threshold runs passed on the RTL
and both netlists of each layout. On that build ``make views views-check``
and ``make views views-check LAYOUT=compact`` passed at both corners, and
``signoff run ... --release`` ended ``SIGNOFF PASS`` for
``psoct_engine_150`` and for ``psoct_engine_150_compact`` (30 passed each).
The derivative draws 78.23 mW against 79.16 mW for release 2.2's layout,
with 5.6% less wire and 19% fewer repair and hold buffers (*Release 3.0:
the compact derivative*). CI from a clean
clone with an empty HOME passed at f2af5a4 (14 min 21 s), and later commits
change documents and run records only.

Closed in release 3.0:

* the derivative at the grade's limits in its first outline, with the die
  goals met
* its plan and review
* setup and hold in both modes at every corner, setup +0.071 ns against
  release 2.2's +0.058 ns and hold +0.104 ns against +0.108 ns (the hold is
  0.3 ps under release 2.1's +0.104 ns on the AXI4-Lite input paths, which
  the flow's hold repair pads to 0.1 ns)
* power of 78.23 mW, and wire 5.6% shorter than release 2.2's
* its own checks, pin list, views and release run, and CI through its
  placement

Nothing of the derivative's own stayed open beyond the two points below.
The items under `Open on main`_ concern it as well.

* Free placement leaves egress in the band under the western history pair,
  about 1.9 mm from its output pins, and the recursion west of the
  differential stage. The port paths meet their budgets (worst
  ``m_axis_tready`` +0.621 ns), but a placement region for egress's port
  side alone, which might shorten them further, was not tried.
* Its clock tree is 0.13 ns longer than release 2.2's at the tree, and the
  cause was not traced beyond the denser sinks.

Release 2.2
-----------

Release 2.2 folds release 2.1's function into the sources and cuts the
power of the 150 MHz grade. ``CTRL.AXIS_NEGATE`` is an ordinary ``CTRL`` bit
on ``s_axil_aclk``, held and issued with ``UNIFORMITY_MIN``. The phase
register, its two-cycle exception and the metal ECO stage are therefore gone
from main, and two groups of spare cells nearest the register file now have
their flip-flops on ``s_axil_aclk``. The bench and cases are the locked ones
of release 2.1. The sign-off configurations are
``signoff/psoct_engine_150.toml``, with the 150 MHz limits, and
``signoff/psoct_engine_150_lp.toml``, with a power goal of 74.0 mW.

The power plan is section Release 2.2 power plan of *psoct_engine
specification*, and its review is entries 48 to 56 of *Design review*. It
put 343 idle register bits behind clock gates, reworked the operand selects
of the differential stage and the recursion, and isolated the averaging
network's squarers in their idle cycles. The flow, synthesis and clock-tree
attempts gained nothing and are not kept. The early SRAM clocks now search
the plain tree for a net with room where the nets above an SRAM are full,
because a changed tree had made the flow stop there.

.. image:: images/layout.png
   :width: 100%

Routed layout of release 2.2, with the registers and SRAMs of ingress
(green), compensation (yellow), averaging network (teal), differential stage
(pink), recursion (orange), egress (olive), register file (brown), and the
spare cells (blue).

The RTL is frozen at a6b4031. Run R4 was ``make signoff`` on a clean
checkout of 4956cca beside the lock, on an empty build folder (36 min 28 s,
exit 0), and it ended:

.. code-block:: text

   SIGNOFF OPEN psoct_engine_150_lp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The lock (3 of 3) and the record (17 of 17) passed, and the power goal
(79.162 against at most 74) was the only open item. Every own check passed,
and the mirror and threshold runs passed on the RTL and both netlists. On
that build ``make views views-check`` passed at both corners (the models
within 9 ps of the block, the block's slack through the views equal to
sign-off's). ``signoff run signoff/psoct_engine_150_lp.toml --release``
ended ``SIGNOFF FAIL`` with the power goal as the only failed item (29
passed, lock included), since a release run allows nothing open. The record
rows were written by ``--record`` on the build of the same RTL and flow,
which R4 rebuilt with the same figures. Later commits change documents, the
run list and the CI list of formal mutant checks only, and CI from a clean
clone with an empty HOME passed at 767e350 (15 min 30 s) and at 2bd3035 (15
min 37 s).

Release 2.2 was then signed off at the 150 MHz grade's limits (*Release 2.2
at the 150 MHz grade's limits*).
``signoff/psoct_engine_150.toml`` came back with the locked grade limits, its
record rows were renewed with ``--record`` on run R4's build, and ``make
signoff`` judges the layout under both configurations. Run R5 was ``make
signoff`` on a clean checkout of 6051156 beside the lock, on an empty build
folder (54 min 21 s, exit 0):

.. code-block:: text

   SIGNOFF PASS psoct_engine_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN psoct_engine_150_lp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/psoct_engine_150.toml --release`` on that build ended
``SIGNOFF PASS psoct_engine_150: 30 passed``, with the lock, goals and record
judged. The figures are run R4's, figure for figure, and run R6 gave them
again.

Closed in release 2.2:

* release 2.1's function folded into the sources, with the locked bench and
  cases unchanged and the lock judged
* ``AXIS_NEGATE`` without its phase register or exception, and the spare
  groups nearest the register file on ``s_axil_aclk``
* the power plan and its review
* timing, DRC, LVS, IR drop, outline and pins at the 150 MHz limits, and the
  views
* sign-off and the release bars at the 150 MHz grade's limits
  (``psoct_engine_150``)

Open in release 2.2:

* The power goal of 74.0 mW, and with it the release bars of
  ``psoct_engine_150_lp``. Release 2.2 draws 79.16 mW, 5.2 mW over, after
  the plan and three further attempts (*Release 2.2: power of the 150 MHz
  grade*). What remains is the flip-flops of the arithmetic units that load
  in every working cycle, the logic of those units with its repair, and the
  SRAMs, whose every access is used. Going lower needs the arithmetic to do
  its work in fewer register loads, a redesign of the units. The goal stands
  open in ``signoff/pending`` with this figure. Setup and hold keep more than
  release 2.1's margins.
* No register-by-register proof of release 2.2's RTL against release 2.1's
  was made, because the power measures change some registers' next-state
  functions while keeping every value. The unit testbenches, the locked
  bench on the RTL and both netlists, and sign-off's ``equiv`` and ``rtl``
  stand instead (section Release 2.2 of *Verification plan*).

Release 2.1
-----------

Release 2.1 is commit c0d6e54, and its figures come from run R3, a rebuild
on a clean checkout of it. Release 2.1 adds ``CTRL.AXIS_NEGATE`` (bit 24). A
line whose bit is set leaves with every axis angle replaced by (4096 - a)
mod 4096, for a catheter or optical path that sees the axis with the
opposite handedness. It is a metal-only ECO on release 2.0's final layout,
made by rewiring 60 of its 384 spare cells and 12 existing pins. The release
2.0 sources stay as they are, the RTL, model and bench changes are patches in
``eco/``, and the layout patch is the table ``eco/layout_patch.tsv``. The
plan is section Release 2.1 metal ECO of *psoct_engine specification*, and
its review is entries 42 to 47 of *Design review*.

The stage (``flow/metal_eco.tcl``) applies the table by name, routes only its
nets on Metal1 to Metal4 while every other net is held as special wire, and
joins the result into the release DEF. The masks from Via4 up and every base
layer are release 2.0's (``make eco-masks``, a layer-by-layer XOR of the two
GDS files). The field sits on a ``clk`` spare flip-flop and loads only on the
``s_axil_aclk`` edge, through a phase register.
``constraints/axis_negate.sdc`` gives the write two ``clk`` cycles, covered
by two assertions in the register file.

Run R3 was ``make signoff`` on a clean checkout of c0d6e54 (76 min). It
ended ``SIGNOFF PASS psoct_engine_150`` (29 passed) and ``SIGNOFF PASS
psoct_engine_150_eco1`` (30 passed, with frozen, goals 11 of 11, record,
equiv, rtl, drc, lvs, slack and power among them). The own checks on the
ECO's database passed, the mirror and threshold runs passed on the patched
RTL and both netlists, and the patch and tie proofs passed with their
failing cases. On that build ``make views views-check`` passed at both
corners (models within 8 ps of the block, the block's slack through the
views equal to sign-off's), and ``signoff run
signoff/psoct_engine_150_eco1.toml --release`` ended ``SIGNOFF PASS`` (30
passed). Run R2 (d9e16c3) gave the same verdicts. Run R1 (5afe8ff) had passed
every check of the ECO's configuration but ``record``, whose rows were not
yet committed.

The views' SPEF files are now extracted by OpenROAD from the views' DEF, as
sign-off extracts them, and equal sign-off's. Those of release 2.0 and of
the first release 2.1 views came from the flow's own extraction, with about
8% more capacitance a net, and timed the block at -0.023 ns (2.0) and -0.024
ns (2.1) of setup slack at the slow corner where sign-off gives +0.038 and
+0.037 ns. ``make views-check`` now holds the block's slack through the views
to the sign-off report's (``scripts/views_signoff_match.py``, with a failing
case). A top that times the block with release 2.0's views should allow for
the 61 ps, or take release 2.1's views.

Closed in release 2.1:

* the register field with its model, patched bench, mirror run and cases
* the ECO plan and its review (entries 42 to 47)
* the layout patch and its proofs
* the metal ECO stage with the masks from Via4 up and every base layer held
* sign-off of both layouts at the release bars, and the views from the ECO's
  database
* the locked bench and cases unchanged

One item stayed open in release 2.1. Its two-cycle path into the field is violated by an
at-speed scan capture that pulses ``clk`` and ``s_axil_aclk`` out of their
functional ratio (review entry 45). Main has the field on ``s_axil_aclk`` and
no such path.

Release 2.0
-----------

Release 2.0 is the block at 150 MHz with release 1.2's function, in the same
outline and pins. The release 1.2 patches were folded into the sources
first, so the RTL, model and bench hold ``CTRL.UNIFORMITY_MIN`` and the bench
equals the locked one. The plan is section 150 MHz grade of *psoct_engine
specification*, and its review is entries 31 to 41 of *Design review*.

The trial at 6.666 ns failed in seven path classes. The SRAM reads, whose
access time exceeds the period, are fixed by clocking each SRAM from a
higher level of the tree (``flow/sram_clock.tcl``). The core reset's
recovery across the strip is fixed by a release register for each unit, and
the ``m_axis_tready`` path to the line counter by a registered last-beat
event. The arithmetic was closed by the flow once the clock tree had fewer
levels. Registered selects in the four arithmetic units were built and
measured, and taken out again because they cost 7.6 mW for no gain at
sign-off. The routed layout goes through a scripted timing ECO stage on its
own database with sign-off's parasitics (``flow/eco.mk``). 32 groups of
spare cells are in the final netlist.

Commit 67ae26c is release 2.0. From a clean checkout of it on an empty build
folder, ``make signoff`` ended ``SIGNOFF PASS`` for ``psoct_engine_150`` (29
passed, the power goal and the record among them) with every own check
passing and the threshold run passing on the RTL and both netlists (36 min).
The rows of ``runs/signoff.csv`` were written by ``signoff run
signoff/psoct_engine_150.toml --record`` on the build of an earlier clean
checkout, cc5a554, whose design and flow are the same. On the build of
67ae26c, ``make views views-check`` passed at both corners (models within 9
ps of the block) and ``signoff run signoff/psoct_engine_150.toml --release``
ended ``SIGNOFF PASS`` (29 passed). ``signoff lock`` passes in the working
checkout beside the lock, and CI passed on a clean clone with an empty HOME
in about 12 minutes.

Closed in release 2.0: the 150 MHz timing at every corner and mode, the power
goal (81.01 mW against 81.25, a margin of 0.3%), the outline and pins of
release 1.2, the plan and its review, the locked bench and cases of release
1.2, and the views.

Not as asked in release 2.0:

* The power goal is met with 0.24 mW to spare, so a later change that adds
  switching will likely need power work first.
* The timing ECO stage's setup repair changed nothing on a layout 0.098 ns
  short, so the routed layout must meet setup before it, and the stage is
  not relied on for setup. On the release layout it only padded hold ends.
* Release 2.0's views, as delivered at 67ae26c, carry a SPEF with about 8%
  more capacitance than sign-off's. Timed with it, the block reads -0.023 ns
  of setup slack at the slow corner. Release 2.1's views replace them, and
  the release 2.0 commit is left as it was.

Release 1.2
-----------

Release 1.2 adds ``CTRL.UNIFORMITY_MIN`` (bits 23:16, reset 0). Every pixel
of a line whose uniformity is below the value that ``CTRL`` held at the
line's start is sent with retardation and axis at zero. It is made as an
ECO. The release 1.1 RTL, model, bench and scripts are unchanged, and the
changes are patches in ``eco/`` that make applies to a copy in
``build/eco/src``. ``make eco-layout`` brings the patch into release 1.1's
routed database (``flow/eco/``) with 217 copied cells, 24 scan flip-flops on
nearby clock leaves and chains, repair on the touched nets only and
incremental routing. The plan is section Release 1.2 ECO of *psoct_engine
specification*, and its review is entries 25 to 30 of *Design review*. The
ECO has its own sign-off configuration, ``signoff/psoct_engine_eco1.toml``,
with the same limits, a ``[frozen]`` table against release 1.1's routed DEF
and goals on the frozen figures.

From a clean checkout of b484568 on an empty build folder, ``make signoff``
ended ``SIGNOFF PASS`` for ``psoct_engine`` (29 passed) and for
``psoct_engine_eco1`` (30 passed, the frozen check and the ECO's goals among
them). The threshold run passed on the RTL and both netlists, and every own
check passed on both databases. On a clean checkout of f01b6b4, whose
design, scripts and configuration are the same, ``make eco-views`` wrote and
checked the views of the ECO database (the models within 10 ps of the block
at every port path, both corners), and ``signoff run
signoff/psoct_engine_eco1.toml --release`` ended ``SIGNOFF PASS``. Later
commits change only documents and records. Release 1.1 (5747df5) still
builds, and ``make signoff`` rebuilds its database first.

Closed in release 1.2: the register field with its model, bench run and
cases, the ECO plan and its review, the proof that the ECO with the field
held at 0 equals release 1.1 at every output (``make equiv-eco-tie``, with
its case), the ECO stage with its frozen check and goals, sign-off of both
layouts, the views from the ECO database, and the locked bench and cases
unchanged.

Not as asked in release 1.2:

* Sign-off's ``equiv`` of the ECO compares the final netlist with the
  release's synthesized netlist carrying the same patch, not with the fresh
  synthesis of the patched RTL. Against the fresh synthesis it left 39
  registers of ``u_comp`` undecided after about 20 minutes, because that
  synthesis built the multipliers differently. The team's equivalence
  checker proves both the patched netlist and the final netlist equal to the
  fresh synthesis (``make eco-checks``).
* The threshold run is the only run of a third configuration
  (``psoct_engine_eco1_threshold``, design, bench and gatesim), because the
  locked bench already has the twelve runs that a design may list.

Release 1.1
-----------

Release 1.1 cuts the power on the sustained workload from 78.6 mW to 61.9 mW
with 82 clock gates at the register groups, below the four unit gates of
release 1.0. Each gate's enable is the old load condition of its group, so
every port shows the same values in every cycle, and the equivalence checker
proves the RTL equal to that of release 1.0 with the gates read as enables
(``make equiv-release``). The plan is section Clock gating of *psoct_engine
specification*, and its review is in *Design review*. The RTL is frozen at
47630b6, and commit 5747df5 adds the renewed sign-off record.

From a clean checkout of 5747df5 on an empty build folder, ``make signoff``
ended ``SIGNOFF PASS`` (29 passed, the power goal among them) with all own
checks passing. ``make views views-check`` passed at both corners (the models
within 9 ps of the block at every port), and ``signoff run
signoff/psoct_engine.toml --release`` ended ``SIGNOFF PASS``. Later commits
change only documents, records and tests.

Closed in release 1.1: the power goal (61.9 mW against at most 65), the
whole sign-off run with the locked bench and cases unchanged, the project's
own checks, the proof against release 1.0, coverage (100% lines, 99.0%
branches) and mutants (93.3% and 95%, the same three survivors as in release
1.0).

Release 1.0
-----------

Commit df9d972 is release 1.0. From a clean checkout on an empty build
folder, ``make signoff`` ended ``SIGNOFF PASS`` with all own checks passing,
``make views views-check`` wrote and checked every view (the models within
10 ps of the block at every port), and ``signoff run
signoff/psoct_engine.toml --release`` ended ``SIGNOFF PASS`` (29 passed).

Open on main
------------

These items stay open on main for release 4.1's layouts. Those that the project's own checks measure are listed in
``signoff/pending``.

* The kit's extra DRC rule sets are left out of a release of this size, as
  the sign-off command does above 10,000 cells. ``make drc-extra`` on the
  release 1.0 layout passed the main rule sets again (0 markers), but its
  extra rule deck had not finished after 5 hours on one core and was
  stopped, so its result is unknown (run record *Release 1.0*). They were not run on the
  layouts since.
* The block carries no metal fill, and its layers lie under the kit's
  minimum density (Metal5 6.4%). The top's fill must bring them up (section
  Metal fill and density of *psoct_engine integration notes*), and the item
  is ``block-metal-density`` in ``signoff/pending``.
* The ``d_now`` select mutant of earlier draws. Bit 8 of the select index
  makes the select undefined, which the two-state bench reads as the
  original (``mutant-d-now-index``). Release 2.2's own draw has all 30
  mutants caught. Of the two survivors of earlier draws that were proved
  equal to the design, ``read_pending`` of ``u_avg.u_hist3`` is still checked
  in CI (``make formal-sram-hold``). The other, ``loop_phase[2]`` of
  ``u_recur``, went with the operand select that it mutated, and its case
  left ``make formal-mutants``.
* The locked ``cells`` of 62,000, the same in the 150 MHz limits, is below
  the synthesized 70,033 of release 4.1 (69,351 in release 2.2, 68,368 in
  release 2.0). The size
  check's ceiling holds, and the specification derives the corrected planned
  size.
* The final netlist reaches the RTL through a chain of proofs. The sign-off
  run's ``equiv`` check proves it equal to the synthesized netlist, with no
  point left open, and ``make equiv`` proves the synthesized netlist equal to
  the RTL (in CI). Only the sign-off run's direct ``rtl`` check of the final
  netlist against the RTL leaves points to random cycles, 815 of 6,487
  registers' next states in release 2.2 (606 of 6,478 in release 2.0). The
  CI proof of the placed netlist takes the spare cells out of its copy first
  (``tools/remove_spares.py``), because the checker refuses registers
  without a partner.
* ``m_axis_tready`` reaches the output FIFO's read-side counter without a
  register at the port, in release 2.2's RTL, which the derivative shares.
  Its paths are timed against the 3.3 ns output budget.
* The RTL runs from random start states (``make tb-random-start``) fail 73
  of 600 runs on main, release 2.2's RTL and the deep-range derivative's
  alike, on the same seeds. The counters and staging registers that release
  2.2 put behind group clock gates keep their power-up values when the reset
  synchronizer's last stage powers up at 0 and never falls in simulation. A
  probe points to the simulation's edge-triggered reset rather than to the
  cells, whose reset acts on the level, but the simulator starts the
  netlist's flip-flops at 0, not at random, so no run on the netlist can
  show it (section Reset runs from random
  start states of the *Verification plan*).
* Global route of release 2.2's layout and of the compact derivative in
  release 4.1 ended with one gcell edge over its derated capacity, with free
  tracks left on it, and detailed routing finished with no violation. The
  deep-range derivative's ended with none.
* The record rows of release 4.1 renew only the figures that moved out of
  their band (wire length and the exceptions' figures); the others are
  release 4.0's, within 2% of release 4.1's.
* The compact derivative's SRAM clocks lead its registers by 0.96 to
  1.10 ns in release 4.1, under the 1.2 ns aim of the flow and over its
  0.85 ns floor. Sign-off's setup into the read registers holds.

The block is one level, so no flat timing across a hierarchy is needed.
