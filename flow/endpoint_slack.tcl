# Setup slack at the worst endpoints of a stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SLACK_ODB) $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# Parasitics from the stage's own wires
# A global route is laid again from the saved database with the floorplan's layer adjustments; the flow's run is
# deterministic, so it gives the routes that the last repair saw.
if {$::env(SLACK_PARASITICS) eq "global_route"} {
    source $::env(FASTROUTE_TCL)
    source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SLACK_PARASITICS)
    }
}

# Write the worst endpoints of every path group at the slow corner
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack]
set out [open $::env(SLACK_FILE) w]
foreach path $paths {
    puts $out [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out
puts "endpoint_slack: [llength $paths] endpoints in $::env(SLACK_FILE)"
