# Timing model of the routed block at one corner

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# constraints
# The model is written with this corner alone loaded, because OpenROAD's model writer gives the
# fast model the slow corner's clock-to-output delays when both are loaded. The constraints come
# without the port drivers, which would else be counted into every arc of the model. The clocks
# are propagated, so each arc carries the clock tree's insertion delay from the clock pin.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# The port loads were set after the parasitics, and are timed wrongly until these are read again.
read_spef $::env(VIEWS_SPEF)

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(VIEWS_CELL)_$::env(VIEWS_CORNER) -cell_name $::env(VIEWS_CELL) \
  $::env(VIEWS_LIB)
