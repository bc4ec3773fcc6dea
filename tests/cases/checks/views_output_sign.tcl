# Output delays with the reference arrival added
# Sets every output delay of the standalone constraints that counts from a register inside the block again with that
# register's arrival added where it should be taken off, as the views first wrote them, so each such budget is moved
# by twice the arrival.
set arrivals {}
set outputs {}
set in [open $views_sdc]
while {[gets $in line] >= 0} {
    if {[regexp {^# reference (\S+) (-m(?:in|ax)) (\S+) at } $line -> clock side arrival]} {
        dict set arrivals "$clock $side" $arrival
    } elseif {[string match "set_output_delay *" $line]} {
        lappend outputs $line
    }
}
close $in

set moved 0
foreach line $outputs {
    if {![regexp {^set_output_delay (\S+) (-m(?:in|ax)) (-clock \[get_clocks \{([^\}]+)\}\] .*)$} $line -> \
              value side rest clock]} continue
    if {![dict exists $arrivals "$clock $side"]} continue
    eval "set_output_delay [expr {$value + 2 * [dict get $arrivals "$clock $side"]}] $side $rest"
    incr moved
}
if {!$moved} {
    error "inject: no output delay of $views_sdc counts from a register"
}
puts "inject: $moved output delays with the reference arrival added"
