# psoct_engine

`psoct_engine` is the birefringence and optic-axis engine of a catheter
polarization-sensitive OCT processor. It takes one A-line of 1,024 depth bins
of Jones-matrix data from the FFT block, compensates it with a per-angle
calibration matrix, averages it over five A-lines and four depths, takes the
matrix logarithm of the local round-trip matrix with CORDICs and removes the
overlying rotation with a quaternion recursion. For every depth it sends
12-bit local retardation, 12-bit optic-axis angle and 8-bit uniformity to the
scan converter, one pixel every four cycles. Release 2.0 runs at 150 MHz, a
50 kHz A-line rate; releases 1.0 to 1.2 ran at 120 MHz (40 kHz). Release 2.2
is the same 150 MHz grade with its power cut from 81.06 to 79.16 mW, short
of its 74 mW goal, and signed off at the grade's limits. Release 3.0 adds a
compact derivative of the grade: the same netlist in a strip of 80% of the
die. A register
field (`CTRL.UNIFORMITY_MIN`, from release 1.2) blanks the retardation and
axis of pixels whose uniformity is below a threshold, and another
(`CTRL.AXIS_NEGATE`, from release 2.1) mirrors the axis angle of a line. It is one flat block in
IHP SG13G2 with seven 512x64 SRAMs, placed as a 4:1 strip between the FFT
block (north) and the scan converter (south).

![Routed layout of the compact derivative (release 3.0): registers and SRAMs of ingress (green), compensation (yellow), averaging network (teal), differential stage (pink), recursion (orange), egress (olive), register file (brown), and the spare cells (blue)](runs/images/15-release-3.0-compact.png)

![Routed layout of release 2.2: registers and SRAMs of ingress (green), compensation (yellow), averaging network (teal), differential stage (pink), recursion (orange), egress (olive), register file (brown), and the spare cells (blue)](doc/images/layout.png)

## Targets and results

Main builds two products from one synthesis: release 2.2's layout in the 150
MHz grade's outline (`build/`) and the compact derivative of release 3.0
(`build/compact/`, runs/15-release-3.0-compact.rst), whose configuration is
`signoff/psoct_engine_150_compact.toml`, with the grade's limits and its die
goals. The figures of both come from `make signoff` on a clean checkout of
b27d42f placed beside the lock, with an empty build folder (run R6 of run
record 15), and from `make views views-check`, `make views views-check
LAYOUT=compact` and the `--release` runs on that build.

Release 2.2 is in runs/13-release-2.2-power.rst and runs/14-release-2.2-grade-limits.rst. Its sources carry
release 2.1's function, so `CTRL.AXIS_NEGATE` is an ordinary `CTRL` bit, and
its sign-off configurations are `signoff/psoct_engine_150.toml`, with the
150 MHz limits, and `signoff/psoct_engine_150_lp.toml`, with a power goal of
74.0 mW. Release 2.2's figures are the same in run R6 and came first from
`make signoff` on a clean checkout of 4956cca placed beside the lock,
with an empty build folder (run R4 of that record), and from `make views
views-check` and `signoff run signoff/psoct_engine_150_lp.toml --release` on
that build. Releases 2.0 and 2.1 are rebuilt from c0d6e54 (see below), where
their make targets and configurations are.

