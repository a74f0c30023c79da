# SRAM rows, halos and pins of psoct_engine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set site_width 0.48
set spacing 10.0
set halo 10.0

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# Pin lists, in order along each edge
set input_pins [concat s_axis_tready s_axis_tvalid [bus s_axis_tuser 10] [bus s_axis_tdata 64]]
set output_pins [concat [bus m_axis_tdata 32] [bus m_axis_tuser 10] m_axis_tlast m_axis_tvalid \
  m_axis_tready]
set west_south_pins [concat [bus scan_in 8] [bus scan_out 8] scan_en test_mode \
  [bus s_axil_awaddr 14] s_axil_awvalid s_axil_awready [bus s_axil_wdata 32] \
  [bus s_axil_wstrb 4] s_axil_wvalid s_axil_wready [bus s_axil_bresp 2] s_axil_bvalid \
  s_axil_bready s_axil_aresetn s_axil_aclk]
set west_north_pins [concat clk rst_n [bus s_axil_araddr 14] s_axil_arvalid s_axil_arready \
  [bus s_axil_rdata 32] [bus s_axil_rresp 2] s_axil_rvalid s_axil_rready]

# North and south pins sit 5 Metal4 tracks apart, west pins 5 Metal3 tracks apart.
set edge_pitch 2.4
set west_pitch 2.1
set pin_margin 20.0

# SRAMs by master and instance name
# The deep-range derivative's demux buffer and history SRAMs are 1024x64 macros, as wide as the
# 512x64 calibration rows and 336.46 um high, so each SRAM is placed by its own height.
set sram_masters $::env(SRAM_MASTERS)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend srams $inst
  }
}
if {[llength $srams] != 7} {
  utl::error FLW 901 "expected 7 instances of $sram_masters, found [llength $srams]"
}

proc find_sram {srams role} {
  set found {}
  foreach inst $srams {
    if {[regexp "(^|\[./\])${role}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 902 "expected one SRAM for $role, found [llength $found]"
  }
  return [lindex $found 0]
}

proc sram_size {inst dbu} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# South row, flush with the west and south core edges, pins up
set south_y $core_ly
set south_height 0.0
set x $core_lx
foreach role {u_cal_row0 u_cal_row1 u_hist2 u_hist3} {
  set inst [find_sram $srams $role]
  lassign [sram_size $inst $dbu] sram_width sram_height
  set south_height [expr {max($south_height, $sram_height)}]
  set column($role) $x
  place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
  set x [snap_up [expr {$x + $sram_width + $spacing}] $site_width]
}
set output_gap_lx [expr {$column(u_hist3) + $sram_width + $halo}]

# North row, flush with the north core edge, pins down
# The demux buffer leaves a gap for the input stream pins and the skid buffer below them.
# Each history SRAM stands over its partner of the south row.
set north_height 0.0
set input_gap [expr {[llength $input_pins] * $edge_pitch + 2 * $pin_margin}]
set column(u_demux_buf) [snap_up [expr {$core_lx + $input_gap}] $site_width]
set column(u_hist0) $column(u_hist2)
set column(u_hist1) $column(u_hist3)
foreach role {u_demux_buf u_hist0 u_hist1} {
  set inst [find_sram $srams $role]
  lassign [sram_size $inst $dbu] sram_width sram_height
  set north_height [expr {max($north_height, $sram_height)}]
  place_macro -macro_name [$inst getName] \
    -location [list $column($role) [expr {$core_uy - $sram_height}]] -orientation R0 -exact
}
lassign [sram_size [find_sram $srams u_demux_buf] $dbu] demux_width
if {$column(u_demux_buf) + $demux_width + $spacing > $column(u_hist0)} {
  utl::error FLW 903 "the demux buffer overlaps u_hist0"
}

foreach inst $srams {
  $inst setPlacementStatus LOCKED
}

# Halos as hard placement blockages
foreach inst $srams {
  set box [$inst getBBox]
  set lx [expr {max([$box xMin] - round($halo * $dbu), [$core xMin])}]
  set ly [expr {max([$box yMin] - round($halo * $dbu), [$core yMin])}]
  set ux [expr {min([$box xMax] + round($halo * $dbu), [$core xMax])}]
  set uy [expr {min([$box yMax] + round($halo * $dbu), [$core yMax])}]
  odb::dbBlockage_create $block $lx $ly $ux $uy
}

# Pins
proc place_row {pins layer x y dx dy size} {
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

set die [$block getDieArea]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set die_lx [expr {[$die xMin] / double($dbu)}]

# input stream on the north edge, west end
set x [snap_up [expr {$core_lx + $pin_margin}] $site_width]
place_row $input_pins Metal4 $x $die_uy $edge_pitch 0 {0.2 1.0}

# output stream on the south edge, east end
set x [expr {$core_ux - $pin_margin - ([llength $output_pins] - 1) * $edge_pitch}]
set x [snap_up $x $site_width]
if {$x < $output_gap_lx} {
  utl::error FLW 904 "the output stream pins do not fit east of u_hist3"
}
place_row $output_pins Metal4 $x $die_ly $edge_pitch 0 {0.2 1.0}

# West edge, inside the band between the SRAM rows
# The clock pin sits at the middle of the band, so its tree starts at the centre of the short edge.
set band_middle [expr {($core_ly + $core_uy) / 2.0}]
set y [expr {round($band_middle / 0.42) * 0.42}]
place_row $west_north_pins Metal3 $die_lx $y 0 $west_pitch {1.0 0.2}
set y [expr {$y - $west_pitch}]
place_row [lreverse $west_south_pins] Metal3 $die_lx $y 0 [expr {-$west_pitch}] {1.0 0.2}

set band_ly [expr {$core_ly + $south_height + $halo}]
set band_uy [expr {$core_uy - $north_height - $halo}]
set west_lowest [expr {$y - ([llength $west_south_pins] - 1) * $west_pitch}]
set west_highest [expr {$band_middle + ([llength $west_north_pins] - 1) * $west_pitch}]
if {$west_lowest < $band_ly || $west_highest > $band_uy} {
  utl::error FLW 905 "the west pins leave the band between the SRAM rows"
}
