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

# Tester clock and scan input transitions as the top brings them, by the rule of the functional constraints
# Shift samples no other input.
if {$port_drivers} {
    set_input_transition -max 170 [get_ports test_clk]
    set_input_transition -min 80 [get_ports test_clk]
    set_input_transition -max 300 [get_ports {scan_in[*]}]
    set_input_transition -min 0 [get_ports {scan_in[*]}]
}

# Output loads up to the largest budget of any class, and the transmit lane pins' floor
set_load -max 35 [all_outputs]
set_load -min 0 [all_outputs]
set_load -min 10 [get_ports {tx_clk[*] tx_data[*] tx_ctl[*]}]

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