| Target | Specification | Release 3.0, compact derivative | Release 2.2 | Release 2.1 (metal ECO) | Release 2.0, 150 MHz | Run |
| --- | --- | --- | --- | --- | --- | --- |
| Core clock, setup at slow 1.08 V 125 C | 150 MHz (6.666 ns) from 2.0; 250 ps uncertainty, 5% OCV; 2.2 keeps at least 2.1's +0.037 ns | +0.071 ns | +0.058 ns | +0.037 ns | +0.038 ns | 15, 13, 12, 11 |
| Hold at fast and slow | 50 ps uncertainty | +0.104 ns (fast, 0.3 ps under 2.1 at the AXI4-Lite inputs, padded to the flow's 0.1 ns), +0.275 ns (slow) | +0.108 ns (fast), +0.307 ns (slow) | +0.104 ns (fast), +0.311 ns (slow) | +0.104 ns (fast), +0.312 ns (slow) | 15, 13, 12, 11 |
| AXI4-Lite clock | half the core clock, synchronous | met, no exception | met, no exception (AXIS_NEGATE on s_axil_aclk) | met, with a two-cycle path into AXIS_NEGATE (exception with assertions) | met in the same run | 15, 13, 12, 11 |
| Scan shift mode | 25 MHz | setup +13.80 ns, hold +0.104 ns | setup +14.72 ns, hold +0.108 ns | setup +14.89 ns, hold +0.104 ns | setup +14.90 ns, hold +0.104 ns | 15, 13, 12, 11 |
| Port budgets | 3.75 ns input stream, 3.3 ns output stream, 9.2 ns AXI4-Lite | met; views within 7 ps of the block, and the block timed with the views gives sign-off's slacks; worst +0.621 ns (`m_axis_tready`) | met; views within 9 ps of the block, and the block timed with the views gives sign-off's slacks; worst +0.294 ns (`m_axis_tready`) | met; views within 8 ps of the block, and the block timed with the views gives sign-off's slacks; worst +0.737 ns (`m_axis_tready`) | met; views within 9 ps of the block; worst +0.733 ns (`m_axis_tready`) | 15, 13, 12, 11 |
| Power, sustained workload, typical | at most 74.0 mW for 2.2's own goal, 81.25 mW for the grade (2.0, 2.1, 2.2 and 3.0) | 78.23 mW (at most 81.25) | 79.16 mW, goal missed (open) | 81.06 mW | 81.01 mW | 15, 13, 12, 11 |
| Pixel interval | 4 cycles | 4.0 | 4.0 | 4.0 | 4.0 (`bench_pixel_cycles`) | bench workload |
| A-line period | at most 3,000 cycles | 2,560.4 | 2,560.4 | 2,560.4 | 2,560.4 (`bench_line_cycles`) | bench workload |
| Bit-exact against the model | RTL and netlist | every bench run, the mirror and threshold runs on the RTL, the synthesized and the final netlist | every bench run, the mirror and threshold runs on the RTL, the synthesized and the final netlist | every bench run, the mirror and threshold runs on the patched RTL, the patched release netlist and the ECO's final netlist | every bench run and the threshold run on the RTL, the synthesized and the final netlist | 15, 13, 12, 11 |
| Static IR drop | at most 3% per rail | 0.44% (5.3 mV) | 0.49% (5.9 mV) | 0.48% | 0.48% (5.8 mV) | 15, 13, 12, 11 |
| Current density | technology LEF limits | worst 37.6% (Metal1) | worst 46.9% (Metal1) | worst 40.1% (Metal1, run R3) | worst 40.1% (Metal1) | own check on 15, 13, 12, 11 |
| Outline and pins | die at most 4,286.4 x 1,077.3 um, 2.0 drops into release 1.2's place; 3.0 at most 3,694,191 um2, 3,844.0 x 961.0 um, a 4:1 strip | 3,843.84 x 960.12 um (3,690,548 um2); die and all 255 pins equal to its pin plan | die and all 255 pins equal to release 1.2's | unchanged: base layers, pins, order, outline and tree frozen (sign-off `frozen`), pins equal to release 1.2's | 4,286.40 x 1,077.30 um, die and all 255 pins equal to release 1.2's | own check on 15, 13, 12, 11 |
| Global-route overflow | none | 0 | 0 | 0 | 0 | 15, 13, 12, 11 |
| DRC, LVS | clean | 0 markers (main rules), LVS clean | 0 markers (main rules), LVS clean | 0 markers (main rules), LVS clean | 0 markers (main rules), LVS clean | 15, 13, 12, 11 |
| Size | about 31,000 cells planned | the same netlist; 85,656 placed cells (86,564 in 2.2) | 69,351 cells, 6,487 flip-flops, 92 clock gates, 384 spare cells | no cell added, removed, moved or resized; 60 of 384 spare cells used; 120 nets rerouted (at most 130) | 68,368 cells, 6,478 flip-flops, 86 clock gates, 384 spare cells (planned size corrected to about 68,000) | 15, 13, 12, 11 |
| Coverage, mutants | limits of the specification | as release 2.2 (the same RTL and bench) | 100% lines (1,118), 99.5% branches (429 of 431); mutants 100% (30 of 30) and 95% of control (19 of 20) | 100% lines (1,246), 98.8% branches (424 of 429); mutants 93.3% (28 of 30) and 95% of control (19 of 20), run R3 | 100% lines, 99.0% branches; 93.3% and 95% | 15, 13, 12, 11 |

## Release 3.0

Release 3.0 is the compact derivative of the 150 MHz grade
(`psoct_engine_150_compact`): release 2.2's RTL (frozen at a6b4031),
netlist, ports, clocks, modes, SRAMs and spare cells in a 4:1 strip of
3,843.84 x 960.12 um, the largest die on the grid within its die goals
(3,694,191 um2, 3,844.0 x 961.0 um). The plan is section Compact derivative
of doc/specification.rst, its review entries 57 to 65 of
doc/design_review.rst. The SRAMs keep release 1.2's topology, the pins
release 1.2's sides and order at the positions that the outline gives, and
the cells place freely: placement regions by unit were tried at placement,
global route and through routing, and each placed worse. Both layouts come
from one synthesis and are built by one `make signoff`, release 2.2's in
`build/` and the derivative's in `build/compact/` (`LAYOUT=compact` for any
layout target).

