# Core clock tree

# Share the layout's figures with the procedures below
# The flow sources this hook inside a procedure.
global block micron core row_height site_width core_width core_height macro_boxes channel_x
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {2 * $micron}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

set leaf_size 24
set leaf_span [expr {30 * $micron}]
set branches_per_region 16
set leaf_buffer BUFx12f_ASAP7_75t_SL
set leaf_gate ICGx8DC_ASAP7_75t_SL
set branch_buffer BUFx12f_ASAP7_75t_SL
set region_buffer BUFx16f_ASAP7_75t_SL
set local_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx16f_ASAP7_75t_SL
set centre_buffer BUFx24_ASAP7_75t_SL
set root_buffer BUFx24_ASAP7_75t_SL

# Split points into groups of at most size, each at most span across
# Each item is {x y payload}. The longer side is cut at the median.
proc bisect {items size span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && $width + $height <= $span} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                [bisect [lrange $sorted $half end] $size $span]]
}

# Split points into count groups of equal weight, the weight being the fourth field of each item
proc split_weighted {items count} {
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set total 0.0
    foreach item $sorted {
        set total [expr {$total + [lindex $item 3]}]
    }
    set half [expr {$count / 2}]
    set goal [expr {$total * $half / $count}]
    set sum 0.0
    set cut 0
    foreach item $sorted {
        set sum [expr {$sum + [lindex $item 3]}]
        incr cut
        if {$sum >= $goal} break
    }
    set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
    return [concat [split_weighted [lrange $sorted 0 [expr {$cut - 1}]] $half] \
                [split_weighted [lrange $sorted $cut end] [expr {$count - $half}]]]
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    set count [llength $items]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Move a point off the macros and their halo, to the nearest free point
proc covered {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc free_spot {x y} {
    global micron
    for {set step 0} {$step <= 80} {incr step} {
        set offset [expr {$step * $micron}]
        foreach {dx dy} [list 0 0 -$offset 0 $offset 0 0 -$offset 0 $offset] {
            if {![covered [expr {$x + $dx}] [expr {$y + $dy}]]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    error "clock: no free point within 80 um of ($x, $y)"
}

# Place a cell at a point, on a row and a site, in the row's orientation
# A cell that is fixed at once (the core clock's mux) never passes through detailed placement, which would otherwise
# turn it; in the other orientation its supply pins face the wrong rails.
proc place {inst x y} {
    global block core row_height site_width
    lassign [free_spot $x $y] x y
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set orient ""
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            set orient [$row getOrient]
            break
        }
    }
    if {$orient eq ""} {
        error "clock: no row starts at y = $y for [$inst getName]"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Create a clock driver and its output net
proc driver {master name} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    if {[string match ICG* $master]} {
        [$inst findITerm GCLK] connect $net
    } else {
        [$inst findITerm Y] connect $net
    }
    return $inst
}

proc input_pin {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move the core clock's mux beside its pin and fix it there
set mux [$block findInst u_cclk_mux.u_mux]
replace_cell u_cclk_mux.u_mux AO22x2_ASAP7_75t_SL
set pin_box [[lindex [[$block findBTerm cclk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
place $mux [expr {[$core xMax] - 3 * $micron}] $pin_y
$mux setPlacementStatus FIRM
set root_net [[$mux findITerm Y] getNet]

# Collect the sinks behind the mux and behind each clock gate
set gates {}
set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        lappend gates $inst
        continue
    }
    if {![regexp {^(SDF|DFF)} $master] && ![[$inst getMaster] isBlock]} {
        error "clock: unexpected load $master of [$root_net getName]"
    }
    lassign [location $iterm] x y
    lappend sinks [list $x $y $iterm]
}
puts "clock: [llength $sinks] sinks on [$root_net getName], [llength $gates] clock gates"

# Cluster the ungated sinks, each macro clock pin alone
set clusters {}
set registers {}
foreach sink $sinks {
    if {[[[[lindex $sink 2] getInst] getMaster] isBlock]} {
        lappend clusters [list none [list $sink]]
    } else {
        lappend registers $sink
    }
}
foreach group [bisect $registers $leaf_size $leaf_span] {
    lappend clusters [list none $group]
}

# Cluster each gate's registers
foreach gate $gates {
    set items {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [location $iterm] x y
        lappend items [list $x $y $iterm]
    }
    foreach group [bisect $items $leaf_size $leaf_span] {
        lappend clusters [list $gate $group]
    }
}

# Give each cluster a leaf driver at its centre
# A gated cluster gets a copy of its gate with the same enable and test enable, so that gated and ungated
# registers sit at the same depth.
set leaves {}
set index 0
foreach cluster $clusters {
    lassign $cluster gate group
    if {$gate eq "none"} {
        set inst [driver $leaf_buffer clkleaf_$index]
    } else {
        set inst [driver $leaf_gate clkgate_$index]
        foreach pin {ENA SE} {
            [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
    }
    set net [[expr {$gate eq "none" ? [$inst findITerm Y] : [$inst findITerm GCLK]}] getNet]
    foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
    }
    lassign [centroid $group] x y
    place $inst $x $y
    lappend leaves [list $x $y $inst]
    incr index
}

# Remove the original gates
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
}
puts "clock: [llength $leaves] leaf drivers, [llength $gates] gates cloned"

# Divide the core into eight regions and their taps
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
proc region_of {x y} {
    global core core_width core_height
    set column [expr {min(1, int(2.0 * ($x - [$core xMin]) / $core_width))}]
    set row [expr {min(3, int(4.0 * ($y - [$core yMin]) / $core_height))}]
    return [list $column $row]
}
proc region_centre {column row} {
    global core core_width core_height channel_x
    set x [expr {$column ? $channel_x : round([$core xMin] + 0.25 * $core_width)}]
    return [list $x [expr {round([$core yMin] + ($row + 0.5) * $core_height / 4)}]]
}

# Find the channel between the bank columns
# The east regions are mostly reorder banks, so their buffers stand in the channel and the H-tree's arms reach it.
set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
}
if {[dict size $columns] != 2} {
    error "clock: the reorder banks stand in [dict size $columns] columns, not two"
}
lassign [lsort -integer [dict keys $columns]] west_left east_left
set channel_x [expr {([dict get $columns $west_left] + $east_left) / 2}]
set widest [expr {$east_left - [dict get $columns $west_left]}]
puts [format "clock: channel at x %.1f um, %.1f um wide" [expr {$channel_x / double($micron)}] \
          [expr {$widest / double($micron)}]]

# Group the leaf drivers of each region under branch buffers
set by_region [dict create]
foreach leaf $leaves {
    dict lappend by_region [region_of {*}[lrange $leaf 0 1]] $leaf
}
set regions {}
set index 0
foreach column {0 1} {
    foreach row {0 1 2 3} {
        set region [driver $region_buffer clkregion_${column}_$row]
        place $region {*}[region_centre $column $row]
        set region_net [[$region findITerm Y] getNet]
        set count 0
        if {[dict exists $by_region [list $column $row]]} {
            set weighted [lmap leaf [dict get $by_region [list $column $row]] {
                list {*}$leaf [expr {[string match ICG* [[[lindex $leaf 2] getMaster] getName]] ? 5.9 : 2.3}]
            }]
            set quarter 0
            foreach part [split_weighted $weighted 4] {
                set local [driver $local_buffer clklocal_${column}_${row}_$quarter]
                [$local findITerm A] connect $region_net
                set local_net [[$local findITerm Y] getNet]
                place $local {*}[centroid $part]
                incr quarter
                foreach group [split_weighted $part [expr {$branches_per_region / 4}]] {
                    set branch [driver $branch_buffer clkbranch_$index]
                    [$branch findITerm A] connect $local_net
                    set net [[$branch findITerm Y] getNet]
                    foreach item $group {
                        [input_pin [lindex $item 2]] connect $net
                    }
                    place $branch {*}[centroid $group]
                    incr index
                    incr count
                }
            }
        }
        lappend regions [list $column $row $region]
        puts "clock: region $column $row, $count branches"
    }
}

# Build the H-tree from the mux to the region taps
set root [driver $root_buffer clkroot]
[$root findITerm A] connect $root_net
lassign [location [$mux findITerm Y]] x y
place $root [expr {$x - 2 * $micron}] $y
set centre_x [expr {[$core xMin] + $core_width / 2}]
set centre_y [expr {[$core yMin] + $core_height / 2}]
foreach half {0 1} {
    foreach column {0 1} {
        # Give each tap a centre buffer of its own
        # One centre buffer for both taps of a half drove 155 um of wire and reached them with 90 ps of slew.
        set centre [driver $centre_buffer clkcentre_${column}_$half]
        [$centre findITerm A] connect [[$root findITerm Y] getNet]
        place $centre [expr {$centre_x + ($column ? 2 : -2) * $micron}] \
            [expr {$centre_y + ($half ? $row_height : -$row_height)}]
        set tap [driver $tap_buffer clktap_${column}_$half]
        [$tap findITerm A] connect [[$centre findITerm Y] getNet]
        set arm [expr {$channel_x - $centre_x}]
        place $tap [expr {$column ? $channel_x : $centre_x - $arm}] \
            [expr {round([$core yMin] + (0.25 + 0.5 * $half) * $core_height)}]
        foreach entry $regions {
            lassign $entry region_column row region
            if {$region_column == $column && $row / 2 == $half} {
                [$region findITerm A] connect [[$tap findITerm Y] getNet]
            }
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^clk(root|centre|tap)} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
foreach entry $regions {
    [lindex $entry 2] setPlacementStatus FIRM
}

# Size the leaves, branches and region buffers for one delay at each level
# Each cell takes the size whose delay from input to output, with its own load, lies nearest the level's median,
# so that small clusters, macro pins and light branches are not early. Two passes let the loads above settle.
estimate_parasitics -placement
set_propagated_clock [get_clocks cclk]
proc stage_delay {inst} {
    set gate [string match ICG* [[$inst getMaster] getName]]
    set input [get_pins [$inst getName]/[expr {$gate ? "CLK" : "A"}]]
    set output [get_pins [$inst getName]/[expr {$gate ? "GCLK" : "Y"}]]
    return [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
}
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set sizes [dict create \
    leaf {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    gate {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL} \
    branch {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    local {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    region {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}]
set levels [dict create leaf {} branch {} local {} region {}]
foreach inst [$block getInsts] {
    switch -regexp -- [$inst getName] {
        {^clk(leaf|gate)_} { dict lappend levels leaf $inst }
        {^clkbranch_} { dict lappend levels branch $inst }
        {^clklocal_} { dict lappend levels local $inst }
        {^clkregion_} { dict lappend levels region $inst }
    }
}
foreach pass {1 2} {
    foreach level {leaf branch local region} {
        set insts [dict get $levels $level]
        set target [median [lmap inst $insts {stage_delay $inst}]]
        set spread {}
        foreach inst $insts {
            set family [expr {$level eq "leaf" && [string match ICG* [[$inst getMaster] getName]] ? "gate" : $level}]
            set best ""
            set best_error 1e9
            foreach master [dict get $sizes $family] {
                replace_cell [$inst getName] $master
                set error [expr {abs([stage_delay $inst] - $target)}]
                if {$error < $best_error} {
                    set best $master
                    set best_error $error
                }
            }
            replace_cell [$inst getName] $best
            lappend spread [stage_delay $inst]
        }
        puts [format "clock: pass %d, %s level: target %.1f ps, %d cells from %.1f to %.1f ps" $pass $level $target \
                  [llength $insts] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
    }
}
detailed_placement

# Report the upper tree
foreach inst [$block getInsts] {
    if {![regexp {^clk(root|centre|tap|region)} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set fanout [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
    puts [format "clock: %-16s %-22s (%.1f, %.1f) fanout %d" [$inst getName] [[$inst getMaster] getName] \
              [expr {double($x) / $micron}] [expr {double($y) / $micron}] $fanout]
}

# Route the upper tree at double spacing
# Its nets run 25 to 105 um, so their capacitance to the neighbours counts. A wider wire would break the kit's
# rectangle-only rule on M4 and M5, where detailed routing left 123 such faults on double-width clock nets.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_nets [list [$root_net getName]]
foreach inst [$block getInsts] {
    if {[regexp {^clk(root|centre|tap|region|local)} [$inst getName]]} {
        lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
    }
}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
puts "clock: [llength $trunk_nets] upper nets at double spacing"

# Leave the other clocks to the tree builder
set nets {}
foreach name {u_fck0_mux u_fck1_mux u_rck_mux u_pclk_mux} {
    set net [[[$block findInst $name.u_mux] findITerm Y] getNet]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
        }
    }
}
lappend nets test_clk
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -dont_use_dummy_load -clk_nets {$nets}"
puts "clock: tree builder on [llength $nets] nets"

# Estimate clock wires on M5, where the trunks run, not at the platform's average
set_wire_rc -clock -layer M5
