# Timing repair on the built tree
set block [ord::get_db_block]

# Collect the leaf nets of a clock tree: nets below the root, through buffers only, that clock a register
proc clock_leaves {root} {
    set leaves {}
    set waiting [list $root]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend waiting [$output getNet]
                }
            } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Hang each macro clock pin on the nearest leaf of its registers' tree
foreach entry $::macro_clock_pins {
    lassign $entry name pin root
    set iterm [[$block findInst $name] findITerm $pin]
    set box [$iterm getBBox]
    set best ""
    set nearest 1e12
    foreach net [clock_leaves [$block findNet $root]] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $net
            }
        }
    }
    if {$best eq ""} {
        error "cts: no register tree below $root for $name/$pin"
    }
    $iterm connect $best
    puts "cts: $name/$pin on [$best getName], [format %.1f [expr {$nearest / 1000.0}]] um from its buffer"
}

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TAP_FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
