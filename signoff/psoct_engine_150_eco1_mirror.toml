# Release 2.1: the mirror run of the patched bench as the only run of a bench check
include = ["signoff/psoct_engine_150.limits.toml", "signoff/psoct_engine.common.toml",
  "signoff/psoct_engine_150_eco1.modes.toml"]
name = "psoct_engine_150_eco1_mirror"
design = "build/eco1/design_mirror.json"
patience = 4

[files]
synth = "build/eco1/patched/psoct_engine.v"
def = "build/eco1/final/psoct_engine.def"
gds = "build/eco1/final/psoct_engine.gds"
