# Pin placement by edge
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($micron)}]
set bottom [expr {[$core yMin] / double($micron)}]
set top [expr {[$core yMax] / double($micron)}]
set lane_band 25.0

# Find the bank columns and the gap in the east one
set east_spans {}
set west_column $top
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    set west_column [expr {min($west_column, [$box xMin] / double($micron))}]
    if {[$box xMax] == [$core xMax]} {
        lappend east_spans [list [expr {[$box yMin] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    }
}
set gap_bottom $bottom
set gap_top $bottom
set previous $bottom
foreach span [lsort -real -index 0 $east_spans] {
    lassign $span low high
    if {$low - $previous > $gap_top - $gap_bottom} {
        set gap_bottom $previous
        set gap_top $low
    }
    set previous $high
}

proc span {low high} {
    format "%.2f-%.2f" $low $high
}

# Put the lanes on the west edge beside their receivers, fwd0 north, fwd1 in the middle and rev south
set third [expr {($top - $bottom) / 3}]
foreach {lane clock reset} {fwd0 fck0 fck0_rst_n fwd1 fck1 fck1_rst_n rev rck rck_rst_n} low [list [expr {$bottom + 2 * $third}] [expr {$bottom + $third}] $bottom] {
    set names [concat $clock [lsort -dictionary [lmap port [get_ports ${lane}_data*] {get_name $port}]] $reset]
    set_io_pin_constraint -pin_names $names -region left:[span [expr {$low + 4}] [expr {$low + $third - 4}]]
}

# Put the core clock and the record port on the east edge, in the gap between the bank pairs
set names [lmap port [get_ports {cclk cclk_rst_n rec_*}] {get_name $port}]
set_io_pin_constraint -pin_names $names -region right:[span [expr {$gap_bottom + 1}] [expr {$gap_top - 1}]]

# Put the register port on the north edge over the centre band
set names [lmap port [get_ports {pclk pclk_rst_n reg_*}] {get_name $port}]
set_io_pin_constraint -pin_names $names -region top:[span [expr {$left + $lane_band}] [expr {$west_column - 2}]]

# Put the test and scan ports on the south edge over the centre band
set names [lmap port [get_ports {test_clk test_mode scan_*}] {get_name $port}]
set_io_pin_constraint -pin_names $names -region bottom:[span [expr {$left + $lane_band}] [expr {$west_column - 2}]]
