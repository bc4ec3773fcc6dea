# Dendera-TAP flow constraints
# Port inputs keep TAP_PORT_HOLD_MARGIN (ps) above a hold miss, besides the flow's own hold margin
set ::port_hold_margin [expr {[info exists ::env(TAP_PORT_HOLD_MARGIN)] ? $::env(TAP_PORT_HOLD_MARGIN) : 0}]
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

# Shift mode's hold side at the ports
# The functional budgets above count from each port's own clock. Shift mode times the same ports on test_clk with
# nothing outside, so repair must see that too; setup needs no copy at 10 ns.
set test_at [at_mean_arrival test_clk]
set shift_inputs [get_ports {fwd0_data[*] fwd1_data[*] rev_data[*] rec_ready reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[*]}]
set shift_outputs [get_ports {rec_valid rec_data[*] rec_tag[*] reg_ack reg_rdata[*] scan_out[*]}]
set_input_delay {*}$test_at -min [expr {0 - $::port_hold_margin}] -add_delay $shift_inputs
set_output_delay {*}$test_at -min 0 -add_delay $shift_outputs

# Time removal at the reset synchronizers on test_clk
# Shift mode takes each reset from its pin on test_clk. The functional false paths on the reset pins end at their
# own clocks, so test_clk keeps its removal check.
set_input_delay {*}$test_at -min 0 -add_delay [get_ports {cclk_rst_n fck0_rst_n fck1_rst_n rck_rst_n pclk_rst_n}]
