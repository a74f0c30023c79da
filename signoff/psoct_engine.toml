include = ["signoff/psoct_engine.limits.toml", "signoff/psoct_engine.common.toml"]
design = "design.json"
# A whole run of the routed block takes about an hour, and equivalence and DRC take the longest.
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/psoct_engine/base/1_2_yosys.v"
def = "build/flow/final/psoct_engine.def"
gds = "build/flow/final/psoct_engine.gds"
