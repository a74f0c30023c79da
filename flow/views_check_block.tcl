# The block's netlist, parasitics and constraints for the integrator, timed alone at one corner

foreach lib $::env(VIEWS_CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design psoct_engine
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# The port loads were set after the parasitics, and are timed wrongly until these are read again.
read_spef $::env(VIEWS_SPEF)

check_setup -verbose
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
puts [format "%s block alone: setup slack %.3f ns, hold slack %.3f ns" $::env(VIEWS_CORNER) \
  [worst_slack -max] [worst_slack -min]]
exit
