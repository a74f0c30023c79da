# The threshold run of the release 1.2 bench at 150 MHz, as the only run of a bench check
include = ["signoff/psoct_engine_150.limits.toml", "signoff/psoct_engine.common.toml",
  "signoff/psoct_engine.modes.toml"]
name = "psoct_engine_150_threshold"
design = "build/design_threshold.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/psoct_engine/base/1_2_yosys.v"
def = "build/flow/final/psoct_engine.def"
gds = "build/flow/final/psoct_engine.gds"