From a clean checkout of b27d42f beside the lock on an empty build folder
(run R6, 58 min 11 s, exit 0), `make signoff` ended:

    SIGNOFF PASS psoct_engine_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN psoct_engine_150_lp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS psoct_engine_150_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the lock and the record judged in every run and every own check passing
on both layouts (the derivative's current density worst 37.6% on Metal1, its
pins equal to its pin list), and the mirror and threshold runs passing on
the RTL and both netlists of each layout. On that build `make views
views-check` and `make views views-check LAYOUT=compact` passed at both
corners, and `signoff run ... --release` ended `SIGNOFF PASS` for
`psoct_engine_150` and for `psoct_engine_150_compact` (30 passed each). The
derivative draws 78.23 mW against 79.16 for release 2.2's layout, with 5.6%
less wire and 19% fewer repair and hold buffers (runs/15-release-3.0-compact.rst).
CI from a clean clone with an empty HOME passed at f2af5a4 (14 min 21 s);
later commits change documents and run records only.

Closed: the derivative at the grade's limits in its first outline, with the
die goals met; its plan and review; setup and hold in both modes at every
corner (setup +0.071 ns against release 2.2's +0.058 ns, hold +0.104 ns
against +0.108 ns; the hold is 0.3 ps under release 2.1's +0.104 ns on the
AXI4-Lite input paths, which the flow's hold repair pads to 0.1 ns); power
78.23 mW; wire 5.6% shorter than release 2.2's; its own checks, pin list,
views and release run; CI through its placement. Open: nothing of the
derivative's own; the items below that concern both layouts.

## Release 2.2

Release 2.2 folds release 2.1's function into the sources and cuts the
power of the 150 MHz grade. `CTRL.AXIS_NEGATE` is an ordinary `CTRL` bit on
`s_axil_aclk`, held and issued with `UNIFORMITY_MIN`, so the phase register,
its two-cycle exception and the metal ECO stage are gone from main, and two
groups of spare cells nearest the register file now have their flip-flops on
`s_axil_aclk`. The bench and cases are the locked ones of release 2.1. The
power plan is section Release 2.2 power plan of doc/specification.rst, its
review entries 48 to 56 of doc/design_review.rst. It put 343 idle register
bits behind clock gates, reworked the operand selects of the differential
stage and the recursion, and isolated the averaging network's squarers in
their idle cycles. The flow, synthesis and clock-tree attempts gained
nothing and are not kept. The early SRAM clocks now search the plain tree
for a net with room where the nets above an SRAM are full, which a changed
tree had made the flow stop on.

The RTL is frozen at a6b4031. From a clean checkout of 4956cca beside
the lock on an empty build folder, `make signoff` (36 min 28 s, exit 0) ended:

    SIGNOFF OPEN psoct_engine_150_lp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

with the lock (3 of 3) and the record (17 of 17) passing and the power
goal (79.162 against at most 74) as the only open item. Every own check
passed, and the mirror and threshold runs passed on the RTL and both
netlists. On that build `make views views-check` passed at both corners (the
models within 9 ps of the block, the block's slack through the views equal
to sign-off's), and `signoff run signoff/psoct_engine_150_lp.toml --release`
ended `SIGNOFF FAIL` with the power goal as the only failed item (29 passed,
lock included), since a release run allows nothing open. Release 2.2 is
therefore not signed off at the release bars. The record rows were written
by `--record` on the build of the same RTL and flow, which R4 rebuilt with
the same figures. Later commits change documents, the run list and the CI
list of formal mutant checks only, and CI from a
clean clone with an empty HOME passed at 767e350 (15 min 30 s) and at
2bd3035 (15 min 37 s).

The goal of 74.0 mW is missed by 5.2 mW after the plan and three further
attempts, and stands open in `signoff/pending` with this figure. Setup and
hold keep more than release 2.1's margins.

Release 2.2 is signed off at the 150 MHz grade's limits
(runs/14-release-2.2-grade-limits.rst). `signoff/psoct_engine_150.toml` is
back with the locked grade limits, its record rows were renewed with
`--record` on run R4's build, and `make signoff` judges the layout under
both configurations. From a clean checkout of 6051156 beside the lock on an
empty build folder (run R5, 54 min 21 s, exit 0):

    SIGNOFF PASS psoct_engine_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN psoct_engine_150_lp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

and `signoff run signoff/psoct_engine_150.toml --release` on that build ended
`SIGNOFF PASS psoct_engine_150: 30 passed`, with the lock, goals and record
judged. The figures are run R4's, figure for figure.

Closed: release 2.1's function folded into the sources with the locked bench
and cases unchanged and the lock judged; `AXIS_NEGATE` without its phase
register or exception; the spare groups nearest the register file on
`s_axil_aclk`; the power plan and its review; timing, DRC, LVS, IR drop,
outline and pins at the 150 MHz limits; the views; sign-off and the release
bars at the 150 MHz grade's limits (`psoct_engine_150`). Open: the 74 mW power
goal, and with it the release bars of `psoct_engine_150_lp`.

## Release 2.1

Release 2.1 is commit c0d6e54 (runs/12-release-2.1-metal-eco.rst). To rebuild it, check that commit
out, link `build/` to an empty folder and run `make signoff`, which builds release 2.0's layout and
signs it off, then runs the metal ECO and signs that off; `make views views-check` and `signoff run
signoff/psoct_engine_150_eco1.toml --release` follow on that build. Its figures come from that
rebuild on a clean checkout (run R3).

Release 2.1 adds `CTRL.AXIS_NEGATE` (bit 24): a line whose bit is set leaves
with every axis angle replaced by (4096 - a) mod 4096, for a catheter or
optical path that sees the axis with the opposite handedness. It is a
metal-only ECO on release 2.0's final layout, made by rewiring 60 of its 384
spare cells and 12 existing pins. The release 2.0 sources stay as they are,
the RTL, model and bench changes are patches in `eco/`, and the layout patch
is the table `eco/layout_patch.tsv`. The plan is section Release 2.1 metal
ECO of doc/specification.rst, its review entries 42 to 47 of
doc/design_review.rst. The stage (`flow/metal_eco.tcl`) applies the table by
name, routes only its nets on Metal1 to Metal4 while every other net is held
as special wire, and joins the result into the release DEF. The masks from
Via4 up and every base layer are release 2.0's (`make eco-masks`, a
layer-by-layer XOR of the two GDS files). The field sits on a `clk` spare
flip-flop and loads only on the `s_axil_aclk` edge, through a phase register;
`constraints/axis_negate.sdc` gives the write two `clk` cycles, covered by two
assertions in the register file.

Verdicts of run R3 (clean checkout of c0d6e54, `make signoff`, 76 min):
`SIGNOFF PASS psoct_engine_150` (29 passed) and `SIGNOFF PASS
psoct_engine_150_eco1` (30 passed: frozen, goals 11 of 11, record, equiv, rtl,
drc, lvs, slack, power among them). The own checks on the ECO's database
passed, the mirror and threshold runs passed on the patched RTL and both
netlists, and the patch and tie proofs passed with their failing cases. On
that build, `make views views-check` passed at both corners (models within 8
ps of the block, the block's slack through the views equal to sign-off's)
and `signoff run signoff/psoct_engine_150_eco1.toml --release` ended
`SIGNOFF PASS` (30 passed). R2 (d9e16c3) gave the same verdicts. Run R1
(5afe8ff) had passed every check of the ECO's configuration but `record`,
whose rows were not yet committed.

The views' SPEF files are now extracted by OpenROAD from the views' DEF, as
sign-off extracts them, and equal sign-off's. Those of release 2.0 and of
the first release 2.1 views came from the flow's own extraction, with about
8% more capacitance a net, and timed the block at -0.023 ns (2.0) and -0.024
ns (2.1) of setup slack at the slow corner where sign-off gives +0.038 and
+0.037 ns. `make views-check` now holds the block's slack through the views
to the sign-off report's (`scripts/views_signoff_match.py`, with a failing
case). A top that times the block with release 2.0's views should allow
for the 61 ps, or take release 2.1's views.

