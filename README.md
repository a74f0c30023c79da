# psoct_engine

`psoct_engine` is the birefringence and optic-axis engine of a catheter
polarization-sensitive OCT processor. It takes one A-line of 1,024 depth bins
of Jones-matrix data from the FFT block, compensates it with a per-angle
calibration matrix, averages it over five A-lines and four depths, takes the
matrix logarithm of the local round-trip matrix with CORDICs and removes the
overlying rotation with a quaternion recursion. For every depth it sends
12-bit local retardation, 12-bit optic-axis angle and 8-bit uniformity to the
scan converter, one pixel every four cycles at 150 MHz (a 50 kHz A-line
rate). `CTRL.UNIFORMITY_MIN` blanks pixels of low uniformity and
`CTRL.AXIS_NEGATE` mirrors the axis angle of a line. It is one flat block in
IHP SG13G2 with seven 512x64 SRAMs, placed as a 4:1 strip between the FFT
block (north) and the scan converter (south).

Main holds three products of the 150 MHz grade, all at release 4.1, which
repairs how a line start samples `CTRL` and gives the transfers between the
two clocks a margin for skew at the clock pins. Release 2.2's layout, in
release 1.2's outline, and the compact derivative of release 3.0, the same
netlist in a strip of 80% of the die, come from one synthesis. The
deep-range derivative of release 4.0 takes A-lines of 2,048 bins, with the
demux buffer and the history in 1024x64 SRAMs on a two-cycle read, and has
its own top `psoct_engine_deep`, synthesis and layout.

![Routed layout of the compact derivative (release 4.1): registers and SRAMs of ingress (green), compensation (yellow), averaging network (teal), differential stage (pink), recursion (orange), egress (olive), register file (brown), and the spare cells (blue)](runs/images/17-release-4.1-compact.png)

## Targets and results

| Target | Specification | Release 2.2's layout (`psoct_engine_150`, `psoct_engine_150_lp`) | Compact derivative (`psoct_engine_150_compact`) | Deep-range derivative (`psoct_engine_150_deep`) |
| --- | --- | --- | --- | --- |
| Setup, slow 1.08 V 125 C | 150 MHz (6.666 ns), 250 ps uncertainty, 5% OCV | +0.075 ns | +0.052 ns | +0.074 ns |
| Hold, fast and slow | 50 ps uncertainty | +0.105 ns, +0.329 ns | +0.101 ns, +0.277 ns | +0.105 ns, +0.287 ns |
| Transfers between `clk` and `s_axil_aclk` | 0.15 ns of pin skew either way | skew taken, slow / fast: 0.686 / 0.288 ns later, 1.189 / 0.393 ns earlier | 0.435 / 0.288 ns later, 1.316 / 0.457 ns earlier | 0.452 / 0.311 ns later, 1.347 / 0.452 ns earlier |
| Scan shift mode | 25 MHz | setup +14.26 ns, hold +0.105 ns | setup +13.15 ns, hold +0.101 ns | setup +14.50 ns, hold +0.105 ns |
| Port budgets | 3.75 ns in, 3.3 ns out, 9.2 ns AXI4-Lite | met, worst +0.732 ns (input stream) | met, worst +0.711 ns (`m_axis_tready`) | met, worst +0.777 ns (`m_axis_tready`) |
| Power, sustained workload, typical | 81.25 mW for the grade, 74.0 mW for `psoct_engine_150_lp`, 85.5 mW for the deep-range derivative | 78.40 mW, the 74.0 mW goal open | 78.11 mW | 83.80 mW (SRAMs 18.02 mW) |
| Pixel interval, A-line period | 4 cycles, at most 3,000 cycles (6,000 deep) | 4.0, 2,560.4 | 4.0, 2,560.4 | 4.0, 5,120.8 |
| Static IR drop | at most 3% per rail | 0.50% (6.0 mV) | 0.43% (5.2 mV) | 0.54% (6.5 mV) |
| Current density | technology LEF limits | worst 45.2% (Metal1) | worst 47.8% (Metal1) | worst 56.2% (Metal1) |
| Outline and pins | at most 4,286.4 x 1,077.3 um (2.2), 3,844.0 x 961.0 um and 3,694,191 um2 (compact), 4,830.0 x 1,215.0 um and 5,850,000 um2 (deep) | release 1.2's die and 255 pins | 3,843.84 x 960.12 um (3,690,548 um2), pins as its pin plan | 4,821.12 x 1,213.38 um (5,849,851 um2), pins as its pin plan |
| Overflow, DRC, LVS | none, clean | 1 Metal2 gcell edge over derated capacity at global route, 0 markers, clean | 1 gcell edge over derated capacity at global route, 0 markers, clean | 0, 0 markers, clean |
| Size | about 31,000 cells planned | 70,033 cells, 6,517 flip-flops, 85,423 placed cells | the same netlist, 86,407 placed cells | 70,972 cells, 6,559 flip-flops, 85,549 placed cells |
| Coverage, mutants | limits of the specification | 100% lines, 99.3% branches, mutants 30 of 30 and 19 of 20 of control | as release 2.2's layout | 100% lines, 99.3% branches, mutants 30 of 30 and 20 of 20 of control |
| Verdict | `SIGNOFF PASS` | `psoct_engine_150` PASS (30 passed, `--release`), `psoct_engine_150_lp` OPEN (power goal) | PASS (30 passed, `--release`) | PASS (30 passed, `--release`) |

