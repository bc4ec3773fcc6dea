# Clock tree preparation
set block [ord::get_db_block]

# Take the macros' clock pins off their nets
# The tree builder gives the macros a tree of their own, which reaches them well before the registers. Each gets a
# buffer on the registers' tree once that is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]]} continue
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins set aside"

# Move the core clock's mux beside its pin
# Placement leaves the mux between the cclk pin and the test clock's tree, and the wire from the pin then costs
# about 30 ps of the insertion budget. The SLVT flavour of the same gate takes another few ps off.
set mux [$block findInst u_cclk_mux.u_mux]
set pin_box [[lindex [[$block findBTerm cclk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set y [expr {[$core yMin] + (([$pin_box yMin] - [$core yMin]) / $row_height) * $row_height}]
set x [expr {[$core xMax] - [[$mux getMaster] getWidth] - 4 * [[$mux getMaster] getWidth]}]
$mux setLocation $x $y
$mux setPlacementStatus PLACED
replace_cell u_cclk_mux.u_mux AO22x2_ASAP7_75t_SL
detailed_placement
lassign [$mux getLocation] x y
set micron [$block getDbUnitsPerMicron]
puts [format "cts: u_cclk_mux.u_mux at (%.2f, %.2f), pin at (%.2f, %.2f)" [expr {double($x) / $micron}] \
    [expr {double($y) / $micron}] [expr {double([$pin_box xMin]) / $micron}] [expr {double([$pin_box yMin]) / $micron}]]

# Estimate clock wires on M5, where the trunks run, not at the platform's average
set_wire_rc -clock -layer M5
