# The RTL as generic gates, blasted but not yet optimised, with every register kept as in synthesis
# usage: gatesyn tools/rtl_gates.tcl OUT_FILE TOP INCLUDE_DIR SOURCES..

lassign $argv out_file top include_dir
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

if {[info exists ::env(SYNTH_THREADS)]} {
    set_thread_count $::env(SYNTH_THREADS)
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -include $include_dir {*}$sources
synthesize -dump blast=$out_file -stop_after blast
