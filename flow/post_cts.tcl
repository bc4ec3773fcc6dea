# Timing repair on the built tree
set block [ord::get_db_block]

# Give each reset synchronizer a leaf buffer of its own
# A synchronizer is placed between its reset pin and its domain's registers. The pclk one shared a leaf wire 84 um
# long with registers far from it and saw 78 ps of clock slew, against sign-off's 60 ps. The copy shares the input of
# the leaf buffer that clocked the synchronizer, so its depth in the tree is unchanged.
set synchronizers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_\w+_rst_sync)\.stage[12]} [$inst getName] -> prefix] && [$inst findITerm CLK] ne "NULL"} {
        dict lappend synchronizers $prefix $inst
    }
}
dict for {prefix stages} $synchronizers {
    set leaf [[[lindex $stages 0] findITerm CLK] getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "cts: no leaf buffer drives the clock of $prefix"
    }
    set buffer_name "clkbuf_sync_$prefix"
    set buffer [odb::dbInst_create $block [$driver getMaster] $buffer_name]
    set net [odb::dbNet_create $block "${buffer_name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach stage $stages {
        [$stage findITerm CLK] disconnect
        [$stage findITerm CLK] connect $net
    }
    lassign [[lindex $stages 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: $prefix on its own [[$driver getMaster] getName], copied from [$driver getName]"
}
global_connect

# Reorder the scan chains along the built tree
source $::env(FLOW_DIR)/scan_reorder.tcl

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TAP_FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement

# Repair hold again on the legalized cells
# Legalization moves hold buffers away from their pins, and the first pass left some 50 endpoints short.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
