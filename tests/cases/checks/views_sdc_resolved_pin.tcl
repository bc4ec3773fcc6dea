# Block constraints with one reference pin resolved
# Writes a copy of the block's constraints in which the late output delay of rec_valid counts from the clock pin, with
# the reference register's ideal late arrival from the models' context taken off, as the models' context has it. The
# delay then no longer follows the derates and the port drivers.
set arrivals {}
set in [open $context_sdc]
while {[gets $in line] >= 0} {
    if {[regexp {^# reference (\S+) -max (\S+) at } $line -> clock arrival]} {
        dict set arrivals $clock $arrival
    }
}
close $in

set copy [file join $check_folder [file rootname [file tail $block_sdc]].resolved.sdc]
set in [open $block_sdc]
set out [open $copy w]
set replaced 0
while {[gets $in line] >= 0} {
    if {[regexp {^set_output_delay (\S+) (-clock \[get_clocks \{([^\}]+)\}\] -max .*)-reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports \{rec_valid\}\])$} \
             $line -> value head clock port] && [dict exists $arrivals $clock]} {
        set line "set_output_delay [format %.4f [expr {$value - [dict get $arrivals $clock]}]] $head$port"
        incr replaced
    }
    puts $out $line
}
close $in
close $out
if {$replaced != 1} {
    error "inject: $replaced late output delays of rec_valid with a reference pin in $block_sdc"
}
set block_sdc $copy
puts "inject: rec_valid's late output delay resolved at the pin in $copy"