Closed: the register field with its model, patched bench, mirror run and
cases; the ECO plan and its review (entries 42 to 47); the layout patch and
its proofs; the metal ECO stage with the masks from Via4 up and every base
layer held; sign-off of both layouts at the release bars; the views from the
ECO's database; the locked bench and cases unchanged.

## Release 2.0

Release 2.0 is the block at 150 MHz with release 1.2's function, in the same
outline and pins. The release 1.2 patches were folded into the sources
first, so the RTL, model and bench hold `CTRL.UNIFORMITY_MIN` and the bench
equals the locked one. The plan is section 150 MHz grade of
doc/specification.rst, its review entries 31 to 41 of doc/design_review.rst.
The trial at 6.666 ns failed in seven path classes. The SRAM reads, whose
access time exceeds the period, are fixed by clocking each SRAM from a
higher level of the tree (`flow/sram_clock.tcl`). The core reset's recovery
across the strip is fixed by a release register for each unit, and the
`m_axis_tready` path to the line counter by a registered last-beat event.
The arithmetic was closed by the flow once the clock tree had fewer levels.
Registered selects in the four arithmetic units were built and measured, and
taken out again because they cost 7.6 mW for no gain at sign-off. The
routed layout goes through a scripted timing ECO stage on its own database
with sign-off's parasitics (`flow/eco.mk`). 32 groups of spare cells are in
the final netlist.

