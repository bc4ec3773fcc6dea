# Scan chain stitching
set block [ord::get_db_block]

# Walk a clock net back through clock gates and buffers to its clock mux
proc clock_domain {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[regexp {^u_(\w+)_mux\.} [$driver getName] -> domain]} {
            return $domain
        }
        switch -glob -- [[$driver getMaster] getName] {
            ICG* { set net [[$driver findITerm CLK] getNet] }
            BUF* { set net [[$driver findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

# Sort the scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        error "scan: [$inst getName] has no clock from a clock mux"
    }
    dict lappend flops $domain $inst
}

# Chains 0 to 11 take cclk, the others one domain each
set chains {cclk {0 1 2 3 4 5 6 7 8 9 10 11} fck0 {12} fck1 {13} rck {14} pclk {15}}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {domain indices} $chains {
    if {![dict exists $flops $domain]} {
        error "scan: no scan flops on $domain"
    }

    # Cut the domain into strips of equal count from west to east
    set members [lsort -real -index 1 [lmap inst [dict get $flops $domain] {
        list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
    }]]
    set count [llength $members]
    set strips [llength $indices]
    set strip 0
    foreach index $indices {
        set part [lrange $members [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]

        # Run north up the west half of the strip and back south down the east half, so both ends lie near the scan pins
        set half [expr {[llength $part] / 2}]
        set order [concat \
            [lsort -real -index 2 [lrange $part 0 [expr {$half - 1}]]] \
            [lsort -real -decreasing -index 2 [lrange $part $half end]]]
        set order [lmap member $order {lindex $member 0}]

        # End the chain on a flop that is no synchronizer's first stage, since its output port would add a load there
        if {[string match *sync_stage1* [[lindex $order end] getName]]} {
            set names [lmap inst $order {$inst getName}]
            set last [lindex [lsearch -all -not -glob $names *sync_stage1*] end]
            set order [concat [lreplace $order $last $last] [lindex $order $last]]
        }

        # Join scan_in, each flop's output to the next one's scan input, and the last output to scan_out
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${index}_[llength [$block getNets]]"]
                $output connect $net
            }
        }
        set port [$block findBTerm "scan_out\[$index\]"]
        $port disconnect
        $port connect $net
        puts "scan: chain $index on $domain, [llength $order] flops"
        puts $report "chain $index $domain [llength $order]"
        foreach inst $order {
            puts $report "  [$inst getName]"
        }
        incr strip
    }
}
close $report

# Remove the logic that drove the scan outputs before
eliminate_dead_logic
