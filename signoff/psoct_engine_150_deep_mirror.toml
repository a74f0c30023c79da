# psoct_engine, 150 MHz grade, deep-range derivative: the mirror run of AXIS_NEGATE as the only run of a bench check,
# with the design file that make bench-runs writes from design_150_deep.json
include = ["signoff/psoct_engine_150_deep.limits.toml", "signoff/psoct_engine.common.toml",
  "signoff/psoct_engine_deep.modes.toml", "signoff/psoct_engine_deep.power.toml"]
name = "psoct_engine_150_deep_mirror"
design = "build/deep/design_mirror.json"
patience = 4

[files]
synth = "build/deep/flow/results/ihp-sg13g2/psoct_engine_deep/base/1_2_yosys.v"
def = "build/deep/flow/final/psoct_engine_deep.def"
gds = "build/deep/flow/final/psoct_engine_deep.gds"
