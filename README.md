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

Main holds three products of the 150 MHz grade. Release 2.2's layout, in
release 1.2's outline, and the compact derivative of release 3.0, the same
netlist in a strip of 80% of the die, come from one synthesis. Release 4.0
is the deep-range derivative for A-lines of 2,048 bins, with the demux
buffer and the history in 1024x64 SRAMs on a two-cycle read, and its own
top `psoct_engine_deep`, synthesis and layout.

![Routed layout of the compact derivative (release 3.0): registers and SRAMs of ingress (green), compensation (yellow), averaging network (teal), differential stage (pink), recursion (orange), egress (olive), register file (brown), and the spare cells (blue)](runs/images/15-release-3.0-compact.png)

## Targets and results

| Target | Specification | Release 2.2 (`psoct_engine_150`, `psoct_engine_150_lp`) | Release 3.0 (`psoct_engine_150_compact`) | Release 4.0 (`psoct_engine_150_deep`) |
| --- | --- | --- | --- | --- |
| Setup, slow 1.08 V 125 C | 150 MHz (6.666 ns), 250 ps uncertainty, 5% OCV | +0.058 ns | +0.071 ns | +0.072 ns |
| Hold, fast and slow | 50 ps uncertainty | +0.108 ns, +0.307 ns | +0.104 ns, +0.275 ns | +0.095 ns, +0.306 ns |
| Scan shift mode | 25 MHz | setup +14.72 ns, hold +0.108 ns | setup +13.80 ns, hold +0.104 ns | setup +12.02 ns, hold +0.095 ns |
| Port budgets | 3.75 ns in, 3.3 ns out, 9.2 ns AXI4-Lite | met, worst +0.294 ns (`m_axis_tready`) | met, worst +0.621 ns (`m_axis_tready`) | met, worst +0.462 ns (`m_axis_tready`) |
| Power, sustained workload, typical | 81.25 mW for the grade, 74.0 mW for `psoct_engine_150_lp`, 85.5 mW for 4.0 | 79.16 mW, the 74.0 mW goal open | 78.23 mW | 85.36 mW (SRAMs 18.02 mW) |
| Pixel interval, A-line period | 4 cycles, at most 3,000 cycles (6,000 for 4.0) | 4.0, 2,560.4 | 4.0, 2,560.4 | 4.0, 5,120.8 |
| Static IR drop | at most 3% per rail | 0.49% (5.9 mV) | 0.44% (5.3 mV) | 0.62% (7.4 mV) |
| Current density | technology LEF limits | worst 46.9% (Metal1) | worst 37.6% (Metal1) | worst 44.4% (Metal1) |
| Outline and pins | at most 4,286.4 x 1,077.3 um (2.2), 3,844.0 x 961.0 um and 3,694,191 um2 (3.0), 4,830.0 x 1,215.0 um and 5,850,000 um2 (4.0) | release 1.2's die and 255 pins | 3,843.84 x 960.12 um (3,690,548 um2), pins as its pin plan | 4,821.12 x 1,213.38 um (5,849,851 um2), pins as its pin plan |
| Overflow, DRC, LVS | none, clean | 0, 0 markers, clean | 0, 0 markers, clean | 1 Metal2 gcell edge at global route, 0 markers, clean |
| Size | about 31,000 cells planned | 69,351 cells, 6,487 flip-flops, 86,564 placed cells | the same netlist, 85,656 placed cells | 69,709 cells, 6,529 flip-flops, 87,707 placed cells |
| Coverage, mutants | limits of the specification | 100% lines, 99.5% branches, mutants 30 of 30 and 19 of 20 of control | as release 2.2 | 100% lines, 99.5% branches, mutants 30 of 30 and 20 of 20 of control |
| Verdict | `SIGNOFF PASS` | `psoct_engine_150` PASS (30 passed), `psoct_engine_150_lp` OPEN (power goal) | PASS (30 passed) | PASS (30 passed) |

