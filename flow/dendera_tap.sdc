# Dendera-TAP flow constraints
source $::env(PROJECT_HOME)/constraints/func.sdc

# Shift mode beside the functional one
# Free test_mode and scan_en, so that one pass of repair also fixes hold on the scan paths and on shift paths
# between domains, which test_clk clocks alike.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks test_clk]
}

# Each clock mux passes test_clk or a functional clock, never both.
set_clock_groups -physically_exclusive -group [get_clocks {cclk fck0 fck1 rck pclk}] -group [get_clocks test_clk]
