# Global route layer capacities

# Keep signal wires off M2 and M3, where detailed routing spends its passes
# With the platform's flat 0.25, global route put 357 of 515 mm of wire on M2 and M3 and left M6 and M7 under 7%
# used; detailed routing's first pass then ended with 26,784 violations, 22,000 of them on M2 and M3.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15

# Trial setting: the clock trees' upper nets on the upper layers only
if {[info exists ::env(TAP_CLOCK_MIN_LAYER)]} {
    set_routing_layers -clock $::env(TAP_CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
}
