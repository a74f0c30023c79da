# Release 1.2: the functional ECO on the release 1.1 layout, with the patched sources under build/eco/src
include = ["signoff/psoct_engine.limits.toml", "signoff/psoct_engine.common.toml"]
name = "psoct_engine_eco1"
design = "eco/design.json"
patience = 4

# The layout is compared with the release's synthesized netlist carrying the ECO patch, which
# make eco-checks proves equal to the synthesis of the patched copy. Against that synthesis itself,
# whose multipliers came out differently, the proof left 39 registers of u_comp undecided.
[files]
synth = "build/eco/patched/psoct_engine.v"
def = "build/eco/final/psoct_engine.def"
gds = "build/eco/final/psoct_engine.gds"

# The locked bench already lists twelve runs, the most a design may have, so the patched bench's
# threshold run is given as a bench of its own with the same top and files.
[[extra_bench]]
top = "psoct_engine_tb"
files = [
  "build/eco/src/tb/axil_master.sv",
  "build/eco/src/tb/stream_source.sv",
  "build/eco/src/tb/stream_sink.sv",
  "build/eco/src/tb/psoct_engine_tb.sv",
]
inc = ["build/eco/src/tb"]
plusargs = ["+test=threshold"]

# The ECO starts from the release 1.1 layout and must leave its pins, outline, placement and clock
# tree as they were, apart from the cells below.
[frozen]
start = "build/flow/final/psoct_engine.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # removed: the read-data mux of CTRL bits 23:16, with its hold and slew buffers
  "_058274_", "_059206_", "_059207_", "_059208_", "_059209_", "_059210_", "_059211_", "_059212_",
  "_059213_", "_059214_", "_059215_", "_059216_", "_059217_", "_059218_", "_059219_", "_059220_",
  "_059221_", "_059222_", "_059223_", "_059224_", "_059225_", "_059226_", "_059227_", "_059228_",
  "hold23033", "hold23036", "hold23117", "hold23197", "hold23200", "load_slew16136",
  # removed: the drivers of FIFO slot bits 23:0 and the buffers of their shared pad input
  "_060798_", "_060799_", "_060800_", "_060801_", "_060802_", "_060803_", "_060804_", "_060805_",
  "_060806_", "_060807_", "_060808_", "_060809_", "_060810_", "_060811_", "_060812_", "_060813_",
  "_060814_", "_060815_", "_060816_", "_060817_", "_060818_", "_060819_", "_060820_", "_060821_",
  "rebuffer11570", "rebuffer11572", "rebuffer11573", "rebuffer11574",
  # new sinks of the clock trees, and the leaf buffers added where no leaf nearby had room
  "u_regs.cfg_uniformity_min*", "u_ingress.held_uniformity_min*", "u_ingress.line_uniformity_min*",
  "eco1_clk_leaf_*",
]
reason = "the patch of CTRL.UNIFORMITY_MIN removes the old read-data and FIFO slot logic that it replaces, and its 24 flip-flops join the clock trees"

# Bounds from the patch (scripts/eco_patch.py and the ECO log). The patch copies 193 cells and
# 24 flip-flops (217). Each of the three groups of 8 new flip-flops may need a new leaf on each of
# the clock, reset and scan enable trees (9), and repair may add a buffer on each of the 56 nets
# that feed a changed endpoint (24 FIFO slot roots, 8 read-data bits, 24 flip-flop inputs), so at
# most 282 cells are added. The old cones of the 752 changed endpoints hold 103 synthesized cells,
# and the layout hung at most one buffer or hold cell on each of the 32 old endpoint nets, so at
# most 135 go. Every release cell is locked while the new ones are placed and held by dont_touch
# while repair runs, so none moves or changes size. The patch changes the pins of 380 nets, repair
# may add 56 more, and a quarter again allows for neighbours that the router moves aside (545).
[[goal]]
figure = "cells_added"
max = 282

[[goal]]
figure = "cells_removed"
max = 135

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 545
