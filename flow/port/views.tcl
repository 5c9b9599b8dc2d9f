# Partition views for the top

# Load only the corner of this session, because a view written with several corners loaded takes the
# slow clock-to-output at every corner.
set view_corner $::env(VIEW_CORNER)
set flow_corners [list $view_corner]
source flow/common.tcl

read_db build/port/eco.odb
set ::clock_tree_built 1

# Read sign-off's extraction of the routed partition before the constraints, whose port budgets follow the tree
# The router's own extraction reads up to a third more capacitance on some clock and data nets than
# sign-off's, which flat timing of the plane reads too. Views written on it gave the outputs 6 to 9 ps
# later at SS than flat timing did.
set view_spef $::env(VIEW_PARASITICS)/[dict get {slow SS typical TT fast FF} $view_corner].spef
if {![file isfile $view_spef]} {
    error "views: $view_spef is missing"
}
read_spef $view_spef

# Time a gate's inputs that share one net one by one, as flat timing of the plane does
# Taken as switching together, they took 15 ps off the early delay of the AO32 cells whose A2 and A3
# carry one ring data bit, and the hold arcs at ring_in_data[6] read 9 to 11 ps above flat timing.
source tools/timer_hooks.tcl
time_tied_inputs_apart

# Read the functional constraints without port drivers, which the top's own nets replace
set port_drivers 0
read_sdc constraints/port.func.sdc
set_propagated_clock [all_clocks]

# Add the tester clock and free the mode pins, so that one view serves both modes of the top
# Every clock multiplexer then passes its functional clock and test_clk alike, and the view carries
# the shift arcs of scan_in, scan_en and scan_out on test_clk beside the functional arcs. The two never
# run together, so the groups keep the timer from pairing them.
unset_case_analysis [get_ports {test_mode test_clk scan_en}]
unset_input_delay -clock core_clk [get_ports test_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_propagated_clock [get_clocks test_clk]
set_clock_groups -physically_exclusive -group [get_clocks test_clk] \
    -group [get_clocks {core_clk core_clk_tx_* rx_clk_* tx_clk_* ring_clk}]

# Drop the transmit lane pins' source latency, which the top's own tree supplies
unset_clock_latency -source [get_clocks core_clk_tx_*]

# Write the view once with the derates in place, for its check arcs
# The top derates a view's delay arcs as a whole but not its setup and hold arcs, so each check arc must
# carry the late clock and early data paths inside the partition, or the reverse, itself. Flat timing
# read 6 ps less hold at a scan input at FF than the top did through a view written without them.
file mkdir build/port/views
write_timing_model -corner $view_corner -library_name xbar_port_$view_corner \
    build/port/views/xbar_port_${view_corner}_derated.lib

# Drop the derates for the other arcs, since the top derates them as a whole
unset_timing_derate

# Record the mean core and tester clock insertion of this corner, which the top's trees add at the
# macros and its own flops, and the transmit lane trees' own insertion below their pins, which the top
# takes off the delay to those pins, so that the lane flops take the clock with the core flops
set insertion [mean_clock_arrival core_clk]
set file [open build/port/views/xbar_port_$view_corner.insertion w]
puts $file [format %.1f $insertion]
close $file
puts [format "views: mean core_clk insertion at %s %.1f ps" $view_corner $insertion]
set insertion [expr {[tcl::mathop::+ {*}[lmap lane {0 1 2 3} { mean_clock_arrival core_clk_tx_$lane }]] / 4.0}]
set file [open build/port/views/xbar_port_$view_corner.tx_insertion w]
puts $file [format %.1f $insertion]
close $file
puts [format "views: mean transmit lane insertion below the core_clk_tx pins at %s %.1f ps" $view_corner $insertion]
set insertion [mean_clock_arrival test_clk]
set file [open build/port/views/xbar_port_$view_corner.test_insertion w]
puts $file [format %.1f $insertion]
close $file
puts [format "views: mean test_clk insertion at %s %.1f ps" $view_corner $insertion]

# Write the other arcs without the derates, and take the check arcs from the derated view
write_timing_model -corner $view_corner -library_name xbar_port_$view_corner \
    build/port/views/xbar_port_${view_corner}_plain.lib

# Take each output's budget load from the constraints, which the view gives the top as the pin's
# load limit
set file [open constraints/port.func.sdc]
set budget_lines [split [read $file] \n]
close $file
set loads [dict create]
foreach line $budget_lines {
    if {[regexp {^set_load ([0-9.]+) \[get_ports \{([^\}]*)\}\]$} $line -> load patterns]} {
        foreach port [get_ports $patterns] {
            dict set loads [get_name $port] $load
        }
    }
}
set file [open build/port/views/xbar_port_$view_corner.loads w]
dict for {name load} $loads {
    puts $file "$name $load"
}
close $file

# Merge the views, and set the input limits that the open timer measured and the output limits
puts [exec python3 flow/view_checks.py --plain build/port/views/xbar_port_${view_corner}_plain.lib \
    --derated build/port/views/xbar_port_${view_corner}_derated.lib --limits build/port/views/xbar_port_$view_corner.limits \
    --loads build/port/views/xbar_port_$view_corner.loads --output build/port/views/xbar_port_$view_corner.lib]
file delete build/port/views/xbar_port_${view_corner}_plain.lib build/port/views/xbar_port_${view_corner}_derated.lib

# Write the abstract once, with the slow view
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers build/port/views/xbar_port.lef
}