The figures come from run R10, `make signoff` on a clean checkout of 53ecba4
beside the lock with an empty build folder, and `make views views-check` on
its build ([Release 4.1: the line start's CTRL sample and the clock pins'
skew](runs/17-release-4.1-line-start.rst)). The line period is the bench's
mean from idle. Back to back, a line takes 2,561 cycles in steady state
(5,122 deep). In run R10 itself every sign-off run failed its record check
alone, because the new layouts moved the wire length and the excepted
endpoints out of their recorded bands. Those rows were renewed on that build
(ecaec4f), and `signoff run signoff/NAME.toml --release` on the same build
then ended `SIGNOFF PASS` for the three layouts. Later commits change
documents and the set-up of the frozen-RTL proof only. CI (`.ci/run` with an
empty HOME on a clean clone) passed at f5bca84 in 24 min 57 s.
Earlier releases, their figures and their rebuild are in [psoct_engine
releases](doc/releases.rst).

## Closed and open

Release 4.1's three layouts are signed off at their limits, with `SIGNOFF
PASS` for `psoct_engine_150`, `psoct_engine_150_compact` and
`psoct_engine_150_deep` from the `--release` runs on run R10's build.
The views of the three layouts pass their check at both corners.

- A line start takes `CTRL` as it stands in the cycle after the port takes its start bin, however long the bin waits inside the block ([interface](doc/interface.rst), section Where requests meet). The ingress unit bench holds starts behind a credit and behind pads while `CTRL` changes, and fails on the RTL before the repair.
- The transfers between `clk` and `s_axil_aclk` are closed for 0.15 ns of skew between the two clock pins either way, and the integration notes give the skew that each layout takes and how the top balances the pins ([integration notes](doc/integration.rst), section Clocks).
- The averaging network's twenty worst paths of each layout are checked in ([release 2.2's layout](runs/17-avg-paths.txt), [compact](runs/17-avg-paths-compact.txt), [deep-range](runs/17-avg-paths-deep.txt)).
- No ECO or metal-change script was written for release 4.1, because the layouts were built anew. Release 2.1's metal ECO runs at c0d6e54.

These items stay open, and [psoct_engine releases](doc/releases.rst) gives each in full:

- Release 2.2's power goal, 78.40 mW against 74.0 mW, so `psoct_engine_150_lp` is not signed off.
- Global route of release 2.2's layout and of the compact derivative ended with one gcell edge over its derated capacity (with free tracks), and detailed routing finished with no violation.
- The record rows other than the wire length and the exceptions are release 4.0's figures, within 2% of release 4.1's.
- No register-by-register proof of release 2.2's RTL against release 2.1's. The unit testbenches, the locked bench and sign-off's `equiv` and `rtl` stand instead.
- In release 2.1 only, an at-speed scan capture violates the two-cycle path into `AXIS_NEGATE`. Main has no such path.
- The kit's extra DRC rule sets have not been run to the end on any layout.
- The block has no metal fill (Metal5 6.4%), so the top's fill must bring its layers up.
- The `d_now` select mutant (`mutant-d-now-index`) reads as the original in the two-state bench.
- The locked `cells` of 62,000 is below the synthesized 70,033.
- Sign-off's direct `rtl` check of the final netlist leaves 602 of 6,517 registers' next states (the averaging network's `coherent` sums among them) to random cycles, while the chain of proofs through the synthesized netlist is complete.
- Release 2.0's views carry a SPEF with about 8% more capacitance (-0.023 ns of setup slack at the slow corner).
- The timing ECO stage's setup repair is not relied on.
- The compact derivative's SRAM clocks lead its registers by 0.96 to 1.10 ns, under the 1.2 ns aim and over the 0.85 ns floor.
- `m_axis_tready` reaches the output FIFO's read-side counter without a port register.
- The derivative's SRAMs are chosen by the macro `PSOCT_DEEP`, so the RTL of both tops cannot be compiled into one simulation; chips take the netlists.
- The benches fail their own lower bound on the line period at `PIXEL_CYCLES` 5 and 6, where sign-off never runs them.
- The RTL runs from random start states fail 73 of 600 runs since release 2.2's clock gating of the status counters and staging registers, in both tops: those registers keep their power-up values when the reset synchronizer powers up asserted, which a probe ties to the simulation's edge-triggered reset; the simulator starts the netlist's flip-flops at 0, so the netlist cannot show it. On release 4.1's RTL the same 73 of 600 fail in both tops, on the same seeds.
- The AXIS of a weakly birefringent layer departs from exact Jones calculus by up to 239 codes (10.5 degrees of orientation) in the model, from the 12-bit quaternion arithmetic (specification, section Depth recursion).

## Building and testing

The project needs the machine's sign-off command `signoff`, the open tools
(OpenROAD-flow-scripts, OpenROAD, Yosys, KLayout, Verilator) and the team's
synthesis, layout, simulation and equivalence tools. [Tools](tools/README.rst)
lists them, with their versions and the step that each one runs. Everything
is rebuilt from the committed files by make, and `build/` may be a link to a
scratch folder. Layout, check and views targets take
`LAYOUT=base|compact|deep` (release 2.2's layout in `build/`, the
derivatives in `build/compact/` and `build/deep/`).

| Command | What it does |
| --- | --- |
| `make ci` | the test command that `.ci/run` calls: model, unit and bench tests, formal checks, synthesis and equivalence (the RTL at 512 depths against the RTL of release 4.1, 7b0bf51, among them), and release 2.2's layout through placement with its checks and the early sign-off run, and the same for the compact and deep-range derivatives (`make ci-compact`, `make ci-deep`). It needs pytest, which `.ci/run` installs. |
| `make signoff` | each layout to its final database, the whole sign-off runs, the project's own checks, the power report and the mirror and threshold runs |
| `make views views-check` | the hand-off views (GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC, pin order files) in `build/views/`, and their check in a small top against sign-off's slacks, after `make signoff` |
| `make synth`, `make synth-deep`, `make flow-place`, `make flow-routed`, `make flow-final` | synthesis of `psoct_engine` or `psoct_engine_deep`, and the layout to placement, routing or the final DEF, GDS and netlist |
| `make bench`, `make deep-bench`, `make bench-runs`, `make formal-mutants` | bench, coverage and mutants through sign-off (`make deep-bench` for the derivative, whose bench is the locked one with `tests/deep/bench.patch`), the mirror and threshold runs of the layout's configuration, and the formal check of the surviving mutants |
| `make check-pins-release`, `make report-power`, `make report-hold-cells`, `make flow-units-image`, `make drc-extra` | pins against the release's pin list, power by part and unit, hold cells by path class, the picture by unit, and the kit's extra DRC rule sets in a run of their own |

Only `SIGNOFF PASS` is signed off. `SIGNOFF OPEN` means that all that failed
is on the pending list (`signoff/pending`).

## Documents

- [psoct_engine specification](doc/specification.rst), the data flow, arithmetic, clocking, floorplan and size
- [psoct_engine interface](doc/interface.rst), the ports, registers and resets
- [psoct_engine integration notes](doc/integration.rst), for the top that takes the views
- [Verification plan](doc/verification.rst), the bench, cases, equivalence, coverage and mutants
- [psoct_engine releases](doc/releases.rst), every release with its figures, runs and rebuild
- [Tools](tools/README.rst), the tools and the step each one runs
- the run records in [runs/](runs/), with the run list in [runs.csv](runs/runs.csv)
