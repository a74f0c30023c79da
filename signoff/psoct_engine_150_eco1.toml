# Release 2.1: CTRL.AXIS_NEGATE as a metal-only ECO on the release 2.0 layout, with the patched
# sources under build/eco1/src
include = ["signoff/psoct_engine_150.limits.toml", "signoff/psoct_engine.common.toml"]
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
