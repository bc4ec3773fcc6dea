# Scan chain order by clock leaf
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_input_port_net {net} {
    return [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"}]
}

# Read each chain back from its scan output, through any buffer that placement put on a link
# The buffers that the flow put at the scan ports stay where they are.
set chain_domains {0 cclk 1 cclk 2 cclk 3 cclk 4 cclk 5 cclk 6 cclk 7 cclk 8 cclk 9 cclk 10 cclk 11 cclk
    12 fck0 13 fck1 14 rck 15 pclk}
set pools {}
set link_buffers {}
set input_buffers {}
set output_buffers {}
dict for {index domain} $chain_domains {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [net_driver $net]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        dict set output_buffers $index $driver
        set net [[$driver findITerm A] getNet]
    }
    set members {}
    while {![is_input_port_net $net]} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "scan: chain $index has an undriven link at [$net getName]"
        }
        switch -glob -- [[$driver getMaster] getName] {
            BUF* {
                set net [[$driver findITerm A] getNet]
                if {[is_input_port_net $net]} {
                    dict set input_buffers $index $driver
                } else {
                    lappend link_buffers $driver
                }
            }
            SDF* {
                lappend members $driver
                set net [[$driver findITerm SI] getNet]
            }
            default {
                error "scan: chain $index passes [$driver getName]"
            }
        }
    }
    dict lappend pools $domain {*}$members
}

# Group each domain's flops by the leaf net of the tree that clocks them
# A link inside one leaf sees no skew in shift mode, so it needs no hold buffer.
proc leaf_groups {members} {
    set groups {}
    foreach inst $members {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    return $groups
}

# Find the centre of each leaf's flops
proc leaf_centres {groups micron} {
    set centres {}
    dict for {leaf members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend centres [list $leaf [expr {$sum_x / [llength $members] / $micron}] \
            [expr {$sum_y / [llength $members] / $micron}] [llength $members]]
    }
    return $centres
}

# Cut leaves, sorted along one axis, into parts of about equal flop count
proc cut_leaves {centres parts} {
    set total 0
    foreach centre $centres {
        incr total [lindex $centre 3]
    }
    set result {}
    set current {}
    set done 0
    foreach centre $centres {
        set size [lindex $centre 3]
        set target [expr {([llength $result] + 1) * $total / double($parts)}]
        if {[llength $result] < $parts - 1 && [llength $current] && $done + $size / 2.0 > $target} {
            lappend result $current
            set current {}
        }
        lappend current $centre
        incr done $size
    }
    lappend result $current
    return $result
}

# Chain the flops of one leaf by nearest neighbour, starting next to the previous flop
proc order_flops {members x y} {
    set order {}
    while {[llength $members]} {
        set best 0
        set nearest 1e18
        set position 0
        foreach inst $members {
            lassign [$inst getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $position
            }
            incr position
        }
        set inst [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend order $inst
        lassign [$inst getLocation] x y
    }
    return $order
}

# Cut each domain into strips of equal count from west to east, one chain a strip
# Each chain runs north through the west half of its strip and back south through the east half, so that both
# ends lie near the scan pins on the south edge.
set chains {}
set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
dict for {domain members} $pools {
    set indices [lmap {index name} $chain_domains {expr {$name eq $domain ? $index : [continue]}}]
    set groups [leaf_groups $members]
    set strips [cut_leaves [lsort -real -index 1 [leaf_centres $groups $micron]] [llength $indices]]
    foreach index $indices strip $strips {
        lassign [cut_leaves $strip 2] west east
        set x [expr {[lindex $strip 0 1] * $micron}]
        set y 0
        set order {}
        foreach centre [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]] {
            set flops [order_flops [dict get $groups [lindex $centre 0]] $x $y]
            lassign [[lindex $flops end] getLocation] x y
            lappend order {*}$flops
        }
        dict set chains $index $order
    }
}

# Join scan_in, each flop's output to the next one's scan input, and the last output to scan_out
dict for {index order} $chains {

    # End the chain on a flop that is no synchronizer's first stage, since its output port would add a load there
    if {[string match *sync_stage1* [[lindex $order end] getName]]} {
        set names [lmap inst $order {$inst getName}]
        set last [lindex [lsearch -all -not -glob $names *sync_stage1*] end]
        set order [concat [lreplace $order $last $last] [lindex $order $last]]
    }
    dict set chains $index $order

    if {[dict exists $input_buffers $index]} {
        set net [[[dict get $input_buffers $index] findITerm Y] getNet]
    } else {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    }
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
    }
    if {[dict exists $output_buffers $index]} {
        set buffer_input [[dict get $output_buffers $index] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $net
    } else {
        set port [$block findBTerm "scan_out\[$index\]"]
        $port disconnect
        $port connect $net
    }
}

# Remove link buffers that drive nothing now
set removed 0
set waiting [lreverse $link_buffers]
while {[llength $waiting]} {
    set kept {}
    foreach buffer $waiting {
        set net [[$buffer findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr removed
        } else {
            lappend kept $buffer
        }
    }
    if {[llength $kept] == [llength $waiting]} break
    set waiting $kept
}

# Count the links that cross from one leaf to another, and report the chains
set crossings 0
dict for {index order} $chains {
    set previous ""
    set chain_crossings 0
    foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr chain_crossings
        }
        set previous $leaf
    }
    incr crossings $chain_crossings
    puts "scan: chain $index, [llength $order] flops, $chain_crossings links between leaves"
    puts $report "chain $index [dict get $chain_domains $index] [llength $order]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
}
close $report
puts "scan: chains reordered by clock leaf, $crossings links between leaves, $removed link buffers removed,\
    [dict size $input_buffers] input and [dict size $output_buffers] output port buffers kept"
