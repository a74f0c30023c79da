# Release 1.2: the functional ECO on the release 1.1 layout, with the patched sources under build/eco/src
include = ["signoff/psoct_engine.limits.toml", "signoff/psoct_engine.common.toml"]
name = "psoct_engine_eco1"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/psoct_engine.v"
def = "build/eco/final/psoct_engine.def"
gds = "build/eco/final/psoct_engine.gds"
