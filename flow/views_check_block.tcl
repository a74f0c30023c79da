# The block's netlist, parasitics and constraints for the integrator, timed alone at one corner

set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_CELL)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# The port loads were set after the parasitics, and are timed wrongly until these are read again.
read_spef $::env(VIEWS_SPEF)

check_setup -verbose
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
puts [format "%s block alone: setup slack %.3f ns, hold slack %.3f ns" $corner \
  [worst_slack -max] [worst_slack -min]]

# clock arrival at the registers that the budgets count from, and at the clock's first pin
# inside, which the block's driving cell on the clock port delays
set source [open $::env(VIEWS_SDC)]
set text [read $source]
close $source
foreach {- clock pin} [regexp -all -inline {\-clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  set first [lindex [get_pins -of_objects [get_nets $clock] -filter "direction == input"] 0]
  set arrivals {}
  foreach object [list [get_pins $pin] $first] {
    foreach side {min max} {
      lappend arrivals [get_property $object arrival_${side}_rise]
    }
  }
  puts [format "%s reference %s %s early %.3f late %.3f ns, clock pin early %.3f late %.3f ns" \
    $corner $clock $pin {*}$arrivals]
}

# port paths
set port_groups {
  input_stream  {-from {s_axis_tdata* s_axis_tuser* s_axis_tvalid}}
  s_axis_tready {-to {s_axis_tready}}
  output_stream {-to {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}}
  m_axis_tready {-from {m_axis_tready}}
  axil_inputs   {-from {s_axil_aw* s_axil_w* s_axil_b* s_axil_araddr* s_axil_arvalid s_axil_r*}}
  axil_outputs  {-to {s_axil_awready s_axil_wready s_axil_b* s_axil_arready s_axil_r*}}
}
foreach {group selection} $port_groups {
  lassign $selection side names
  set ports [get_ports -filter "direction == [expr {$side eq "-from" ? "input" : "output"}]" $names]
  foreach check {max min} {
    set path [lindex [find_timing_paths $side $ports -path_delay $check] 0]
    puts [format "%s block %-13s %-5s slack %7.3f ns" $corner $group \
      [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack]]
  }
}
exit
