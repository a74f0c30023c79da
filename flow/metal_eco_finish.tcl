# Release 2.1 layout from the joined DEF, handed to the stock final report

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_ECO_JOINED_DEF)
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(METAL_ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
