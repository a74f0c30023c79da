# psoct_engine

`psoct_engine` is the birefringence and optic-axis engine of a catheter
polarization-sensitive OCT processor. It takes one A-line of 1,024 depth bins
of Jones-matrix data from the FFT block, compensates it with a per-angle
calibration matrix, averages it over five A-lines and four depths, takes the
matrix logarithm of the local round-trip matrix with CORDICs and removes the
overlying rotation with a quaternion recursion. For every depth it sends
12-bit local retardation, 12-bit optic-axis angle and 8-bit uniformity to the
scan converter, one pixel every four cycles at 120 MHz (a 40 kHz A-line
rate). From release 1.2 a register field (`CTRL.UNIFORMITY_MIN`) blanks the
retardation and axis of pixels whose uniformity is below a threshold. It is
one flat block in IHP SG13G2 with seven 512x64 SRAMs, placed as
a 4:1 strip between the FFT block (north) and the scan converter (south).

![Routed layout of release 1.2, with the ECO's gates (green) and flip-flops (yellow) highlighted](doc/images/layout.png)

## Targets and results

Release 1.2 is commit b484568, a functional ECO on the release 1.1 layout
(runs/10-release-1.2-eco.rst). Release 1.1 is commit 5747df5
(runs/09-release-1.1.rst), and its database is rebuilt unchanged by the same
`make signoff`. The release 1.2 figures come from `make signoff` on a clean
checkout of b484568, which signed off both the rebuilt release 1.1 layout
(`psoct_engine`) and the ECO layout (`psoct_engine_eco1`); the release 1.1
figures come from run 09 unless another run is named. Release 1.0 (df9d972,
runs/08-release-1.0.rst) still builds from its commit.

| Target | Specification | Release 1.2 | Release 1.1 | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at slow 1.08 V 125 C | 120 MHz (8.333 ns), 250 ps uncertainty, 5% OCV | +0.353 ns | +0.356 ns | 10, 09 |
| Hold at fast and slow | 50 ps uncertainty | +0.090 ns (fast), +0.255 ns (slow) | +0.089, +0.255 ns | 10, 09 |
| AXI4-Lite clock | 60 MHz, synchronous with the core clock | met in the same run | met | 10, 09 |
| Scan shift mode | 25 MHz | setup +13.53 ns, hold +0.090 ns | +13.53, +0.089 ns | 10, 09 |
| Port budgets | 3.75 ns input stream, 3.3 ns output stream, 9.2 ns AXI4-Lite | met | met; views within 9 ps of the block | 10, 09 |
| Power, sustained workload, typical | at most 65 mW | 62.0 mW | 61.9 mW | 10, 09 |
| Pixel interval | 4 cycles | 4.0 (`bench_pixel_cycles`) | 4.0 | bench workload |
| A-line period | at most 3,000 cycles | 2,560.4 (`bench_line_cycles`) | 2,560.4 | bench workload |
| Bit-exact against the model | RTL and netlist | every bench run and the threshold run on the RTL, the synthesized and the final netlist | every bench run | 10, 09 |
| Static IR drop | at most 3% per rail | 0.39% (4.7 mV) | 0.39% (4.7 mV) | 10, 09 |
| Current density | technology LEF limits | worst 32.2% (Metal1) | worst 32.3% (Metal1) | own check on 10, 09 |
| Outline | die at most 4,286.4 x 1,077.3 um | 4,286.40 x 1,077.30 um, pins and outline frozen | same | 10, 09 |
| Global-route overflow | none | 0 | 0 | 10, 09 |
| DRC, LVS | clean | 0 markers (main rules), LVS clean | same | 10, 09 |
| ECO frozen layout and targets | pins, pin order, outline, placement, clock tree unchanged | 0 changes; 230 cells added (at most 282), 58 removed (at most 135), 0 moved or resized, 503 nets rerouted (at most 545) | not applicable | 10 |
| Size | about 31,000 cells planned | 63,563 cells, 6,472 flip-flops, 86 clock gates (planned size corrected) | 63,414 cells, 6,448 flip-flops | 10, 09 |

## Release 1.2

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

## Release 1.1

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

## Release 1.0

Commit df9d972 is release 1.0 (runs/08-release-1.0.rst). From a clean
checkout on an empty build folder, `make signoff` ended `SIGNOFF PASS` with
all own checks passing, `make views views-check` wrote and checked every view
(the models within 10 ps of the block at every port), and `signoff run
signoff/psoct_engine.toml --release` ended `SIGNOFF PASS` (29 passed).

## Open items

Open, and listed in `signoff/pending` where the project's own checks measure
them:

- The kit's extra DRC rule sets are left out of a release of this size, as
  the sign-off command does above 10,000 cells. `make drc-extra` on the
  release 1.0 layout passed the main rule sets again (0 markers), but its
  extra rule deck had not finished after 5 hours on one core and was stopped,
  so its result is unknown (runs/08-release-1.0.rst). They were not run on
  the release 1.1 and 1.2 layouts.
- The block carries no metal fill, and its layers lie under the kit's minimum
  density (Metal5 6.4%). The top's fill must bring them up
  (doc/integration.rst). `block-metal-density` in `signoff/pending`.
- Three mutants survive the bench. Two are proved equal to the design
  (`make formal-mutants` for `loop_phase[2]` of `u_recur`, `make
  formal-sram-hold` for `read_pending` of `u_avg.u_hist3`, both in CI). Bit 8
  of the `d_now` select index makes the select undefined, which the two-state
  bench reads as the original (`mutant-d-now-index`).
- The locked `cells` of 62,000 is below the synthesized 63,414 (63,563 for
  the patched RTL of release 1.2). The size check's ceiling of 93,000 holds, and the specification derives the
  corrected planned size (section Size).
- The final netlist reaches the RTL through a chain of proofs. The sign-off
  run's `equiv` check proves it equal to the synthesized netlist, with no
  point left open (an undecided point fails there), and `make equiv` proves
  the synthesized netlist equal to the RTL (in CI). Both run on every
  `make signoff` and CI run respectively. Only the sign-off run's direct
  `rtl` check of the final netlist against the RTL leaves points to random
  cycles: 603 of 21,418 (the squares of `u_avg.coherent`) in the rebuild of
  release 1.1 in the release 1.2 session, 603 to 765 in run 09.

The block is one level, so no flat timing across a hierarchy is needed.

## Using it

The project needs the installed sign-off command `signoff`, the open tools
of the machine (OpenROAD-flow-scripts, OpenROAD, Yosys, KLayout, Verilator)
and the team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` lists with the step that each one runs. Everything is
rebuilt from the committed files by make:

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, bench cases, unit tests, the four-state check, reset runs from random start states, the formal check of the surviving mutants, bench, coverage and mutants through sign-off, synthesis and the placed netlist's equivalence with the RTL, the flow through placement with its checks, the early sign-off run and the scan shift |
| `make synth` | synthesis into `build/synth/` |
| `make flow-place`, `make flow-final` | layout to placement, or to GDS |
| `make signoff` | every stage to GDS, the whole sign-off run and the project's own checks, then the release 1.2 ECO on that database with its own sign-off run and checks |
| `make views`, `make views-check` | the hand-off views in `build/views/` (GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC, a pin order file for each neighbour) and their check in a small top |
| `make formal-mutants` | the formal check of the surviving mutants |
| `make equiv-release` | the proof of the RTL against release 1.0, with the clock gates read as enables (also run by `make signoff`) |
| `make report-power` | the sign-off run's power by part and unit, and how long each clock gate is open (also run by `make signoff`) |
| `make drc-extra` | the kit's extra DRC rule sets through the sign-off command, in a run of its own |
| `make ci-eco` | the release 1.2 patches applied to `build/eco/src`, the patched model tests, cases and bench (part of `make ci`) |
| `make eco-signoff` | the ECO layout, sign-off of `psoct_engine_eco1`, the threshold run on RTL and netlists, and the own checks on the ECO database (run by `make signoff`) |
| `make eco-views` | the hand-off views of release 1.2 from the ECO database in `build/eco/views/`, with their check |
| `make equiv-eco-tie` | the proof that the patched RTL with the field held at 0 equals release 1.1 (also run by `make signoff`) |
| `make report-hold-cells`, `make eco-image` | hold cells by path class with their power; pictures of the ECO layout with the patch highlighted |
| `make eco-layout` | the release 1.2 ECO on the release 1.1 layout, from its final database and the parasitics of its sign-off run, to `build/eco/final/` (DEF, GDS, netlist) |
| `make eco-checks`, `make eco-paths` | the ECO netlist's equivalence with the patched synthesis and scan shift on the ECO layout, each with its broken case, and the worst paths of the ECO's own logic |

`make ci` also needs the Python package pytest, which `.ci/run` installs;
`make signoff` needs nothing beyond the tools above. `build/` may be a link
to a scratch folder. The documents are in `doc/`
(start with `doc/specification.rst`; integration notes in
`doc/integration.rst`), run records in `runs/`.
