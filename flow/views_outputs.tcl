# Output arcs of one mode at one load
source $::env(PROJECT_HOME)/flow/views_load.tcl

# Read the models' context with ideal ports and no derates
read_sdc $::env(VIEWS_MODEL_SDC)

unset_timing_derate

# Load each output with this step's capacitance
# The loads go in before the first timing update. OpenSTA keeps a net's reduced parasitics from that update, so a
# later set_load on a routed output does not reach its driver's delay.
set arcs {}
set in [open $::env(VIEWS_LOADS)]
while {[gets $in line] >= 0} {
    lassign [split $line \t] port related kind load
    set_load -pin_load $load [get_ports $port]
    lappend arcs $port $related $kind
}
close $in

# Free the clock gates
source $::env(PROJECT_HOME)/flow/views_gates.tcl
views_release_gates

# Find the clock of each clock pin
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clocks [get_full_name $source] $clock
    }
}

# Write the latest arrival and the slew at each output port
set out [open $::env(VIEWS_ARRIVALS) w]
foreach {port related kind} $arcs {
    set pin [get_ports $port]
    foreach edge {rise fall} {
        if {$kind eq "combinational"} {
            set paths [find_timing_paths -path_delay max -unconstrained -from [get_ports $related] -${edge}_to $pin]
        } else {
            set paths [find_timing_paths -path_delay max -unconstrained -rise_from [dict get $clocks $related] \
                           -${edge}_to $pin -endpoint_path_count 20 -group_path_count 20]
        }

        # Keep the latest path from a register for a clock arc
        # An input timed on the same clock also reaches the port, and its path is no clock-to-output arc.
        set path {}
        foreach candidate $paths {
            set start [get_full_name [get_property $candidate startpoint]]
            if {$kind eq "combinational" || ![llength [get_ports -quiet $start]]} {
                set path $candidate
                break
            }
        }
        if {$path eq ""} {
            error "outputs: $port $edge from $related has no path in [llength $paths]"
        }
        set arrival [expr {[$path data_arrival_time] * 1e12}]
        if {$kind eq "combinational"} {
            set arrival [expr {$arrival - [get_property [lindex [get_property $path points] 0] arrival]}]
        }
        puts $out [join [list $port $related $edge [format %.5f $arrival] \
                             [format %.5f [get_property $pin slew_max_$edge]]] \t]
    }
}
close $out
puts "outputs: [expr {[llength $arcs] / 3}] arcs timed into $::env(VIEWS_ARRIVALS)"
