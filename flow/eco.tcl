# Engineering change on the routed block
# Slew and hold are first repaired by flavour swaps, which keep every wire. Only what swaps cannot mend gets new or
# resized cells and an incremental route of the nets whose pins changed or moved.
#
# Reads ECO_SOURCE (a routed .odb, with its .sdc and the .spef beside it), writes 6_1_fill.odb and .sdc in
# RESULTS_DIR, from which the flow's final report and GDS steps run unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_odb $::env(ECO_SOURCE)
set source_stem [file rootname $source_odb]
read_db $source_odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics at both corners, then the constraints as sign-off reads them
# Port budgets count from the mean clock arrival, so the SDC is read once the wires are annotated, and the SPEF
# again after it, since a load set later is timed wrongly until then.
foreach corner {slow fast} {
    read_spef -corner $corner $source_stem.spef
}
set ::clock_tree_built 1
read_sdc $::env(TAP_FLOW_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $source_stem.spef
}

set block [ord::get_db_block]

proc eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

    # Hold at every scan input, whose port paths have no minimum delay outside
    set ports [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]]
    foreach port $ports {
        set paths [find_timing_paths -path_delay min -corner fast -from [get_ports $port]]
        if {[llength $paths]} {
            puts [format "eco: hold at FF from %-12s %7.1f ps to %s" $port [get_property [lindex $paths 0] slack] \
                [get_full_name [get_property [lindex $paths 0] endpoint]]]
        }
    }
}
eco_report "before"

# The layout that a cell stands for: its master without the flavour
# The R, L and SL flavours share one layout, so a cell that only changed flavour keeps its wires.
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t} base
    return $base
}

# Swap flavours for slew, then for hold
# Faster drivers go first, since they take hold from the paths through them. Hold swaps aim at the flow's hold
# margin and keep setup and slew in bounds.
source $::env(FLOW_DIR)/eco_swap.tcl
set slew_target [expr {$::env(ECO_MAX_SLEW) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]

# Setup first, by flavour swaps on the worst paths
# On run N's routed block the resizer met setup (-9.9 to +14.8 ps) with one flavour swap, but inside an incremental
# global route, whose end took the wires off that cell's nets (design_is_routed failed, run N's third ECO try).
swap_for_setup $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) $slew_target 30
set slew_left [swap_for_slew $slew_target $::env(ECO_MAX_SLEW) $::env(HOLD_SLACK_MARGIN)]
set hold_short [swap_for_hold $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) 20 $slew_target]
set slew_left [slew_violators $::env(ECO_MAX_SLEW)]
eco_report "after flavour swaps"

# Find fixed cells that stand in a row of the other orientation
# The cclk tree's script fixes the clock mux beside its pin without turning it to its row, so its supply pins can
# miss the rails. Detailed placement never moves a fixed cell, so the stage turns it here.
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set misoriented {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "FIRM"} continue
    set y [[$inst getBBox] yMin]
    if {[dict exists $row_orients $y] && [dict get $row_orients $y] ne [$inst getOrient]} {
        lappend misoriented $inst
    }
}
puts "eco: [llength $misoriented] fixed cells in a row of the other orientation"

# Add cells only for what the swaps left
# New cells are placed for any pin still over the slew limit, any endpoint under the hold floor, or any setup
# violation.
set hold_left [dict filter $hold_short script {name slack} {expr {$slack < $::env(ECO_HOLD_FLOOR)}}]
set setup_left [expr {[sta::worst_slack_cmd max] < 0}]
puts "eco: [dict size $slew_left] pins over $::env(ECO_MAX_SLEW) ps, [dict size $hold_left] endpoints under\
    $::env(ECO_HOLD_FLOOR) ps of hold, setup [expr {$setup_left ? "violated" : "met"}]"
set changed 0
set touched [dict create]
if {[dict size $slew_left] || [dict size $hold_left] || $setup_left || [llength $misoriented]} {
    # The cells as they stand, so that changes can be found afterwards
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    }

    # Fillers go while cells may be added; they come back after routing
    remove_fillers
    source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
    global_route -start_incremental

    # Turn each misoriented fixed cell to its row
    foreach inst $misoriented {
        set y [[$inst getBBox] yMin]
        lassign [$inst getLocation] x
        $inst setPlacementStatus PLACED
        $inst setOrient [dict get $row_orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts "eco: [$inst getName] turned to [$inst getOrient]"
    }

    # Electrical repair with a small margin in hand: the misses are a few ps, and a large margin would touch
    # hundreds of nets that already pass
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
    repair_timing -hold -hold_margin $::env(ECO_HOLD_FLOOR)

    # Legalise the new and resized cells only
    set changed 0
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [footprint [[$inst getMaster] getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            incr changed
        }
    }
    puts "eco: $changed new or resized cells (flavour swaps not counted)"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Nets whose pins changed or moved lose their wires, so that detailed routing lays them again
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
            puts "eco: removed $name"
        }
    }

    proc strip_wires {nets} {
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    strip_wires [dict values $touched]
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental

    # The flow's own detailed-route settings
    set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

    # Route, and strip the net of any pin left without an access point before routing again
    # DRT-1231 names one pin per attempt. After three attempts every signal wire goes, keeping the guides.
    proc pin_net {block name} {
        set slash [string last / $name]
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            return NULL
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    set routed 0
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        if {$changed == 0 && [dict size $touched] == 0} {
            puts "eco: repair changed nothing, the routed wires stand"
            set routed 1
            break
        }
        if {![catch {detailed_route {*}$route_args} message]} {
            set routed 1
            break
        }
        puts "eco: detailed route attempt $attempt stopped: $message"
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $message]
        if {[file exists $::env(LOG_DIR)/6_eco.log]} {
            set log [open $::env(LOG_DIR)/6_eco.log]
            set pins [concat $pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]]
            close $log
        }
        set stripped 0
        foreach {whole pin} $pins {
            set net [pin_net $block $pin]
            if {$net ne "NULL" && ![$net isSpecial]} {
                strip_wires [list $net]
                incr stripped
            }
        }
        if {$stripped == 0 || $attempt == 3} {
            puts "eco: stripping every signal wire, the guides stay"
            foreach net [$block getNets] {
                if {![$net isSpecial]} {
                    strip_wires [list $net]
                }
            }
        } else {
            puts "eco: stripped $stripped nets at pins without access points"
        }
    }
    if {!$routed} {
        error "eco: detailed route did not complete"
    }
    if {![design_is_routed]} {
        error "eco: the design has unrouted nets"
    }
    check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
    filler_placement $::env(FILL_CELLS)
} else {
    puts "eco: no cell added or moved, the routed wires stand"
}

eco_report "after"

check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_stem.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
