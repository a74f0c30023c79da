# Functional constraints of the routed block, with the port budgets tied to fixed register pins

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set ::env(VIEWS_LIBS_[string toupper $corner])] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_DB)
foreach corner {slow fast} {
  read_spef -corner $corner [set ::env(VIEWS_SPEF_[string toupper $corner])]
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner [set ::env(VIEWS_SPEF_[string toupper $corner])]
}

# reference pins
# The project's constraints count each port budget from the register nearest the mean clock
# arrival, which a helper of the sign-off setup finds. The integrator gets that register's clock
# pin written out, so the constraints read in any timer without the helper.
set source [open $::env(VIEWS_SDC)]
set text [read $source]
close $source

set replacements [list "source /opt/signoff/sdc.tcl\n\n" ""]
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
  set pin [sta::get_full_name [lindex [at_mean_arrival $clock] end]]
  lappend replacements $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  puts "$clock: budgets count from $pin"
}
set text [string map $replacements $text]

# The block is routed, so its clocks are propagated whoever reads the file.
set text [regsub {if \{\[info exists ::clock_tree_built\][^\n]*\n[^\n]*\n\}} $text \
  {set_propagated_clock [all_clocks]}]
if {[string match *at_mean_arrival* $text] || [string match *clock_tree_built* $text]} {
  error "constraints still need the sign-off helper"
}

set lines [split $text \n]
set header "[lindex $lines 0], as routed\n# Written by flow/views_sdc.tcl from $::env(VIEWS_SDC)."
set output [open $::env(VIEWS_OUTPUT) w]
puts -nonewline $output [join [concat [list $header] [lrange $lines 1 end]] \n]
close $output
