# Release 2.1: CTRL.AXIS_NEGATE as a metal-only ECO on the release 2.0 layout, with the patched
# sources under build/eco1/src
include = ["signoff/psoct_engine_150.limits.toml", "signoff/psoct_engine.common.toml",
  "signoff/psoct_engine_150_eco1.modes.toml"]
name = "psoct_engine_150_eco1"
design = "eco/design.json"
patience = 4

# The layout is compared with the release netlist carrying the layout patch.
[files]
synth = "build/eco1/patched/psoct_engine.v"
def = "build/eco1/final/psoct_engine.def"
gds = "build/eco1/final/psoct_engine.gds"

# The design file already lists twelve runs, the most a design may have, so the patched bench's
# mirror run is given as a bench of its own with the same top and files. It counts for coverage
# and mutants, and signoff/psoct_engine_150_eco1_mirror.toml runs it through the bench check.
[[extra_bench]]
top = "psoct_engine_tb"
files = [
  "build/eco1/src/tb/axil_master.sv",
  "build/eco1/src/tb/stream_source.sv",
  "build/eco1/src/tb/stream_sink.sv",
  "build/eco1/src/tb/psoct_engine_tb.sv",
]
inc = ["build/eco1/src/tb"]
plusargs = ["+test=mirror"]

# A metal-only change: every cell of release 2.0's final layout keeps its master and place, and the
# layers from Via4 up (Metal5 and the power grid's top metals) are unchanged.
[frozen]
start = "build/flow/final/psoct_engine.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.1 rewires spare cells and existing pins on Metal1 to Metal4 alone"

# Bounds from the patch (specification, "Release 2.1 metal ECO"). No cell is added, removed,
# moved or resized. The patch creates 56 nets and changes the pins of 59, and a quarter of the
# 59 again is allowed for held neighbours that the router must move off a spare cell's pins.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 130
