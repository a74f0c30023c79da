# Picture of a placed or routed design
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $::env(FLOW_SRAMS) {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(FLOW_DEF)

# cells and macros without the supply grid
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
