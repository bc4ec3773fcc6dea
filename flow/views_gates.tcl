# Clock gates under the mode's constants

proc views_sim_values {} {
    set values {}
    foreach pin [get_pins -hierarchical *] {
        dict set values [get_full_name $pin] [sta::pin_sim_logic_value $pin]
    }
    return $values
}

proc views_gate_constants {} {
    set held {}
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
        foreach name {ENA SE} {
            set value [sta::pin_sim_logic_value [get_pins [get_full_name $gate]/$name]]
            if {$value in {0 1}} {
                dict set held [get_full_name $gate]/$name $value
            }
        }
    }
    return $held
}

proc views_tree_loads {port} {
    set loads {}
    set cells {}
    set nets [list [get_nets $port]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
                lappend cells [get_full_name $cell]
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend loads $pin
            }
        }
    }
    return [list $loads $cells]
}

# Move the scan enable's constant off the clock gates
# OpenSTA disables a clock gate's unconditional CLK to GCLK arc when SE or ENA is held at 1, so only the falling edge
# passes and the registers behind the gate launch and capture nothing. The constant goes from the port onto every
# load of its buffer tree except the gates' SE pins, each with the value that it had, so the scan flops keep their
# select and the gates are left free.
proc views_release_gates {} {
    set held [views_gate_constants]
    set high [dict filter $held value 1]
    set counts {}
    dict for {pin value} $held {
        dict incr counts "[file tail $pin] at $value"
    }
    puts "gates: [llength [get_cells -quiet -filter "ref_name =~ ICG*" *]] clock gates, constants\
        [join [lmap {key count} $counts {string cat "$key on $count"}] {, }][expr {[dict size $held] ? "" : "none"}]"
    if {![dict size $high]} {
        return 0
    }
    set before [views_sim_values]
    lassign [views_tree_loads scan_en] loads tree

    # Hold each load of the tree at its value
    set moved 0
    set gate_pins {}
    unset_case_analysis [get_ports scan_en]
    foreach pin $loads {
        set name [get_full_name $pin]
        if {[string match "ICG*" [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend gate_pins $name
            continue
        }
        set value [dict get $before $name]
        if {$value ni {0 1}} {
            error "gates: $name on the scan_en tree reads $value"
        }
        set_case_analysis $value $pin
        incr moved
    }
    foreach pin [dict keys $high] {
        if {$pin ni $gate_pins} {
            error "gates: $pin is held at 1 from outside the scan_en tree"
        }
    }
    puts "gates: scan_en held at its value on $moved loads of its tree of [llength $tree] buffers, left free on\
        [llength $gate_pins] gate SE pins"

    # Check that only the tree and the gates changed
    set free {}
    foreach cell [concat $tree [lmap gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {get_full_name $gate}]] {
        dict set free $cell 1
    }
    set after [views_sim_values]
    set changed {}
    dict for {name value} $before {
        if {[dict get $after $name] ne $value && ![dict exists $free [file dirname $name]]} {
            lappend changed "$name $value to [dict get $after $name]"
        }
    }
    if {[llength $changed]} {
        error "gates: [llength $changed] pins changed value, first [lrange $changed 0 4]"
    }
    set left [dict filter [views_gate_constants] value 1]
    if {[dict size $left]} {
        error "gates: still held at 1 on [dict keys $left]"
    }
    puts "gates: [dict size $before] pins keep their values, no clock gate pin held at 1"
    return 1
}
