# Dendera-TAP functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name cclk -period 888.9 [get_ports cclk]
create_clock -name fck0 -period 2000 [get_ports fck0]
create_clock -name fck1 -period 2000 [get_ports fck1]
create_clock -name rck -period 4000 [get_ports rck]
create_clock -name pclk -period 5000 [get_ports pclk]

# Uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 27 [get_clocks cclk]
set_clock_uncertainty -setup 60 [get_clocks {fck0 fck1}]
set_clock_uncertainty -setup 120 [get_clocks rck]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Hold test_mode low to select the functional clocks and the synchronized resets at their muxes.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low to select D at every scan flop and the enable at every clock gate.
set_case_analysis 0 [get_ports scan_en]

# Hold margin at the port inputs
# Sign-off reads these constraints with no margin. The flow sets port_hold_margin (ps) before reading them, so that
# hold repair leaves every port input that much above a hold miss.
if {![info exists ::port_hold_margin]} {
    set ::port_hold_margin 0
}
set port_min [expr {0 - $::port_hold_margin}]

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

# cclk: record port
set cclk_at [at_mean_arrival cclk]
set_input_delay {*}$cclk_at -max 400 [get_ports rec_ready]
set_input_delay {*}$cclk_at -min $port_min [get_ports rec_ready]
set_output_delay {*}$cclk_at -max 400 [get_ports {rec_valid rec_data[*] rec_tag[*]}]
set_output_delay {*}$cclk_at -min 0 [get_ports {rec_valid rec_data[*] rec_tag[*]}]

# fck0: lane 0, timed to the clock at the pin
set_input_delay -clock fck0 -max 900 [get_ports {fwd0_data[*]}]
set_input_delay -clock fck0 -min [expr {80 + $port_min}] [get_ports {fwd0_data[*]}]

# fck1: lane 1, timed to the clock at the pin
set_input_delay -clock fck1 -max 900 [get_ports {fwd1_data[*]}]
set_input_delay -clock fck1 -min [expr {80 + $port_min}] [get_ports {fwd1_data[*]}]

# rck: reverse lane, timed to the clock at the pin
set_input_delay -clock rck -max 1800 [get_ports {rev_data[*]}]
set_input_delay -clock rck -min [expr {100 + $port_min}] [get_ports {rev_data[*]}]

# pclk: register port
set pclk_at [at_mean_arrival pclk]
set_input_delay {*}$pclk_at -max 2500 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$pclk_at -min $port_min [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$pclk_at -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$pclk_at -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports
# Chains 0 to 11 run on cclk and 12 to 15 on fck0, fck1, rck and pclk. The ports carry nothing in this mode;
# they are timed on their chain's clock with 40% of its period outside, as in shift mode.
foreach {bits clock} {{0 11} cclk {12 12} fck0 {13 13} fck1 {14 14} rck {15 15} pclk} {
    set chain_at [at_mean_arrival $clock]
    set chain_budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    for {set bit [lindex $bits 0]} {$bit <= [lindex $bits 1]} {incr bit} {
        set_input_delay {*}$chain_at -max $chain_budget [get_ports "scan_in\[$bit\]"]
        set_input_delay {*}$chain_at -min $port_min [get_ports "scan_in\[$bit\]"]
        set_output_delay {*}$chain_at -max $chain_budget [get_ports "scan_out\[$bit\]"]
        set_output_delay {*}$chain_at -min 0 [get_ports "scan_out\[$bit\]"]
    }
}

# Resets
# Each reset asserts at once and is released through its own synchronizer, so its pin is bounded, not timed:
# one period of its domain, with no hold check.
foreach {port clock} {cclk_rst_n cclk fck0_rst_n fck0 fck1_rst_n fck1 rck_rst_n rck pclk_rst_n pclk} {
    set bound [get_property [get_clocks $clock] period]
    set_max_delay -ignore_clock_latency $bound -from [get_ports $port]
    set_false_path -hold -from [get_ports $port] -to [get_clocks $clock]
}

# Crossings
# The functional clocks are asynchronous. Each crossing passes a synchronizer and is bounded by the shorter of its two
# periods, so that a synchronized value is never older than one cycle of the faster clock; hold is not checked across.
foreach {launch capture} {
    fck0 cclk  cclk fck0  fck0 pclk  pclk fck0
    fck1 cclk  cclk fck1  fck1 pclk  pclk fck1
    rck cclk   cclk rck   rck pclk   pclk rck
    pclk cclk  cclk pclk
} {
    set bound [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Gray pointers
# Each pointer bit reaches its synchronizer within 800 ps, so that the bits of one pointer never straddle a sample.
set_max_delay -ignore_clock_latency 800 -to [get_pins {u_*_eb.u_*_pointer_sync.sync_stage1*/D}]
