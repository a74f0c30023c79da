# Power grid of psoct_engine

# Sizing, for the 3% limit per rail (36 mV at 1.2 V)
# We take 100 mA for the block, above the 81 mA (98 mW) that the placed design draws at an
# activity of 0.2, spread over the 4.38 x 1.10 mm core: J = 21 mA/mm2.
# TopMetal1 straps (0.021 ohm/sq) 2.2 um wide, each net every 151.2 um: a strap carries
# J x 151.2 um x 1,096 um = 3.4 mA (EM limit 15 mA/um, 33 mA). Fed only at its two ends by the
# top level, its drop is I x R / 8 = 3.4 mA x 10.5 ohm / 8 = 4.5 mV.
# Metal1 rails (0.44 um, 0.31 ohm/um) feed 7.56 um of rows each and span 151.2 um between straps
# of their net: i x r x L^2 / 8 = 0.16 uA/um x 0.31 ohm/um x (151.2 um)^2 / 8 = 0.14 mV.
# The grid thus stays near 0.4% of the supply, which leaves the rest of the limit to the top level.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 151.2 -offset 37.8 \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5 straps cross them
# and reach the TopMetal1 straps above. Metal5 is the only signal layer over the SRAMs, so the
# straps take a sixth of its tracks.
define_pdn_grid -name sram_grid -macro -cells $::env(SRAM_MASTERS) -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
