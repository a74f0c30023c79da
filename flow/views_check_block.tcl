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

# transfers between the two clocks
# The constraints give these paths an inter-clock uncertainty above each clock's own, and the
# difference is the skew between the two clock pins that the block was closed for. The skew that
# a transfer takes in one direction is that difference plus its slack.
set pin_skew {}
foreach check {setup hold} {
  if {![regexp "set_clock_uncertainty -$check (\\S+) \\\[all_clocks" $text - own]
      || ![regexp "set_clock_uncertainty -$check (\\S+) -from" $text - between]} {
    error "no $check uncertainty between the clocks in the constraints"
  }
  dict set pin_skew $check [expr {$between - $own}]
}
set transfers {}
foreach {launch capture} {clk s_axil_aclk s_axil_aclk clk} {
  foreach check {max min} {
    set path [lindex [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay $check] 0]
    if {$path eq ""} {
      error "no $check path from $launch to $capture"
    }
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    set slack [get_property $path slack]
    dict set transfers $launch $kind $slack
    puts [format "%s crossing %-11s to %-11s %-5s slack %7.3f ns at %s" $corner $launch $capture $kind \
      $slack [get_full_name [get_property $path endpoint]]]
  }
}

# A later s_axil_aclk pin eats the hold of clk to s_axil_aclk and the setup of s_axil_aclk to clk.
set later [expr {min([dict get $transfers clk hold] + [dict get $pin_skew hold],
                     [dict get $transfers s_axil_aclk setup] + [dict get $pin_skew setup])}]
set earlier [expr {min([dict get $transfers s_axil_aclk hold] + [dict get $pin_skew hold],
                       [dict get $transfers clk setup] + [dict get $pin_skew setup])}]
puts [format "%s pin skew s_axil_aclk later than clk up to %.3f ns, earlier up to %.3f ns (closed for %.3f ns)" \
  $corner $later $earlier [dict get $pin_skew hold]]
exit
