# Top level, functional mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Receive lane clocks
for {set lane 0} {$lane < 32} {incr lane} {
  create_clock -name rx_clk_$lane -period 1000 [get_ports "rx_clk\[$lane\]"]
}
set_clock_uncertainty -setup 30 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 10 [get_clocks rx_clk_*]

# Forwarded transmit clocks
# Each leaves its partition as core_clk_tx[l] inverted, so its master is the top's core clock. The
# edges name the master edge behind each edge of tx_clk, as in the partition's constraints, so that
# flat timing takes each edge's latency through the flops that launch it.
for {set lane 0} {$lane < 32} {incr lane} {
  create_generated_clock -name tx_clk_$lane -source [get_ports core_clk] -master_clock core_clk \
    -edges {2 3 4} [get_ports "tx_clk\[$lane\]"]
}
set_clock_uncertainty -setup 30 [get_clocks tx_clk_*]
set_clock_uncertainty -hold 10 [get_clocks tx_clk_*]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Mode
# Functional mode holds every clock_mux on its functional clock.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds every scan flop on its data input.
set_case_analysis 0 [get_ports scan_en]
# The tester clock is stopped in functional mode.
set_case_analysis 0 [get_ports test_clk]
# The tester holds the scan inputs in functional mode, where the partitions' views still show them
# reaching their lane flops.
set_case_analysis 0 [get_ports scan_in*]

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

# Receive lanes
# Data and control are valid 300 ps either side of the lane clock's rising edge at the pins, so they
# count from the clock port, not from the tree. The lane FIFOs that cross to core_clk lie inside the
# partitions and are bounded by the partitions' own constraints, so no lane path reaches core_clk here.
for {set lane 0} {$lane < 32} {incr lane} {
  set lane_inputs [list "rx_ctl\[$lane\]"]
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend lane_inputs "rx_data\[$bit\]"
  }
  set_input_delay -clock rx_clk_$lane -max 700 [get_ports $lane_inputs]
  set_input_delay -clock rx_clk_$lane -min 300 [get_ports $lane_inputs]
}

# Transmit lanes
# Data edges must lie within 40 ps of the forwarded clock's falling edge at the pins.
for {set lane 0} {$lane < 32} {incr lane} {
  set lane_outputs [list "tx_ctl\[$lane\]"]
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend lane_outputs "tx_data\[$bit\]"
  }
  set_output_delay -clock tx_clk_$lane -clock_fall -max -40 [get_ports $lane_outputs]
  set_output_delay -clock tx_clk_$lane -clock_fall -min 40 [get_ports $lane_outputs]
}

# A forwarded clock and its data leave on the same core_clk_tx edge, so setup is checked on that
# edge.
set_multicycle_path -setup 0 -from [get_clocks core_clk] -to [get_clocks tx_clk_*]
# Hold is checked on that same edge, which bounds the early side of the window.
set_multicycle_path -hold -1 -from [get_clocks core_clk] -to [get_clocks tx_clk_*]

# Fabric-manager status
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports fm_enable*]
set_input_delay {*}$core_outside -min 0 [get_ports fm_enable*]
set_output_delay {*}$core_outside -max 400 [get_ports {fm_link_up* fm_error*}]
set_output_delay {*}$core_outside -min 0 [get_ports {fm_link_up* fm_error*}]

# Scan outputs outside shift
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
# The scan outputs show the chains' last flops, which the tester reads only in shift mode.
set_false_path -to [get_ports scan_out*]

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4500 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# Resets
# The core reset asserts asynchronously and is released through reset synchronizers, so only its
# reach is bounded, to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# The core reset's release is retimed by the synchronizers, so it has no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# The ring reset asserts asynchronously and is released through a reset synchronizer, so only its
# reach is bounded, to one ring period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset's release is retimed by the synchronizer, so it has no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core crossings
# The top's ring node hands requests to core_clk through two-flop synchronizers, with the data held
# stable, so the crossing is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge and the held status return to ring_clk through synchronizers as well, bounded to
# one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Synchronized crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Synchronized crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
