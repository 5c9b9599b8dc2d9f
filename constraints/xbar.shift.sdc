# Top level, scan shift mode

# Tester clock
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# Mode
# Shift mode puts test_clk on every clock root through its clock_mux.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
# The core reset is held high while the chains shift.
set_case_analysis 1 [get_ports core_rst_n]
# The ring reset is held high while the chains shift.
set_case_analysis 1 [get_ports ring_rst_n]
# The functional clocks are held low while the chains shift, since every clock root takes test_clk.
set_case_analysis 0 [get_ports {core_clk ring_clk rx_clk[*]}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The crosspoint macro has a typical view only, so its delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$test_outside -max 4000 $shift_inputs
set_input_delay {*}$test_outside -min 0 $shift_inputs
set_output_delay {*}$test_outside -max 4000 [all_outputs]
set_output_delay {*}$test_outside -min 0 [all_outputs]

# The receive lane inputs are sampled by no register in shift
# Every register of a partition is a scan flop that takes its scan input while scan_en is high, so the
# lane inputs, which feed only the receive lanes' capture flops, are not sampled while the chains shift.
# The partition's timing view holds no case analysis on scan_en and carries their functional hold
# checks against test_clk. Proof: make shift-quiet-inputs times the partition's own netlist flat in
# shift at each corner and finds every check that these ports reach at the D pin of a scan flop whose
# SE pin shift holds at 1.
set_false_path -from [get_ports {rx_data[*] rx_ctl[*]}]
