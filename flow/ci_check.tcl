# Checks on the globally placed design; any finding fails continuous integration

set platform $::env(FLOW_PLATFORM)
set placed $::env(FLOW_PLACED)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $::env(FLOW_SRAMS) {
  read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(FLOW_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints that match nothing
# Each object query of the constraints is checked pattern by pattern, because a list of
# patterns in which one finds nothing still returns the others.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    if {[llength $args] > 0 && [lsearch -exact $options -quiet] < 0
        && [lsearch -glob $options -of*] < 0 && [lsearch -exact $options -filter] < 0} {
      foreach pattern $patterns {
        if {[llength [plain_QUERY -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return [plain_QUERY {*}$args]
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query $queries {
  rename $query {}
  rename plain_$query $query
}
foreach item $unmatched {
  lappend failures "constraint matches nothing: $item"
}

# Unconstrained endpoints
# The timer lists endpoints that only a set_max_delay bounds (the reset synchronizers' first
# stages), so each listed one is checked for a timed path.
set report $placed/check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set listed {}
foreach line [split [read $stream] "\n"] {
  if {[string match "  *" $line]} {
    lappend listed [string trim $line]
  }
}
close $stream
set unconstrained {}
foreach pin $listed {
  set pattern [string map {[ \\[ ] \\]} $pin]
  if {[llength [find_timing_paths -to [get_pins -quiet $pattern] -path_delay max]] == 0} {
    lappend unconstrained $pin
  }
}
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, such as\
    [join [lrange $unconstrained 0 4] {, }]"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] < [$second getName] && [[[$first getBBox] getBox] overlaps [[$second getBBox] getBox]]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS: constraints, endpoints, macros and supplies"