Release 2.2's figures come from run R4, `make signoff` on a clean checkout of
4956cca beside the lock with an empty build folder ([Release 2.2: power of
the 150 MHz grade](runs/13-release-2.2-power.rst)). Run R5 on 6051156 signed
the same layout off at the grade's limits with the same figures ([Release 2.2
at the 150 MHz grade's limits](runs/14-release-2.2-grade-limits.rst)). Release
3.0's figures come from run R6, the same on b27d42f, which gave release
2.2's figures again ([Release 3.0: the compact derivative](runs/15-release-3.0-compact.rst)).
Release 4.0's figures come from run R9, `make signoff` on a clean checkout of
9bafb6c beside the lock with an empty build folder, which gave the other two
layouts' figures and pictures again, from a netlist byte for byte equal to
release 3.0's ([Release 4.0: the deep-range
derivative](runs/16-release-4.0-deep.rst)). Later commits change documents and
comments only. The full table with releases 2.0 and 2.1, and the rebuild of every release,
are in [psoct_engine releases](doc/releases.rst).

## Closed and open

Release 2.2's layout and the compact and deep-range derivatives are signed
off at their limits, with `SIGNOFF PASS` for `psoct_engine_150`,
`psoct_engine_150_compact` and `psoct_engine_150_deep` from `make signoff`
(run R9) and from the `--release` runs, and their views pass their check at
both corners. The line-length RTL gives release 2.2's netlist byte for byte
at 512 depths, so the first two layouts are the same as in release 3.0.

These items stay open, and [psoct_engine releases](doc/releases.rst) gives each in full:

- Release 2.2's power goal, 79.16 mW against 74.0 mW, so `psoct_engine_150_lp` is not signed off.
- No register-by-register proof of release 2.2's RTL against release 2.1's. The unit testbenches, the locked bench and sign-off's `equiv` and `rtl` stand instead.
- In release 2.1 only, an at-speed scan capture violates the two-cycle path into `AXIS_NEGATE`. Main has no such path.
- The kit's extra DRC rule sets have not been run to the end on any layout.
- The block has no metal fill (Metal5 6.4%), so the top's fill must bring its layers up.
- The `d_now` select mutant (`mutant-d-now-index`) reads as the original in the two-state bench.
- The locked `cells` of 62,000 is below the synthesized 69,351.
- Sign-off's direct `rtl` check of the final netlist leaves 815 of 6,487 registers' next states to random cycles, while the chain of proofs through the synthesized netlist is complete.
- Release 2.0's views carry a SPEF with about 8% more capacitance (-0.023 ns of setup slack at the slow corner).
- The timing ECO stage's setup repair is not relied on.
- The compact derivative's egress placement region was not tried, and its 0.13 ns longer clock tree was not traced.
- `m_axis_tready` reaches the output FIFO's read-side counter without a port register.
- The deep-range derivative's global route ended with one Metal2 gcell edge over its derated capacity, and its layout went on to detailed routing, which finished with no violation.
- The deep-range derivative meets its 85.5 mW goal by only 0.14 mW. Its 1024x64 SRAM inputs set the block's hold (+0.095 ns at the fast corner), and its egress stands about 3 mm from the output pins.
- The derivative's SRAMs are chosen by the macro `PSOCT_DEEP`, so the RTL of both tops cannot be compiled into one simulation; chips take the netlists.
- The benches fail their own lower bound on the line period at `PIXEL_CYCLES` 5 and 6, where sign-off never runs them.
- The RTL runs from random start states fail 73 of 600 runs since release 2.2's clock gating of the status counters and staging registers, in both tops: those registers keep their power-up values when the reset synchronizer powers up asserted, which a probe ties to the simulation's edge-triggered reset; the simulator starts the netlist's flip-flops at 0, so the netlist cannot show it.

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
| `make ci` | the test command that `.ci/run` calls: model, unit and bench tests, formal checks, synthesis and equivalence (the line-length RTL at 512 depths against the RTL frozen at a6b4031 among them), and release 2.2's layout through placement with its checks and the early sign-off run, and the same for the compact and deep-range derivatives (`make ci-compact`, `make ci-deep`). It needs pytest, which `.ci/run` installs. |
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
