# Port partition, functional mode

source /opt/signoff/sdc.tcl

set core_period 1000
set ring_period 10000

# Partition tree insertion seen at core_clk_tx, with the spread that the top's tree must meet
set tx_insertion 250
set tx_insertion_spread 60

# Port drivers, turned off by the run that writes the timing views
if {![info exists port_drivers]} {
    set port_drivers 1
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Core clock at the transmit lane pins
# The top's tree delivers these pins later than core_clk by this partition's own insertion, so they
# carry clocks of their own with that source latency, timed synchronously with core_clk. Each pin has
# its own clock, so that the timing views relate every lane's outputs to its own pin. Once the tree is
# built, a session that times one corner takes the insertion of that corner, which the top's tree
# matches at every corner. Sessions with several corners keep the planned figure.
if {[info exists ::clock_tree_built] && $::clock_tree_built && ![catch {mean_clock_arrival core_clk} arrival] && $arrival > 0} {
    set tx_insertion $arrival
}
foreach lane {0 1 2 3} {
    create_clock -name core_clk_tx_$lane -period $core_period [get_ports core_clk_tx\[$lane\]]
    set_clock_latency -source -early [expr {$tx_insertion - $tx_insertion_spread}] [get_clocks core_clk_tx_$lane]
    set_clock_latency -source -late [expr {$tx_insertion + $tx_insertion_spread}] [get_clocks core_clk_tx_$lane]
}
set_clock_uncertainty -setup 30 [get_clocks core_clk_tx_*]
set_clock_uncertainty -hold 10 [get_clocks core_clk_tx_*]

# Receive lane clocks
foreach lane {0 1 2 3} {
    create_clock -name rx_clk_$lane -period $core_period [get_ports rx_clk\[$lane\]]
}
set_clock_uncertainty -setup 30 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 10 [get_clocks rx_clk_*]

# Forwarded transmit clocks
# Each is the lane clock inverted, made by flops on both edges of the lane clock. The edges name the
# master edge behind each edge of tx_clk, so that the timer takes the falling edge's latency through the
# flops on the rising edge and the rising edge's through those on the falling edge. With -divide_by 1
# -invert it mixes the two through the output gate and loses the credit for the common clock path.
foreach lane {0 1 2 3} {
    create_generated_clock -name tx_clk_$lane -source [get_ports core_clk_tx\[$lane\]] -master_clock core_clk_tx_$lane \
        -edges {2 3 4} [get_ports tx_clk\[$lane\]]
}
set_clock_uncertainty -setup 30 [get_clocks tx_clk_*]
set_clock_uncertainty -hold 10 [get_clocks tx_clk_*]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Functional mode holds test_mode low, so every clock root takes its functional clock.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds test_clk low as well. Each clock multiplexer is built with a consensus term that
# passes test_clk whatever test_mode is, and a toggling test_clk would gate the functional clock there.
set_case_analysis 0 [get_ports test_clk]
# Functional mode holds scan_en low, so every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads at every port
# Each class of input takes an external load that brings the driver's edge to the slowest that the
# top delivers at its pins, and each class of output the largest load that the top hangs on it, with
# the margins derived in the integration notes. The top drives the clock pins from buffers beside them.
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

# Fabric-manager status
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports fm_enable]
set_input_delay {*}$core_outside -min 0 [get_ports fm_enable]
set_output_delay {*}$core_outside -max 400 [get_ports {fm_link_up fm_error}]
set_output_delay {*}$core_outside -min 0 [get_ports {fm_link_up fm_error}]

# Crosspoint buses, notices and locks
set inner_inputs [get_ports {xr_data[*] cm_in_* dq_in_* lk_grant lk_deny lk_busy[*]}]
set inner_outputs [get_ports {xw_* xr_addr[*] xr_en[*] cm_out_* dq_out_* lk_req_* lk_rel_*}]
set_input_delay {*}$core_outside -max [expr {0.55 * $core_period}] $inner_inputs
set_input_delay {*}$core_outside -min 0 $inner_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $inner_outputs
set_output_delay {*}$core_outside -min 0 $inner_outputs

# Port number
# The top ties port_id to a constant that never switches, so it is timed as arriving with the clock
# edge. The full inner budget would make hold cells shared with the ring inputs break its setup.
set_input_delay {*}$core_outside -max 0 [get_ports {port_id[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {port_id[*]}]

# Scan ports and test_clk carry nothing here, but keep the inner budget so that every port is timed
set_input_delay {*}$core_outside -max [expr {0.55 * $core_period}] [get_ports {scan_in[*] test_clk}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*] test_clk}]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Receive lanes, valid 300 ps either side of the lane clock's rising edge at the pins
foreach lane {0 1 2 3} {
    set lane_inputs [list rx_ctl\[$lane\]]
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend lane_inputs rx_data\[$bit\]
    }
    set_input_delay -clock rx_clk_$lane -max 700 [get_ports $lane_inputs]
    set_input_delay -clock rx_clk_$lane -min 300 [get_ports $lane_inputs]
}

# Transmit lanes, data edges within 40 ps of the forwarded clock's falling edge at the pins
foreach lane {0 1 2 3} {
    set lane_outputs [list tx_ctl\[$lane\]]
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend lane_outputs tx_data\[$bit\]
    }
    set_output_delay -clock tx_clk_$lane -clock_fall -max -40 [get_ports $lane_outputs]
    set_output_delay -clock tx_clk_$lane -clock_fall -min 40 [get_ports $lane_outputs]
}
# Lane data and its forwarded clock leave on the same core_clk_tx edge, so setup is checked on that edge.
set_multicycle_path 0 -setup -to [get_ports {tx_data[*] tx_ctl[*]}]
# Hold is checked on the same edge as setup, which bounds the early side of the window.
set_multicycle_path -1 -hold -to [get_ports {tx_data[*] tx_ctl[*]}]

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Resets
# The core reset asserts asynchronously and is released through reset synchronizers, so only a bound of one core period applies.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The core reset's release is retimed by the synchronizers, so it has no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# The ring reset asserts asynchronously and is released through a reset synchronizer, so only a bound of one ring period applies.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset's release is retimed by the synchronizer, so it has no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

# Receive lane crossings
foreach lane {0 1 2 3} {
    # Lane FIFO entries are read on core_clk only once the Gray write pointer, synchronized in two flops, shows them, so the crossing is bounded to one period.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
    # The lane clock is mesochronous to core_clk with no fixed phase, so the crossing has no hold check.
    set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
}

# Ring crossings
# Ring writes reach core_clk by request and acknowledge with the data held stable, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The ring clock is asynchronous to core_clk, so the handshake has no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Acknowledges and snapshot data reach ring_clk the same way, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The ring clock is asynchronous to core_clk, so the return path has no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
