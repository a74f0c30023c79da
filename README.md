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

The block is **signed off**: the whole sign-off run on the frozen RTL ended
`SIGNOFF PASS` (runs/06-signoff-pass.rst). The figures below come from that
run at commit e2b8763 (RTL frozen at 0cc2efa) unless another run is named.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at slow 1.08 V 125 C | 120 MHz (8.333 ns), 250 ps uncertainty, 5% OCV | +0.309 ns | 06 |
| Hold at fast and slow | 50 ps uncertainty | +0.022 ns (fast), +0.193 ns (slow) | 06 |
| AXI4-Lite clock | 60 MHz, synchronous with the core clock | met in the same run, tree balanced to `clk` within 0.006 ns | 06 |
| Scan shift mode | 25 MHz | setup +12.43 ns, hold +0.022 ns | 06 |
| Port budgets | 3.75 ns input stream, 3.3 ns output stream, 9.2 ns AXI4-Lite | met, port registers within 0.054 ns of the mean clock | 06 |
| Pixel interval | 4 cycles | 4.0 (`bench_pixel_cycles`) | 06, bench workload |
| A-line period | at most 3,000 cycles | 2,560.4 (`bench_line_cycles`) | 06, bench workload |
| Bit-exact against the model | RTL and netlist | every bench run on the RTL, the synthesized and the final netlist | 06 |
| Static IR drop | at most 3% per rail | 0.46% (5.5 mV) | 06 |
| Current density | technology LEF limits | worst 36.4% (Metal1), 11.2% (TopVia1) | `make own-checks` on 06 |
| Starting utilization | 46% | 46.1% (core 4,278.72 x 1,069.74 um, 4:1) | 06 |
| Global-route overflow | none | 0 | 06 |
| DRC, LVS | clean | 0 markers (main rules), LVS clean | 06 |
| Size | about 31,000 cells planned | 72,772 cells, 6,448 flip-flops (planned size corrected) | 01-trial-synthesis |
| Power | | 78.5 mW on the sustained workload | 06 |

## What is closed and what is open

The RTL is frozen at commit 0cc2efa with `PIXEL_CYCLES` = 4, and the outline
with it: die 4,286.40 x 1,077.30 um, core 4,278.72 x 1,069.74 um at 46.1%
starting utilization. From here on an RTL change needs a reason from a
report, a review or a failing test.

Closed: the specification, the interface and the review table, the reference
model and its cases, the RTL (frozen), the bench with coverage (100% lines,
99.2% branches) and mutants (93%), the layout to GDS, the whole sign-off run,
the project's own checks (scan shift through every chain, four-state reset
check, floorplan targets, current density, the averaging network's path
report) and the hand-off views.

Open or left out, with the reason in the run record:

- The kit's extra DRC rule sets and its density rules were not run
  (`[decks] extra_rules = false`, as at a release of a block over 10,000
  cells), and the block has no metal fill. The top level's fill must cover it.
- The planned size of about 31,000 cells was corrected to about 73,000 after
  synthesis (doc/specification.rst, section Size). The limits' `cells` of
  62,000 is below that; the size check's allowance of 93,000 holds.
- The equivalence checker proves the synthesized netlist equal to the RTL in
  CI, but left 208 of the compare points undecided on the netlist of global
  placement after 800 s, so that proof is not made. The final netlist is
  compared by the sign-off run's `equiv` and `rtl` checks, which pass (603 of
  21,418 points rest on 20,000 random cycles there).
- Two mutants in the all-modules draw and one in the control draw survive;
  doc/verification.rst says why no legal input reaches them.

No item stands in `signoff/pending` or `tb/pending`. The block is one level,
so no flat timing across a hierarchy is needed.

## Using it

The project needs the installed sign-off command `signoff`, the open tools
of the machine (OpenROAD-flow-scripts, OpenROAD, Yosys, KLayout, Verilator)
and the team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` lists with the step that each one runs. Everything is
rebuilt from the committed files by make:

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, bench cases, unit tests, the four-state check, bench, coverage and mutants through sign-off, synthesis and its equivalence with the RTL, the flow through placement with its checks, the early sign-off run and the scan shift |
| `make synth` | synthesis into `build/synth/` |
| `make flow-place`, `make flow-final` | layout to placement, or to GDS |
| `make signoff` | every stage to GDS, the whole sign-off run and the project's own checks |
| `make views` | the hand-off views in `build/views/` (GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC, pin order) |

`build/` may be a link to a scratch folder. The documents are in `doc/`
(start with `doc/specification.rst`; integration notes in
`doc/integration.rst`), run records in `runs/`.
