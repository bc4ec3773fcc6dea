# Scan chain order by clock leaf
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Read each chain back from its scan output, through any buffer that placement put on a link
set chain_domains {0 cclk 1 cclk 2 cclk 3 cclk 4 cclk 5 cclk 6 cclk 7 cclk 8 cclk 9 cclk 10 cclk 11 cclk
    12 fck0 13 fck1 14 rck 15 pclk}
set pools {}
set link_buffers {}
dict for {index domain} $chain_domains {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set members {}
    while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan: chain $index has an undriven link at [$net getName]"
        }
        switch -glob -- [[$driver getMaster] getName] {
            BUF* {
                lappend link_buffers $driver
                set net [[$driver findITerm A] getNet]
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

# Order the leaves in bands of 12 um from south to north, alternately west to east and back
proc order_leaves {groups micron} {
    set keys {}
    dict for {leaf members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $members] / $micron}]
        set y [expr {$sum_y / [llength $members] / $micron}]
        set band [expr {int($y / 12.0)}]
        lappend keys [list $leaf $band [expr {$band % 2 ? -$x : $x}]]
    }
    return [lmap key [lsort -integer -index 1 [lsort -real -index 2 $keys]] {lindex $key 0}]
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

# Cut a domain's ordered leaves into chains of about equal length, at leaf boundaries
set chains {}
set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
dict for {domain members} $pools {
    set indices [lmap {index name} $chain_domains {expr {$name eq $domain ? $index : [continue]}}]
    set groups [leaf_groups $members]
    set total [llength $members]
    set count [llength $indices]
    set chain 0
    set done 0
    set current {}
    set x 0
    set y 0
    foreach leaf [order_leaves $groups $micron] {
        set flops [order_flops [dict get $groups $leaf] $x $y]
        lassign [[lindex $flops end] getLocation] x y
        set target [expr {($chain + 1) * $total / double($count)}]
        if {$chain < $count - 1 && [llength $current] && $done + [llength $flops] / 2.0 > $target} {
            dict set chains [lindex $indices $chain] $current
            set current {}
            incr chain
        }
        lappend current {*}$flops
        incr done [llength $flops]
    }
    dict set chains [lindex $indices $chain] $current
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

    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    $port connect $net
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
puts "scan: chains reordered by clock leaf, $crossings links between leaves, $removed link buffers removed"