Release 2.0 is rebuilt from c0d6e54 as well, whose `make signoff` signs off
`psoct_engine_150` first, or from its own commit 67ae26c.

Commit 67ae26c is release 2.0. From a clean checkout of it on an empty
build folder, `make signoff` ended `SIGNOFF PASS` for `psoct_engine_150` (29
passed, the power goal and the record among them) with every own check
passing and the threshold run passing on the RTL and both netlists (36 min).
The rows of `runs/signoff.csv` were written by `signoff run
signoff/psoct_engine_150.toml --record` on the build of an earlier clean
checkout, cc5a554, whose design and flow are the same. On the build of 67ae26c, `make views
views-check` passed at both corners (models within 9 ps of the block) and
`signoff run signoff/psoct_engine_150.toml --release` ended `SIGNOFF PASS`
(29 passed). `signoff lock` passes in the working checkout beside the lock,
and CI passed on a clean clone with an empty HOME in about 12 minutes.

Closed: the 150 MHz timing at every corner and mode, the power goal (81.01
mW against 81.25, a margin of 0.3%), the outline and pins of release 1.2, the
plan and its review, the locked bench and cases of release 1.2, the views.

Not as asked: the power goal is met with 0.24 mW to spare, so a later change
that adds switching will likely need power work first. The ECO stage's setup
repair changed nothing on a layout 0.098 ns short, so the routed layout must
meet setup before it; on the release layout it only padded hold ends.

