# Worst setup and hold path of each group of the ECO's own paths, at every corner

foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -name $corner $::env(ECO_SPEF_[string toupper $corner])
  define_scene $corner -mode func -liberty $::env([string toupper $corner]_LIB_FILES) -spef $corner
}

proc data_pins {pattern {low 0} {high 1000000}} {
  set pins {}
  foreach cell [get_cells $pattern] {
    regexp {\[(\d+)\]} [get_full_name $cell] -> bit
    if {$bit >= $low && $bit <= $high} {
      lappend pins {*}[get_pins -of_objects $cell -filter "name == D"]
    }
  }
  return $pins
}

set groups [list \
  "CTRL field into the core" [list -from [get_cells u_regs.cfg_uniformity_min*] -to [data_pins u_ingress.held_uniformity_min*]] \
  "CTRL field write" [list -to [data_pins u_regs.cfg_uniformity_min*]] \
  "CTRL read data" [list -to [data_pins u_regs.s_axil_rdata* 16 23]] \
  "issue register" [list -to [data_pins u_ingress.line_uniformity_min*]] \
  "compare and mask into the FIFO" [list -through [get_pins $::env(ECO_PREFIX)*/*] -to [data_pins u_egress.slot_data*]]]

set stream [open $::env(FLOW_REPORT) w]
puts $stream "group\tcorner\tcheck\tslack_ns\tstart\tend"
foreach {group arguments} $groups {
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 {*}$arguments]
      if {[llength $paths] == 0} {
        utl::error FLW 990 "no $check path for $group at $corner"
      }
      set path [lindex $paths 0]
      puts $stream [join [list $group $corner $check [format %.3f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
    }
  }
}
close $stream
