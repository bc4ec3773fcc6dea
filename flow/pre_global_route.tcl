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

# Split the heaviest nets in global route's repair
# Run M's routed block had 34 pins over the 320 ps slew limit, all on one net: the lane 1 elastic buffer's read
# select, a BUFx10 with 112 loads (net8445). Extracted, its far loads saw 349 ps, where the placement estimate gave
# 160 ps, so no slew margin at global route reaches it. Three nets had more than 100 loads; none above 100 is left
# for the router.
set_max_fanout 100 [current_design]
