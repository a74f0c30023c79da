# Release 1.2: the functional ECO on the release 1.1 layout, with the patched sources under build/eco/src
include = ["signoff/psoct_engine.limits.toml", "signoff/psoct_engine.common.toml"]
name = "psoct_engine_eco1"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/psoct_engine.v"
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
