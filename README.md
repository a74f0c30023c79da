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

Release 1.0 is commit df9d972. Its whole sign-off run, from a clean checkout
on an empty build folder, ended `SIGNOFF PASS` (runs/08-release-1.0.rst), and
the figures below come from that run unless another is named.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at slow 1.08 V 125 C | 120 MHz (8.333 ns), 250 ps uncertainty, 5% OCV | +0.233 ns | 08 |
| Hold at fast and slow | 50 ps uncertainty | +0.072 ns (fast), +0.252 ns (slow) | 08 |
| AXI4-Lite clock | 60 MHz, synchronous with the core clock | met in the same run | 08 |
| Scan shift mode | 25 MHz | setup +12.27 ns, hold +0.072 ns | 08 |
| Port budgets | 3.75 ns input stream, 3.3 ns output stream, 9.2 ns AXI4-Lite | met; the views give the same port slack within 24 ps | 08, views check |
| Pixel interval | 4 cycles | 4.0 (`bench_pixel_cycles`) | 08, bench workload |
| A-line period | at most 3,000 cycles | 2,560.4 (`bench_line_cycles`) | 08, bench workload |
| Bit-exact against the model | RTL and netlist | every bench run on the RTL, the synthesized and the final netlist | 08 |
| Static IR drop | at most 3% per rail | 0.45% (5.4 mV) | 08 |
| Current density | technology LEF limits | worst 40.4% (Metal1), 11.2% (TopVia1) | `make own-checks` on 08 |
| Outline | die at most 4,286.4 x 1,077.3 um | 4,286.40 x 1,077.30 um, 46.1% starting utilization | 08 |
| Global-route overflow | none | 0 | 08 |
| DRC, LVS | clean | 0 markers (main rules), LVS clean | 08 |
| Size | about 31,000 cells planned | 72,772 cells, 6,448 flip-flops (planned size corrected) | 08 |
| Power | | 78.6 mW on the sustained workload | 08 |

## Release 1.0

Commit df9d972 is release 1.0. From a clean checkout on an empty build
folder, `make signoff` ended `SIGNOFF PASS` with all own checks passing,
`make views views-check` wrote and checked every view (the models within
10 ps of the block at every port), and `signoff run
signoff/psoct_engine.toml --release` ended `SIGNOFF PASS` (29 passed). The
record is runs/08-release-1.0.rst, and the flow changes since run 06 are in
runs/07-layout-review.rst. Later commits change only documents, records and
CI checks.

Closed: the specification, the interface and the review table, the reference
model and its cases, the RTL (frozen at 0cc2efa with `PIXEL_CYCLES` = 4; the
only later RTL change turns the assertions off for three edges after each
reset), the bench with coverage (100% lines, 99.2% branches) and mutants
(93.3% and 95%), runs of every bench run from 50 random start states, the
layout to GDS with a repair on extracted wires after routing, the whole
sign-off run, the project's own checks (scan shift through every chain,
four-state reset check, floorplan targets, current density, the averaging
network's path report), CI's proof that the placed netlist equals the RTL
(placed against synthesized, register by register, chained with the
synthesized netlist's proof), and the hand-off views with their check between
stand-ins of both neighbours.

Open, and listed in `signoff/pending` where the project's own checks measure
them:

- The kit's extra DRC rule sets are left out of the release, as the sign-off
  command does above 10,000 cells. `make drc-extra` ran them on the release layout, and they had not
  finished after 30 minutes when the record was written (runs/08).
- The block carries no metal fill, and its layers lie under the kit's minimum
  density (Metal5 6.4%). The top's fill must bring them up
  (doc/integration.rst). `block-metal-density` in `signoff/pending`.
- Three mutants survive the bench. Two are proved equal to the design
  (`make formal-mutants` for `loop_phase[2]` of `u_recur`, `make
  formal-sram-hold` for `read_pending` of `u_avg.u_hist3`, both in CI). Bit 8
  of the `d_now` select index makes the select undefined, which the two-state
  bench reads as the original (`mutant-d-now-index`).
- The locked `cells` of 62,000 is below the synthesized 72,772. The size
  check's ceiling of 93,000 holds, and the specification derives the
  corrected planned size of about 73,000 (section Size).
- CI proves the netlist of placement. The final netlist after the clock tree
  is compared by the sign-off run's `equiv` and `rtl` checks.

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
| `make drc-extra` | the kit's extra DRC rule sets through the sign-off command, in a run of its own |

`build/` may be a link to a scratch folder. The documents are in `doc/`
(start with `doc/specification.rst`; integration notes in
`doc/integration.rst`), run records in `runs/`.
