# Port partition, scan shift mode

source /opt/signoff/sdc.tcl

set test_period 10000

# Port drivers, turned off by the run that writes the timing views
if {![info exists port_drivers]} {
    set port_drivers 1
}

# Tester clock
create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# Shift holds test_mode high, so every clock root takes test_clk through its clock multiplexer.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads at every port
# Each class of port takes the budget of the functional constraints.
if {$port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
    set_load 5 [get_ports {rx_clk[*] rx_data[*] rx_ctl[*]}]
    set_load 6 [get_ports {core_clk core_clk_tx[*] ring_clk test_clk}]
    set_load 30 [get_ports {core_rst_n ring_rst_n fm_enable}]
    set_load 40 [get_ports {lk_grant lk_deny lk_busy[*]}]
    set_load 55 [get_ports {cm_in_valid[*] dq_in_valid[*] dq_in_sync[*] dq_in_desc[*] dq_in_words[*]}]
    set_load 60 [get_ports {cm_in_info[*] ring_in_valid ring_in_data[*] scan_in[*]}]
    set_load 75 [get_ports {xr_data[*]}]
}
set_load 10 [get_ports {fm_link_up fm_error}]
set_load 12 [get_ports {tx_clk[*] tx_data[*] tx_ctl[*] ring_out_valid ring_out_data[*] lk_rel_valid lk_rel_input[*] xw_en[*]}]
set_load 14 [get_ports {lk_req_valid lk_req_input[*] xr_addr[*] xw_addr[*]}]
set_load 16 [get_ports {cm_out_info[*] dq_out_valid[*] dq_out_sync[*] dq_out_desc dq_out_words[*] xr_en[*] xw_data[*]}]
set_load 18 [get_ports {scan_out[*]}]
set_load 20 [get_ports {cm_out_valid[*]}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Every port at 40 % of the tester period
set test_outside [at_mean_arrival test_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$test_outside -max [expr {0.4 * $test_period}] $shift_inputs
set_input_delay {*}$test_outside -min 0 $shift_inputs
set_output_delay {*}$test_outside -max [expr {0.4 * $test_period}] [all_outputs]
set_output_delay {*}$test_outside -min 0 [all_outputs]