## Earlier releases

Each earlier release builds from its own commit: check it out, link `build/`
to an empty folder and run `make signoff`.

| Release | Commit | Clock | Run record | Rebuild |
| --- | --- | --- | --- | --- | --- |
| 1.2 | b484568 | 120 MHz | runs/10-release-1.2-eco.rst | `make signoff` builds release 1.1's layout, then the ECO layout (`psoct_engine_eco1`); `make eco-views` writes its views |
| 1.1 | 5747df5 | 120 MHz | runs/09-release-1.1.rst | `make signoff`, `make views views-check` |
| 1.0 | df9d972 | 120 MHz | runs/08-release-1.0.rst | `make signoff`, `make views views-check` |

The sections below describe each release at its own commit, and the make
targets and configurations that they name exist there, not on main.

### Release 1.2

Release 1.2 adds `CTRL.UNIFORMITY_MIN` (bits 23:16, reset 0): every pixel of
a line whose uniformity is below the value that `CTRL` held at the line's
start is sent with retardation and axis at zero. It is made as an ECO. The
release 1.1 RTL, model, bench and scripts are unchanged, the changes are
patches in `eco/` that make applies to a copy in `build/eco/src`, and
`make eco-layout` brings the patch into release 1.1's routed database
(`flow/eco/`): 217 copied cells with 24 scan flip-flops on nearby clock
leaves and chains, repair on the touched nets only, incremental routing. The
plan is section Release 1.2 ECO of doc/specification.rst, its review entries
25 to 30 of doc/design_review.rst. The ECO has its own sign-off
configuration, `signoff/psoct_engine_eco1.toml`, with the same limits, a
`[frozen]` table against release 1.1's routed DEF and goals on the frozen
figures.

From a clean checkout of b484568 on an empty build folder, `make signoff`
ended `SIGNOFF PASS` for `psoct_engine` (29 passed) and for
`psoct_engine_eco1` (30 passed, the frozen check and the ECO's goals among
them), the threshold run passed on the RTL and both netlists, and every own
check passed on both databases. On a clean checkout of f01b6b4, whose
design, scripts and configuration are the same, `make eco-views` wrote and checked
the views of the ECO database (the models within 10 ps of the block at every
port path, both corners), and `signoff run signoff/psoct_engine_eco1.toml
--release` ended `SIGNOFF PASS`. Later commits change only documents and
records. Release 1.1 (5747df5) still builds, and `make signoff` rebuilds its
database first.

Closed: the register field with its model, bench run and cases; the ECO
plan and its review; the proof that the ECO with the field held at 0 equals
release 1.1 at every output (`make equiv-eco-tie`, with its case); the ECO
stage with its frozen check and goals; sign-off of both layouts; the views
from the ECO database; the locked bench and cases unchanged.

Not as asked: sign-off's `equiv` of the ECO compares the final netlist with
the release's synthesized netlist carrying the same patch, not with the fresh
synthesis of the patched RTL. Against the fresh synthesis it left 39
registers of `u_comp` undecided after about 20 minutes, because that
synthesis built the multipliers differently. The team's equivalence checker
proves both the patched netlist and the final netlist equal to the fresh
synthesis (`make eco-checks`). The threshold run is the only run of a third
configuration (`psoct_engine_eco1_threshold`, design, bench and gatesim),
because the locked bench already has the twelve runs that a design may list.

### Release 1.1

