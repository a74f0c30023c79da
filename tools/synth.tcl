# Synthesis of psoct_engine or a derivative with gatesyn
# usage: gatesyn tools/synth.tcl OUT_DIR PIXEL_CYCLES TOP SOURCES..
# SYNTH_SRAMS lists the SRAM cells (the 512x64 alone by default), SYNTH_DEFINES the macros and
# SYNTH_SDC the constraint files (constraints/func.sdc by default).

lassign $argv out_dir pixel_cycles top
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams RM_IHPSG13_1P_512x64_c2_bm_bist
if {[info exists ::env(SYNTH_SRAMS)]} {
    set srams $::env(SYNTH_SRAMS)
}
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach name $::env(SYNTH_DEFINES) {
        lappend defines -define $name
    }
}
file mkdir $out_dir

if {[info exists ::env(SYNTH_THREADS)]} {
    set_thread_count $::env(SYNTH_THREADS)
}

# libraries, slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $platform/lef/$sram.lef
}

# The flow bars the first four cells. Scan flip-flops are barred too, because scan insertion
# replaces every flip-flop after the floorplan and must find none used as a multiplexer.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}

# Keep constant and equal registers, so that every register of the RTL has its own flip-flop
# and the RTL check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design and constraints
read_rtl -top $top -include rtl {*}$defines -parameter PIXEL_CYCLES=$pixel_cycles {*}$sources
set constraints constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
    set constraints $::env(SYNTH_SDC)
}
foreach sdc $constraints {
    read_sdc -read_dir /opt/signoff $sdc
}

# The reset synchronizers' test bypass multiplexers are kit cells in the RTL; left free, synthesis
# merged one into a gate that let the raw reset reach the port registers with test_mode low.
set_dont_touch [get_cells {u_core_reset.u_port_bypass u_core_reset.g_copy*.u_reset_bypass u_axil_reset.u_port_bypass u_axil_reset.g_copy*.u_reset_bypass}]

synthesize -stages $out_dir/stages

# results
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/timing.txt
