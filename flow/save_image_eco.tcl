# Picture of the release 2.1 layout with the patch's spare cells and nets, over the units' registers
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(FLOW_DEF)

set group 0
foreach unit {u_ingress u_regs u_recur u_egress} {
  select -type Inst -name "${unit}*" -highlight $group
  incr group
}

# the patch's own nets and the spare cells on them
set stream [open $::env(METAL_ECO_PATCH)]
set cells {}
while {[gets $stream line] >= 0} {
  if {[string match "spare_*" $line]} {
    lappend cells [lindex [split $line "\t"] 0]
  }
}
close $stream
foreach cell [lsort -unique $cells] {
  select -type Inst -name $cell -highlight 5
}
select -type Net -name "mirror_*" -highlight 6

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set outline [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -resolution 3.0 -area $outline {*}$options $::env(FLOW_IMAGE)
