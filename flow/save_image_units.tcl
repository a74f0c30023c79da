# Picture of the routed design with each unit's flip-flops and SRAMs in a colour of their own
# The netlist is flat, so only registers and macros keep their unit's name.
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $::env(FLOW_SRAMS) {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(FLOW_DEF)

set group 0
foreach unit {u_ingress u_comp u_avg u_diff u_recur u_egress u_regs spare_} {
  select -type Inst -name "${unit}*" -highlight $group
  incr group
}

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set outline [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -resolution 3.0 -area $outline {*}$options $::env(FLOW_IMAGE)
