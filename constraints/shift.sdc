# Dendera-TAP scan shift mode
source /opt/signoff/sdc.tcl

# Clock
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Hold test_mode high so that test_clk clocks every domain through the clock muxes and each reset comes from its pin.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high so that every scan flop takes its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros twice as much, since their views are typical only
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# test_clk: scan ports, 40% of the test period each way
set test_at [at_mean_arrival test_clk]
set_input_delay {*}$test_at -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$test_at -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$test_at -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_at -min 0 [get_ports {scan_out[*]}]

# test_clk: functional ports
# The tester holds them while shifting; they get the scan ports' budget so that every port stays timed.
set functional_inputs [get_ports {fwd0_data[*] fwd1_data[*] rev_data[*] rec_ready reg_req reg_we reg_addr[*] reg_wdata[*] *_rst_n}]
set functional_outputs [get_ports {rec_valid rec_data[*] rec_tag[*] reg_ack reg_rdata[*]}]
set_input_delay {*}$test_at -max 4000 $functional_inputs
set_input_delay {*}$test_at -min 0 $functional_inputs
set_output_delay {*}$test_at -max 4000 $functional_outputs
set_output_delay {*}$test_at -min 0 $functional_outputs
