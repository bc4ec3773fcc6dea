# Parasitics from the global routes
estimate_parasitics -global_routing
