# Clock tree preparation

# Take the macros' clock pins off their nets
# The tree builder gives the macros a tree of their own, which reaches them well before the registers. Each gets a
# buffer on the registers' tree once that is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]]} continue
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins set aside"

# Estimate clock wires on M5, where the trunks run, not at the platform's average
set_wire_rc -clock -layer M5
