# psoct_engine, 150 MHz grade, compact derivative (release 3.0): release 2.2's design and netlist in a
# 4:1 strip of at most 80% of the grade's die
include = ["signoff/psoct_engine_150_compact.limits.toml", "signoff/psoct_engine.common.toml",
  "signoff/psoct_engine.modes.toml", "signoff/psoct_engine_compact.power.toml"]
name = "psoct_engine_150_compact"
design = "design_150.json"
# A whole run of the routed block takes about 40 minutes, and equivalence and DRC take the longest.
patience = 4

[files]
synth = "build/compact/flow/results/ihp-sg13g2/psoct_engine/base/1_2_yosys.v"
def = "build/compact/flow/final/psoct_engine.def"
gds = "build/compact/flow/final/psoct_engine.gds"
# The design file already lists twelve runs, the most a design may have, so the mirror run of
# AXIS_NEGATE and the threshold run of UNIFORMITY_MIN are given as a bench of their own with the
# same top and files. It counts for coverage and mutants, though not at a release, and
# signoff/psoct_engine_150_lp_mirror.toml and signoff/psoct_engine_150_lp_threshold.toml run
# the two through the bench check (make bench-runs).
[[extra_bench]]
top = "psoct_engine_tb"
files = [
  "tb/axil_master.sv",
  "tb/stream_source.sv",
  "tb/stream_sink.sv",
  "tb/psoct_engine_tb.sv",
]
inc = ["tb"]
plusargs = ["+test=mirror", "+test=threshold"]
