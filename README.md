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

![Placed layout](doc/images/placed.png)

## Targets and results

The design is **not signed off**. Figures name the commit and run that made
them.

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Core clock, slow corner | 120 MHz (8.333 ns) | placed WNS -0.096 ns, ideal clocks | e4d71b9, runs/02-floorplan-placement.rst |
| Pixel interval | 4 cycles | 4.0 (`bench_pixel_cycles`) | 4e8d135, bench `+test=workload` |
| A-line period | at most 3,000 cycles | 2,560.4 (`bench_line_cycles`) | 4e8d135, bench `+test=workload` |
| Bit-exact against the model | RTL and netlist | RTL: workload run; netlist: not run | 4e8d135 |
| Size | about 31,000 cells planned | 81,487 cells, 6,626 flip-flops | 4e8d135, runs/01-trial-synthesis.rst |
| Starting utilization | 46% | 46.0% (core 4,384.80 x 1,096.20 um) | e4d71b9, runs/02-floorplan-placement.rst |
| Hold at the fast corner | no violation | not run | |
| Static IR drop | at most 3% per rail | not run | |
| Global-route overflow | none | 0 (before the clock tree) | e4d71b9, runs/02-floorplan-placement.rst |
| DRC and LVS | clean | not run | |

## What is closed and what is open

Closed: the specification and interface documents, the reference model and
its bench cases, the RTL of every unit with a unit test each, the trial
synthesis, the floorplan and placement.

Open: the top-level bench's runs beyond the sustained workload, mutants and
coverage, clock trees, routing, the whole sign-off run, the hand-off views.
The items that sign-off fails stand in `signoff/pending` and `tb/pending`.

## Using it

The project needs the installed sign-off command `signoff`, the open tools
of the machine (OpenROAD-flow-scripts, OpenROAD, Yosys, KLayout, Verilator)
and the team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` lists with the step that each one runs. Everything is
rebuilt from the committed files by make:

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, bench cases, unit tests, the bench through sign-off, synthesis, the flow through global placement with its checks, equivalence and the early sign-off run |
| `make synth` | synthesis into `build/synth/` |
| `make flow-place` | floorplan, scan insertion and placement |
| `make signoff` | every stage to GDS and the whole sign-off run |

`build/` may be a link to a scratch folder. The documents are in `doc/`
(start with `doc/specification.rst`), run records in `runs/`.
