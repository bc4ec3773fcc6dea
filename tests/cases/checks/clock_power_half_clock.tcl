# Half-rate clock pins
# Annotates every CLK pin at half its workload rate, as activity taken from a run at half the clock would be, which
# must break the sum against sign-off's total. Every rate is read before the first is set.
set rates {}
foreach pin [get_pins -hierarchical */CLK] {
    lappend rates $pin [get_property $pin activity]
}
foreach {pin activity} $rates {
    sta::set_power_pin_activity $pin [expr {[lindex $activity 0] / 2.0}] [lindex $activity 1]
}
lassign [lrange $rates 0 1] pin activity
puts "inject: [expr {[llength $rates] / 2}] CLK pins at half rate, [get_full_name $pin] from [lindex $activity 0] to [lindex [get_property $pin activity] 0]"
