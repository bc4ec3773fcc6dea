# Late clock leaf
# Hangs 600 fF on the leaf net of one cclk register, which must break the insertion and skew limits.
set sink [lindex [all_registers -clock [get_clocks cclk] -clock_pins] 0]
set net [get_nets -of_objects $sink]
set_load 600 $net
puts "inject: 600 fF on [get_full_name $net] at [get_full_name $sink]"
