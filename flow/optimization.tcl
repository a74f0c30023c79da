# Sizing and repair aims, read by each stage that optimizes
# At 150 MHz the power goal is tight, so power is priced beside area, which also lines registers
# up along their clock branches. With SPEND_SLACK, slack beyond the target goes to power and area.
set_opt_config -area_per_power $::env(AREA_PER_POWER) -spend_slack $::env(SPEND_SLACK)