Release 1.1 cuts the power on the sustained workload from 78.6 mW to 61.9 mW
with 82 clock gates at the register groups, below the four unit gates of
release 1.0. Each gate's enable is the old load condition of its group, so
every port shows the same values in every cycle, and the equivalence checker
proves the RTL equal to that of release 1.0 with the gates read as enables
(`make equiv-release`). The plan is in doc/specification.rst (section Clock
gating) and its review in doc/design_review.rst. The RTL is frozen at
47630b6, and commit 5747df5 adds the renewed sign-off record. From a clean
checkout of 5747df5 on an empty build folder, `make signoff` ended `SIGNOFF
PASS` (29 passed, the power goal among them) with all own checks passing,
`make views views-check` passed at both corners (the models within 9 ps of
the block at every port), and `signoff run signoff/psoct_engine.toml
--release` ended `SIGNOFF PASS`. Later commits change only documents, records
and tests.

Closed: the power goal (61.9 mW against at most 65), the whole sign-off run
with the locked bench and cases unchanged, the project's own checks, the
proof against release 1.0, coverage (100% lines, 99.0% branches) and mutants
(93.3% and 95%, the same three survivors as in release 1.0).

### Release 1.0

Commit df9d972 is release 1.0 (runs/08-release-1.0.rst). From a clean
checkout on an empty build folder, `make signoff` ended `SIGNOFF PASS` with
all own checks passing, `make views views-check` wrote and checked every view
(the models within 10 ps of the block at every port), and `signoff run
signoff/psoct_engine.toml --release` ended `SIGNOFF PASS` (29 passed).

## Open items

Open, and listed in `signoff/pending` where the project's own checks measure
them:

- The power goal of release 2.2: 79.16 mW against 74.0 mW, after the plan and
  three further attempts (runs/13-release-2.2-power.rst). What remains is the
  flip-flops of the arithmetic units that load in every working cycle, the
  logic of those units with its repair, and the SRAMs, whose every access is
  used. Going lower needs the arithmetic to do its work in fewer register
  loads, a redesign of the units.
- No register-by-register proof of release 2.2's RTL against release 2.1's:
  the power measures change some registers' next-state functions while
  keeping every value. The unit testbenches, the locked bench on the RTL and
  both netlists, and sign-off's `equiv` and `rtl` stand instead
  (doc/verification.rst, Release 2.2).
- Release 2.1 only: its two-cycle path into the field is violated by an
  at-speed scan capture that pulses `clk` and `s_axil_aclk` out of their
  functional ratio (review entry 45). Main has the field on `s_axil_aclk` and
  no such path.
- The kit's extra DRC rule sets are left out of a release of this size, as
  the sign-off command does above 10,000 cells. `make drc-extra` on the
  release 1.0 layout passed the main rule sets again (0 markers), but its
  extra rule deck had not finished after 5 hours on one core and was stopped,
  so its result is unknown (runs/08-release-1.0.rst). They were not run on
  the layouts since.
- The block carries no metal fill, and its layers lie under the kit's minimum
  density (Metal5 6.4%). The top's fill must bring them up
  (doc/integration.rst). `block-metal-density` in `signoff/pending`.
- The `d_now` select mutant of earlier draws: bit 8 of the select index makes
  the select undefined, which the two-state bench reads as the original
  (`mutant-d-now-index`). Release 2.2's own draw has all 30 mutants caught.
  Of the two survivors of earlier draws that were proved equal to the
  design, `read_pending` of `u_avg.u_hist3` is still checked in CI (`make
  formal-sram-hold`); the other, `loop_phase[2]` of `u_recur`, went with
  the operand select that it mutated, and its case left `make
  formal-mutants`.
- The locked `cells` of 62,000, the same in the 150 MHz limits, is below the
  synthesized 69,351 of release 2.2 (68,368 in release 2.0). The size check's
  ceiling holds, and the specification derives the corrected planned size.
- The final netlist reaches the RTL through a chain of proofs. The sign-off
  run's `equiv` check proves it equal to the synthesized netlist, with no
  point left open, and `make equiv` proves the synthesized netlist equal to
  the RTL (in CI). Only the sign-off run's direct `rtl` check of the final
  netlist against the RTL leaves points to random cycles: 815 of 6,487
  registers' next states in release 2.2 (606 of 6,478 in release 2.0). The
  CI proof of the placed netlist takes the spare cells out of its copy first
  (`tools/remove_spares.py`), because the checker refuses registers without a
  partner.
