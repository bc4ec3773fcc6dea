# Flavour swaps on the routed block
# The R, L and SL flavours of a cell share one layout and one set of pin shapes, so a swap leaves every wire as it
# stands and needs no routing.

# Name the same cell one flavour slower (step 1) or faster (step -1)
proc flavour_master {master step} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
        return ""
    }
    set order {SL L R}
    set index [expr {[lsearch $order $flavour] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set name $base[lindex $order $index]
    if {![llength [get_lib_cells -quiet */$name]]} {
        return ""
    }
    return $name
}

proc swap_cell {cell master} {
    set old [get_property $cell ref_name]
    replace_cell $cell $master
    return $old
}

proc is_port_pin {pin} {
    return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc worst_load_slew {net} {
    return [tcl::mathfunc::max {*}[lmap load [get_pins -of_objects $net] {get_property $load slew_max}]]
}

# Pins over a slew limit, read from the checker's report
proc slew_violators {limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)} $line -> name slew]} {
            dict set pins $name $slew
        } elseif {[regexp {VIOLATED} $line]} {
            error "eco: unread slew report line: $line"
        }
    }
    return $pins
}

# Speed up the driver of each net over the slew target, one flavour at a time
# A faster driver must not take hold at its pin below both its slack before and the hold margin.
proc swap_for_slew {target limit hold_margin} {
    set drivers {}
    dict for {name slew} [slew_violators $target] {
        set net [get_nets -of_objects [get_pins $name]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name $driver] [list $driver $net]
        }
    }
    set swaps 0
    dict for {name entry} $drivers {
        lassign $entry driver net
        while 1 {
            set worst [worst_load_slew $net]
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            set faster [flavour_master $master -1]
            if {$worst <= $target || $faster eq ""} break
            set hold [get_property $driver slack_min]
            swap_cell $cell $faster
            set after [worst_load_slew $net]
            set hold_after [get_property $driver slack_min]
            if {$after >= $worst || ($hold_after < $hold && $hold_after < $hold_margin)} {
                swap_cell $cell $master
                break
            }
            puts [format "eco: %s %s to %s, slew on %s %.1f to %.1f ps" [get_full_name $cell] $master $faster \
                [get_full_name $net] $worst $after]
            incr swaps
        }
    }
    set over_target [dict size [slew_violators $target]]
    set left [slew_violators $limit]
    puts "eco: $swaps flavour swaps for slew, $over_target pins still over $target ps, [dict size $left] over $limit ps"
    return $left
}

# Worst hold path to one endpoint at the fast corner, as its slack and pins
proc hold_path {endpoint} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -corner fast -to $endpoint] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        return {}
    }
    return [list [get_property $worst slack] [lmap point [get_property $worst points] {get_property $point pin}]]
}

# Slow the cells of each short hold path, one flavour at a time, from the endpoint back
# A cell is tried only while its worst setup slack keeps the setup margin with room for the swap. A swap is undone
# if it gains no hold, takes setup below the margin or slew over the target. Paths are found again after every
# swap, since a swap invalidates the ones found before it.
proc swap_for_hold {hold_margin setup_margin setup_room slew_target} {
    set endpoints [lmap path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $hold_margin] {get_property $path endpoint}]
    puts "eco: [llength $endpoints] endpoints under $hold_margin ps of hold"
    set swaps 0
    set short {}
    foreach endpoint $endpoints {
        set tried {}
        while 1 {
            lassign [hold_path $endpoint] slack pins
            if {$slack eq "" || $slack >= $hold_margin} break
            set swapped 0
            foreach pin [lreverse $pins] {
                if {[is_port_pin $pin] || [get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                set cell_name [get_full_name $cell]
                if {[dict exists $tried $cell_name]} continue
                dict set tried $cell_name 1
                set master [get_property $cell ref_name]
                set slower [flavour_master $master 1]
                if {$slower eq "" || [regexp {^(ICG|BUFx12|BUFx16|BUFx24)} $master] || [string match clk* $cell_name]} continue
                if {[get_property $pin slack_max] < $setup_margin + $setup_room} continue
                swap_cell $cell $slower
                set after [lindex [hold_path $endpoint] 0]
                if {$after <= $slack || [get_property $pin slack_max] < $setup_margin
                    || [worst_load_slew [get_nets -of_objects $pin]] > $slew_target} {
                    swap_cell $cell $master
                    continue
                }
                puts [format "eco: %s %s to %s, hold at %s %.1f to %.1f ps" $cell_name $master $slower \
                    [get_full_name $endpoint] $slack $after]
                incr swaps
                set swapped 1
                break
            }
            if {!$swapped} break
        }
        if {$slack ne "" && $slack < $hold_margin} {
            dict set short [get_full_name $endpoint] $slack
        }
    }
    puts "eco: $swaps flavour swaps for hold, [dict size $short] endpoints still under $hold_margin ps"
    dict for {name slack} $short {
        puts [format "eco: hold at %s stays at %.1f ps" $name $slack]
    }
    return $short
}

# Speed up cells of the worst setup path, one flavour swap at a time, until setup keeps its target
# Each round tries the faster flavour of every cell that drives a pin of the worst path at the slow corner, keeps
# the one swap that gains the path's endpoint most, and finds the worst path again. A swap is not kept if it takes
# hold at its pin below both its slack before and the hold margin, or slew over the target. The resizer's own
# flavour swaps open the global router's incremental mode, whose end takes the wires off the swapped cells' nets;
# replace_cell keeps them (release 1.1's ECO stage made 88 such swaps and routing passed sign-off).
proc swap_for_setup {target hold_margin slew_target max_rounds} {
    set swaps 0
    set tried {}
    for {set round 0} {$round < $max_rounds} {incr round} {
        set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
        if {$path eq "" || [get_property $path slack] >= $target} break
        # Read the path out at once: a swap invalidates it
        set endpoint [get_property $path endpoint]
        set slack [get_property $path slack]
        set pins [lmap point [get_property $path points] {get_property $point pin}]
        set best ""
        set best_slack $slack
        foreach pin $pins {
            if {[is_port_pin $pin] || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            if {[dict exists $tried $cell_name] || [string match clk* $cell_name]} continue
            set master [get_property $cell ref_name]
            set faster [flavour_master $master -1]
            if {$faster eq "" || [regexp {^(ICG|BUFx12|BUFx16|BUFx24)} $master]} continue
            set hold [get_property $pin slack_min]
            swap_cell $cell $faster
            set after [get_property $endpoint slack_max]
            set hold_after [get_property $pin slack_min]
            set slew_after [worst_load_slew [get_nets -of_objects $pin]]
            swap_cell $cell $master
            if {$hold_after < $hold && $hold_after < $hold_margin} continue
            if {$slew_after > $slew_target} continue
            if {$after > $best_slack + 0.05} {
                set best [list $cell $cell_name $master $faster]
                set best_slack $after
            }
        }
        if {$best eq ""} {
            puts [format "eco: no flavour swap gains setup at %s (%.1f ps)" [get_full_name $endpoint] $slack]
            break
        }
        lassign $best cell cell_name master faster
        swap_cell $cell $faster
        dict set tried $cell_name 1
        puts [format "eco: %s %s to %s, setup at %s %.1f to %.1f ps" $cell_name $master $faster \
            [get_full_name $endpoint] $slack $best_slack]
        incr swaps
    }
    set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
    puts [format "eco: %d flavour swaps for setup, worst setup %.1f ps" $swaps [get_property $path slack]]
}
