# Timing ECO on the routed database, with the parasitics of a sign-off run, written as 6_1_fill of
# its own variant

proc step {name} {
  utl::info FLW 980 [format "%s (%d s)" $name [expr {[clock seconds] - $::eco_start}]]
}
set ::eco_start [clock seconds]

# routed database, both modes and sign-off's parasitics
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(ECO_START_DB)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] optimization.tcl]

set ::clock_tree_built 1
read_sdc -mode func $::env(ECO_START_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $::env(CORNERS) {
  read_spef -name $corner $::env(ECO_SPEF_[string toupper $corner])
  foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef $corner
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
step "routed database read"

# routing session
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set nets_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set nets_before [$net getName] [lsort $pins]
}
set cells_before [llength [$block getInsts]]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# repair
# These parasitics are sign-off's own, so setup and hold get small margins. The repair's stock
# price of period against area took back every setup step on a layout 0.098 ns short, and so did
# the higher price set here, so the stage is not relied on for setup: the routed layout must meet
# it, and the stage pads the hold ends that sign-off's extraction shows too narrow.
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement
utl::info FLW 985 "repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
step "repaired"

# Nets whose pins changed, or whose cells moved or were sized, lose their wires and are routed again.
set moved_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set moved_cells $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set owner [[$iterm getInst] getName]
    lappend pins "$owner/[[$iterm getMTerm] getName]"
    if {[dict exists $moved_cells $owner]} {
      set moved 1
    }
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins]} {
    set moved 1
  }
  if {$moved && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
utl::info FLW 984 "$touched nets touched"
global_route -end_incremental
step "global routes updated"
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas] > 0} {
  repair_antennas
  global_connect
  check_placement
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
step "routed"

# fill and hand-off to the stock final report
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
step "written"
