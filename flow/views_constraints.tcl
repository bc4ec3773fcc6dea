# Standalone constraints of one mode
source $::env(PROJECT_HOME)/flow/views_load.tcl
set mode $::env(VIEWS_MODE)

# Hold back the port drivers
# OpenSTA keeps a driving cell once it is set, and the reference arrivals are read with ideal ports, so the mode's
# drivers are recorded here and applied after those arrivals are read.
rename set_driving_cell apply_driving_cell
set drivers {}
proc set_driving_cell {args} {
    lappend ::drivers $args
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
source $::env(PROJECT_HOME)/constraints/$mode.sdc

# Write them out as plain commands
write_sdc -no_timestamp -digits 4 $::env(VIEWS_RAW_SDC)

# Free the clock gates and write the block's constraints with their reference pins
source $::env(PROJECT_HOME)/flow/views_gates.tcl
set gates_freed [views_release_gates]
set block [file rootname $::env(VIEWS_RAW_SDC)].block.sdc
write_sdc -no_timestamp -digits 4 $block

# Read each reference pin's arrival as the models are written
# A port budget counts from the clock at a register pin inside the block, and that pin is gone in a timing model.
# OpenSTA takes the late arrival there for each -max delay and the early arrival for each -min delay. It adds the
# arrival to an input's launch and to an output's required time, so an output delay at the clock pin loses it.
unset_timing_derate
set raw [open $::env(VIEWS_RAW_SDC)]
set resolved {}
set lines {}
while {[gets $raw line] >= 0} {
    if {[string match "#*" $line]} continue
    if {![regexp {^(set_(input|output)_delay) (\S+) (.*?)-reference_pin \[get_pins \{([^\}]+)\}\] ?(.*)$} \
              $line -> command direction value head pin tail]} {
        lappend lines $line
        continue
    }
    set edge [expr {[string match "*-clock_fall*" $line] ? "fall" : "rise"}]
    regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock
    set words "$head $tail"
    set sides [regexp -all -inline -- {-m(?:in|ax)\M} $words]
    if {![llength $sides]} {
        set sides {-min -max}
    }
    foreach side $sides {
        set arrival [get_property [get_pins $pin] arrival_[string range $side 1 end]_$edge]
        set sign [expr {$direction eq "input" ? 1 : -1}]
        set delay [format %.4f [expr {$value + $sign * $arrival}]]
        set rest [string trim [regsub -all { +} [regsub -all -- "$side\\M" $words ""] " "]]
        lappend lines "$command $delay $side $rest"
        dict set resolved "$clock $pin $side" $arrival
    }
}
close $raw

# Apply the drivers and write them out
rename set_driving_cell {}
rename apply_driving_cell set_driving_cell
foreach command $drivers {
    set_driving_cell {*}$command
}
set driven [file rootname $::env(VIEWS_RAW_SDC)].drivers.sdc
write_sdc -no_timestamp -digits 4 $driven
set driver_lines {}
set in [open $driven]
while {[gets $in line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
        lappend driver_lines $line
    }
}
close $in

# Write the models' context with ideal ports
set out [open $::env(VIEWS_CONTEXT_SDC) w]
puts $out "# Dendera-TAP $mode mode at $::env(VIEWS_CORNER_NAME), context of the timing model"
puts $out "# Written by flow/views_constraints.tcl from $::env(VIEWS_SOURCE) at commit $::env(VIEWS_COMMIT)"
puts $out "# Reference arrivals resolved at the pins, ideal ports, no drivers; exact without derates only"
dict for {key arrival} $resolved {
    lassign $key clock pin side
    puts $out "# reference $clock $side [format %.4f $arrival] at $pin"
    puts "constraints: $pin $side arrival [format %.1f $arrival] ps"
}
puts $out [join $lines \n]
close $out
puts "constraints: [dict size $resolved] reference arrivals resolved into $::env(VIEWS_CONTEXT_SDC)"

# Write the block's constraints with the drivers
set out [open $::env(VIEWS_SDC) w]
puts $out "# Dendera-TAP $mode mode at $::env(VIEWS_CORNER_NAME), constraints of the flat block (netlist and SPEF)"
puts $out "# Written by flow/views_constraints.tcl from $::env(VIEWS_SOURCE) at commit $::env(VIEWS_COMMIT)"
puts $out "# Port delays count from the reference pins inside the block, as in the mode's own constraints"
if {$gates_freed} {
    puts $out "# scan_en is held at 1 on the loads of its buffer tree, not on the port, so that the clock gates' SE pins"
    puts $out "# carry no constant and OpenSTA times the registers behind them; the chip holds scan_en at 1"
}
set in [open $block]
while {[gets $in line] >= 0} {
    if {![string match "#*" $line]} {
        puts $out $line
    }
}
close $in
foreach line $driver_lines {
    puts $out $line
}
close $out
puts "constraints: $::env(VIEWS_SDC) with the reference pins and [llength $driver_lines] port drivers"
