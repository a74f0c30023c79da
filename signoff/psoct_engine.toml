include = "signoff/psoct_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/psoct_engine.v"
def = "build/flow/final/psoct_engine.def"
gds = "build/flow/final/psoct_engine.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
