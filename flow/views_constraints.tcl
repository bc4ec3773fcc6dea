# Standalone constraints of one mode
source $::env(PROJECT_HOME)/flow/views_load.tcl
set mode $::env(VIEWS_MODE)

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
source $::env(PROJECT_HOME)/constraints/$mode.sdc

# Write them out as plain commands
write_sdc -no_timestamp -digits 4 $::env(VIEWS_RAW_SDC)

# Replace each reference pin by the clock's arrival there
# A port budget counts from the arrival at a register pin inside the block. That pin is gone in a timing model, so
# its late arrival goes into each -max delay and its early arrival into each -min delay.
set raw [open $::env(VIEWS_RAW_SDC)]
set out [open $::env(VIEWS_SDC) w]
puts $out "# Dendera-TAP $mode mode at $::env(VIEWS_CORNER_NAME)"
puts $out "# Written by flow/views_constraints.tcl from $::env(VIEWS_SOURCE) at commit $::env(VIEWS_COMMIT)"
set resolved {}
while {[gets $raw line] >= 0} {
    if {[string match "#*" $line]} continue
    if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*?)-reference_pin \[get_pins \{([^\}]+)\}\] ?(.*)$} \
              $line -> command value head pin tail]} {
        puts $out $line
        continue
    }
    set edge [expr {[string match "*-clock_fall*" $line] ? "fall" : "rise"}]
    set words "$head $tail"
    set sides [regexp -all -inline -- {-m(?:in|ax)\M} $words]
    if {![llength $sides]} {
        set sides {-min -max}
    }
    foreach side $sides {
        set arrival [get_property [get_pins $pin] arrival_[string range $side 1 end]_$edge]
        set delay [format %.4f [expr {$value + $arrival}]]
        set rest [string trim [regsub -all { +} [regsub -all -- "$side\\M" $words ""] " "]]
        puts $out "$command $delay $side $rest"
        dict set resolved "$pin $side" $arrival
    }
}
close $raw
close $out
dict for {key arrival} $resolved {
    puts "constraints: [lindex $key 0] [lindex $key 1] arrival [format %.1f $arrival] ps"
}
puts "constraints: [dict size $resolved] reference arrivals resolved into $::env(VIEWS_SDC)"
