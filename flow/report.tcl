# Timing report of a stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
estimate_parasitics -placement
set out [open $::env(REPORTS_DIR)/$::env(REPORT_NAME).timing.txt w]

# Sum slack by clock at each corner
foreach corner {slow fast} side {max min} {
    foreach group [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set paths [find_timing_paths -path_delay $side -path_group $group -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $paths {
            set total [expr {$total + [get_property $path slack]}]
        }
        set worst [find_timing_paths -path_delay $side -path_group $group -corner $corner]
        set slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
        set line [format "%-5s %-4s %-9s worst %8s ps  total %10.1f ps  failing %d" $corner $side $group $slack $total [llength $paths]]
        puts $line
        puts $out $line
    }
}

# Keep the worst paths and the electrical checks
puts $out ""
close $out
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/$::env(REPORT_NAME).timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/$::env(REPORT_NAME).timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/$::env(REPORT_NAME).timing.txt
check_setup -verbose >> $::env(REPORTS_DIR)/$::env(REPORT_NAME).timing.txt
puts "report: wrote $::env(REPORTS_DIR)/$::env(REPORT_NAME).timing.txt"
