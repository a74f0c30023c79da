# Modes and SRAMs of the deep-range derivative: the 1024x64 macros of the demux buffer and the
# history take a two-cycle read, which the functional mode declares in a file of its own
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/deep_read.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
