# Modes of the release 2.1 layout: release 2.0's, with the exception of the AXIS_NEGATE load
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/axis_negate.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
