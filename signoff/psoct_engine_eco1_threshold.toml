# Release 1.2: the threshold run of the patched bench as the only run of a bench check
include = ["signoff/psoct_engine.limits.toml", "signoff/psoct_engine.common.toml"]
name = "psoct_engine_eco1_threshold"
design = "build/eco/design_threshold.json"
patience = 4

[files]
synth = "build/eco/synth/psoct_engine.v"
def = "build/eco/final/psoct_engine.def"
gds = "build/eco/final/psoct_engine.gds"
