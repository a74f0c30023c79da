# Scan flip-flops in place of plain ones

# The platform's scan_replace crashes once the power grid exists, so the swap is done here on the
# database right after the floorplan. Chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 911 "the netlist has no scan_en net"
}

# The twin has more pins, which swapMaster refuses, so a new instance of the same name takes the
# old one's nets.
proc swap_to_scan {block inst master scan_en} {
  set name [$inst getName]
  $inst rename "${name}__plain"
  set twin [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_en
  odb::dbInst_destroy $inst
}

# Latches and set/reset flip-flops have no twin and stop the flow.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_twin $name]} {
    swap_to_scan $block $inst [$db findMaster [dict get $scan_twin $name]] $scan_en
    incr swapped
  } elseif {[regexp {^sg13g2_(df|dl[hl]|sdfbbp)} $name]} {
    utl::error FLW 912 "no scan twin for [$inst getName] ($name)"
  }
}
utl::info FLW 913 "$swapped flip-flops replaced by scan flip-flops"

# The swap drops every exception that names a replaced flip-flop, so the deep-range derivative's
# constraints, whose two-cycle reads end at the read registers, are read again.
if {$::env(FLOW_LAYOUT) eq "deep"} {
  read_sdc $::env(TIMING_SDC)
}
