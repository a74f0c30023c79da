# Release 1.2 ECO on the routed release 1.1 database, written as 6_1_fill of its own variant

proc step {name} {
  utl::info FLW 980 [format "%s (%d s)" $name [expr {[clock seconds] - $::eco_start}]]
}
set ::eco_start [clock seconds]

# release database, both modes and sign-off's parasitics
# Each mode gets a scene at each corner, so that repair sees the functional paths and the
# re-stitched scan links together, and the release's nets keep their extracted wires.
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(ECO_START_DB)
set eco_dir [file dirname [info script]]
source $eco_dir/patch.tcl
source $eco_dir/trees.tcl
source $eco_dir/scan.tcl
source $::env(LAYER_PARASITICS_FILE)

read_sdc -mode func $::env(ECO_START_SDC)
set ::clock_tree_built 1
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $::env(CORNERS) {
  read_spef -name $corner $::env(ECO_SPEF_[string toupper $corner])
  foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef $corner
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# routing session
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental
step "release database read"

# patch and sweep
source $::env(ECO_PATCH)
sweep $::eco_released
global_connect
utl::info FLW 981 "[llength $::eco_cells] cells added, [llength $::eco_flops] of them flip-flops"
dict for {master count} $::eco_removed {
  utl::info FLW 982 "$count $master removed"
}

# placement of the new cells
seed_places
place_new $::eco_cells
step "patch placed"

# clock, reset and scan enable
foreach item $::eco_tree_pins {
  join_tree {*}$item
}
foreach flop $::eco_flops {
  join_tree $flop SCE {port scan_en}
}
if {[llength $::eco_leaves] > 0} {
  global_connect
  place_new $::eco_leaves
}

stitch $::eco_flops
step "trees joined and chains stitched"
write_db $::env(RESULTS_DIR)/6_0_eco_place.odb

# Repair on the touched nets
# Every other cell and net is held by dont_touch while repair runs, so the release's own paths
# keep their cells and wires.
set new_cells [dict create]
foreach inst [concat $::eco_cells $::eco_leaves] {
  dict set new_cells [$inst getName] 1
}
set held {}
foreach inst [$::eco_block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $new_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$::eco_block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $::eco_touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set repaired_before [llength [$::eco_block getInsts]]

# Only the touched nets carry estimated wires, so hold gets half the flow's margin. The full
# margin padded release paths between 0.05 and 0.1 ns that merely share a touched net.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) / 2.0}]
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin $hold_margin

foreach object $held {
  $object setDoNotTouch 0
}
utl::info FLW 983 "repair added [expr {[llength [$::eco_block getInsts]] - $repaired_before}] cells"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
step "touched nets repaired"
write_db $::env(RESULTS_DIR)/6_0_eco_repair.odb

# routing
utl::info FLW 984 "[dict size $::eco_touched] nets touched"
foreach name [dict keys $::eco_touched] {
  set net [$::eco_block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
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
