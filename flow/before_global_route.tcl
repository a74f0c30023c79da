# Global routing capacity after the clock tree

source [file join [file dirname [info script]] optimization.tcl]

# The trees and hold cells add about 3,000 cells after placement, which left a few gcells of the
# compensation unit's multipliers one vertical track short. The router gets a little more of
# Metal2, Metal4 and Metal5 than the placer planned with.
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