- Release 2.0's views, as delivered at 67ae26c, carry a SPEF with about 8%
  more capacitance than sign-off's; timed with it, the block reads -0.023 ns
  of setup slack at the slow corner. Release 2.1's views replace them; the
  release 2.0 commit is left as it was.
- The timing ECO stage's setup repair changed nothing on a layout 0.098 ns
  short (runs/11-release-2.0.rst), so the stage is not relied on for setup.

- The compact derivative: free placement leaves egress in the band under
  the western history pair, about 1.9 mm from its output pins, and the
  recursion west of the differential stage. The port paths meet their
  budgets (worst `m_axis_tready` +0.621 ns), but a placement region for
  egress's port side alone, which might shorten them further, was not tried.
  Its clock tree is 0.13 ns longer than release 2.2's at the tree, and the
  cause was not traced beyond the denser sinks.
- `m_axis_tready` reaches the output FIFO's read-side counter without a
  register at the port, in release 2.2's RTL, which the derivative shares; its paths are timed
  against the 3.3 ns output budget.

The block is one level, so no flat timing across a hierarchy is needed.

## Using it

The project needs the installed sign-off command `signoff`, the open tools
of the machine (OpenROAD-flow-scripts, OpenROAD, Yosys, KLayout, Verilator)
and the team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` lists with the step that each one runs. Everything is
rebuilt from the committed files by make:

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, bench cases with a failing copy of the mirror case, unit tests, the four-state check, reset runs from random start states, the formal check of the surviving mutants, bench, coverage and mutants through sign-off, the mirror and threshold runs, synthesis and the placed netlist's equivalence with the RTL, the flow through placement with its checks, the early sign-off run, the scan shift, and the pin check against release 1.2; the same for the compact derivative's placement (`make ci-compact`: floorplan, scan, pin and early sign-off checks and its placed netlist's proof) |
| `make synth` | synthesis into `build/synth/` |
| `make flow-place`, `make flow-routed`, `make flow-final` | layout to placement, to the routed database, or through the timing ECO stage to the final DEF, GDS and netlist; release 2.2's layout in `build/`, or with `LAYOUT=compact` the derivative's in `build/compact/` (every layout, check and views target takes `LAYOUT`) |
| `make signoff` | for both layouts side by side: every stage to the final layout, the whole sign-off runs (`psoct_engine_150` and `psoct_engine_150_lp` on release 2.2's layout, `psoct_engine_150_compact` on the derivative's), the project's own checks, the power report and the mirror and threshold runs on the RTL and both netlists |
| `make views`, `make views-check` | the hand-off views of the final layout in `build/views/` (`build/compact/views/` with `LAYOUT=compact`) (GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC, a pin order file for each neighbour) and their check in a small top, with the block's slack through the views held to the sign-off report's (after `make signoff`) |
| `make bench`, `make bench-runs` | the bench, coverage and mutants of `psoct_engine_150_lp` through sign-off, with the mirror and threshold runs as its extra bench; those two runs each as the only run of `psoct_engine_150_lp_mirror` and `psoct_engine_150_lp_threshold` |
| `make formal-mutants` | the formal check of the surviving mutants |
| `make check-pins-release` | the die and pins of the final DEF against release 1.2's, or with `LAYOUT=compact` against the derivative's pin list (also run by `make signoff`, with a moved-pin case) |
| `make report-power`, `make report-hold-cells` | the sign-off run's power by part and unit, and how long each clock gate is open; hold cells by path class with their power |
| `make flow-units-image` | the picture of the final layout with each unit's registers and SRAMs highlighted |
| `make drc-extra` | the kit's extra DRC rule sets through the sign-off command, in a run of its own |

`make ci` also needs the Python package pytest, which `.ci/run` installs;
`make signoff` needs nothing beyond the tools above. `build/` may be a link
to a scratch folder. The documents are in `doc/`
(start with `doc/specification.rst`; integration notes in
`doc/integration.rst`), run records in `runs/`.
