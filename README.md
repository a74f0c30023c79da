# psoct_engine

`psoct_engine` is the birefringence and optic-axis engine of a catheter
polarization-sensitive OCT processor. It takes one A-line of 1,024 depth bins
of Jones-matrix data from the FFT block, compensates it with a per-angle
calibration matrix, averages it over five A-lines and four depths, takes the
matrix logarithm of the local round-trip matrix with CORDICs and removes the
overlying rotation with a quaternion recursion. For every depth it sends
12-bit local retardation, 12-bit optic-axis angle and 8-bit uniformity to the
scan converter, one pixel every four cycles at 120 MHz (a 40 kHz A-line
rate). It is one flat block in IHP SG13G2 with seven 512x64 SRAMs, placed as
a 4:1 strip between the FFT block (north) and the scan converter (south).

![Routed layout](doc/images/layout.png)

## Targets and results

Release 1.1 is commit 5747df5. Its whole sign-off run from a clean checkout
ended `SIGNOFF PASS` with the power goal (runs/09-release-1.1.rst), and the
figures below come from that record unless another run is named. Release 1.0
(df9d972, runs/08-release-1.0.rst) still builds from its commit.

| Target | Specification | Release 1.1 | Release 1.0 | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at slow 1.08 V 125 C | 120 MHz (8.333 ns), 250 ps uncertainty, 5% OCV | +0.356 ns | +0.233 ns | 09, 08 |
| Hold at fast and slow | 50 ps uncertainty | +0.089 ns (fast), +0.255 ns (slow) | +0.072, +0.252 ns | 09, 08 |
| AXI4-Lite clock | 60 MHz, synchronous with the core clock | met in the same run | met | 09, 08 |
| Scan shift mode | 25 MHz | setup +13.53 ns, hold +0.089 ns | +12.27, +0.072 ns | 09, 08 |
| Port budgets | 3.75 ns input stream, 3.3 ns output stream, 9.2 ns AXI4-Lite | met | met; views within 10 ps of the block | 09, 08 |
| Power, sustained workload, typical | at most 65 mW | 61.9 mW | 78.6 mW | 09, 08 |
| Pixel interval | 4 cycles | 4.0 (`bench_pixel_cycles`) | 4.0 | bench workload |
| A-line period | at most 3,000 cycles | 2,560.4 (`bench_line_cycles`) | 2,560.4 | bench workload |
| Bit-exact against the model | RTL and netlist | every bench run on the RTL, the synthesized and the final netlist | same | 09, 08 |
| Static IR drop | at most 3% per rail | 0.39% (4.7 mV) | 0.45% | 09, 08 |
| Current density | technology LEF limits | worst 32.3% (Metal1) | 40.4% | own check on 09, 08 |
| Outline | die at most 4,286.4 x 1,077.3 um | 4,286.40 x 1,077.30 um | same | 09, 08 |
| Global-route overflow | none | 0 | 0 | 09, 08 |
| DRC, LVS | clean | 0 markers (main rules), LVS clean | same | 09, 08 |
| Size | about 31,000 cells planned | 63,414 cells, 6,448 flip-flops, 86 clock gates (planned size corrected) | 72,772 cells | 09, 08 |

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
  the release 1.1 layout.
- The block carries no metal fill, and its layers lie under the kit's minimum
  density (Metal5 6.4%). The top's fill must bring them up
  (doc/integration.rst). `block-metal-density` in `signoff/pending`.
- Three mutants survive the bench. Two are proved equal to the design
  (`make formal-mutants` for `loop_phase[2]` of `u_recur`, `make
  formal-sram-hold` for `read_pending` of `u_avg.u_hist3`, both in CI). Bit 8
  of the `d_now` select index makes the select undefined, which the two-state
  bench reads as the original (`mutant-d-now-index`).
- The locked `cells` of 62,000 is below the synthesized 63,414. The size
  check's ceiling of 93,000 holds, and the specification derives the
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
| `make signoff` | every stage to GDS, the whole sign-off run and the project's own checks |
| `make views`, `make views-check` | the hand-off views in `build/views/` (GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC, a pin order file for each neighbour) and their check in a small top |
| `make formal-mutants` | the formal check of the surviving mutants |
| `make equiv-release` | the proof of the RTL against release 1.0, with the clock gates read as enables (also run by `make signoff`) |
| `make report-power` | the sign-off run's power by part and unit, and how long each clock gate is open (also run by `make signoff`) |
| `make drc-extra` | the kit's extra DRC rule sets through the sign-off command, in a run of its own |
| `make eco-layout` | the release 1.2 ECO on the release 1.1 layout, from its final database and the parasitics of its sign-off run, to `build/eco/final/` (DEF, GDS, netlist) |
| `make eco-checks`, `make eco-paths` | the ECO netlist's equivalence with the patched synthesis and scan shift on the ECO layout, each with its broken case, and the worst paths of the ECO's own logic |

`make ci` also needs the Python package pytest, which `.ci/run` installs;
`make signoff` needs nothing beyond the tools above. `build/` may be a link
to a scratch folder. The documents are in `doc/`
(start with `doc/specification.rst`; integration notes in
`doc/integration.rst`), run records in `runs/`.
