# Picture of the ECO layout with the patch's cells highlighted
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(FLOW_DEF)

# copied gates, repair buffers and leaves carry the ECO prefix, the flip-flops their register names
select -type Inst -name "$::env(ECO_PREFIX)*" -highlight 0
select -type Inst -name "*uniformity_min*" -highlight 1

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set outline [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -resolution 3.0 -area $outline {*}$options $::env(FLOW_IMAGE)
if {[info exists ::env(FLOW_IMAGE_AREA)]} {
  save_image -resolution 1.0 -area $::env(FLOW_IMAGE_AREA) {*}$options $::env(FLOW_IMAGE_DETAIL)
}
