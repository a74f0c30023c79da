# Wire and via values for the flow's estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives each via a tenth of the technology LEF's resistance, so deep clock branches
# (the SRAMs' clock pins are about thirty buffers down the strip) read about 70 ps early at the
# fast corner and hold into the SRAMs reads too good. The LEF's values are set back, in kohm.
foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}
