# Abstract, DEF, netlist and parasitics of the routed block

read_db $::env(VIEWS_DB)

# via resistances
# The flow's wire settings leave each cut layer with a tenth of the kit's via resistance, and
# extraction takes the value from the database. We set the technology LEF's values back first.
set tech [ord::get_db_tech]
set layer ""
set cut 0
set lef [open $::env(VIEWS_TECH_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
close $lef

# abstract
write_abstract_lef {*}$::env(VIEWS_ABSTRACT_ARGS) $::env(VIEWS_ABSTRACT)

# pins and netlist
# Fill and decap cells have no logic pins, so they are left out of the netlist.
write_def $::env(VIEWS_DEF)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set logic 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set logic 1
      }
    }
    if {!$logic} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)

# parasitics at the kit's nominal rules
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
