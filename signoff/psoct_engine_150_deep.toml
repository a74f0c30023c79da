# psoct_engine, 150 MHz grade, deep-range derivative (release 4.0): A-lines of 2,048 bins with the
# demux buffer and the history in 1024x64 SRAMs, in a 4:1 strip of its own
include = ["signoff/psoct_engine_150_deep.limits.toml", "signoff/psoct_engine.common.toml",
  "signoff/psoct_engine_deep.modes.toml", "signoff/psoct_engine_deep.power.toml"]
name = "psoct_engine_150_deep"
design = "design_150_deep.json"
# A whole run of the routed block takes about 40 minutes, and equivalence and DRC take the longest.
patience = 4

[files]
synth = "build/deep/flow/results/ihp-sg13g2/psoct_engine_deep/base/1_2_yosys.v"
def = "build/deep/flow/final/psoct_engine_deep.def"
gds = "build/deep/flow/final/psoct_engine_deep.gds"

# The mirror run of AXIS_NEGATE and the threshold run of UNIFORMITY_MIN, on the derivative's bench
# (make bench-runs LAYOUT=deep runs each as a configuration of its own)
[[extra_bench]]
top = "psoct_engine_tb"
files = [
  "build/deep/tb/axil_master.sv",
  "build/deep/tb/stream_source.sv",
  "build/deep/tb/stream_sink.sv",
  "build/deep/tb/psoct_engine_tb.sv",
]
inc = ["build/deep/tb"]
plusargs = ["+test=mirror", "+test=threshold"]
