# psoct_engine, 150 MHz grade, release 2.2: the mirror run of AXIS_NEGATE as the only run of a bench
# check, with the design file that make bench-runs writes from design_150.json
include = ["signoff/psoct_engine_150_lp.limits.toml", "signoff/psoct_engine.common.toml",
  "signoff/psoct_engine.modes.toml", "signoff/psoct_engine.power.toml"]
name = "psoct_engine_150_lp_mirror"
design = "build/design_mirror.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/psoct_engine/base/1_2_yosys.v"
def = "build/flow/final/psoct_engine.def"
gds = "build/flow/final/psoct_engine.gds"
