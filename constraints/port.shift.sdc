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
if {$port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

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
