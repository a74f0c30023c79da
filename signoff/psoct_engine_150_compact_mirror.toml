# psoct_engine, 150 MHz grade, compact derivative: the mirror run of AXIS_NEGATE as the only run of a bench
# check, with the design file that make bench-runs writes from design_150.json
include = ["signoff/psoct_engine_150_compact.limits.toml", "signoff/psoct_engine.common.toml",
  "signoff/psoct_engine.modes.toml", "signoff/psoct_engine_compact.power.toml"]
name = "psoct_engine_150_compact_mirror"
design = "build/compact/design_mirror.json"
patience = 4

[files]
synth = "build/compact/flow/results/ihp-sg13g2/psoct_engine/base/1_2_yosys.v"
def = "build/compact/flow/final/psoct_engine.def"
gds = "build/compact/flow/final/psoct_engine.gds"
