# Hand-off views of one level

# Load only this session's corner, because a timing model written with several corners loaded takes
# the slow clock-to-output at every corner.
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)
set flow_corners [list $corner]
source flow/common.tcl

# Read the final database, with the partition's view of this corner at the top
set design [dict get {port xbar_port xbar fragaria_xbar} $level]
if {$level eq "xbar"} {
    read_liberty -corner $corner $::env(PORT_VIEWS)/xbar_port_$corner.lib
}
read_db [dict get {port build/port/eco.odb xbar build/xbar/eco.odb} $level]
set ::clock_tree_built 1

# Write the netlist and the top's abstract once
if {$corner eq "slow"} {
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $output/$design.v
    puts "handoff: wrote $output/$design.v"
    if {$level eq "xbar"} {
        write_abstract_lef -bloat_occupied_layers $output/$design.lef
        puts "handoff: wrote $output/$design.lef"
    }
}

# Hand on sign-off's extraction of the routed layout, which flat timing of the plane reads too
# The router's own extraction reads more capacitance on some nets, and the plane's views written on it
# read the outputs up to 16 ps earlier and the hold arcs up to 17 ps looser than flat timing did.
set code [dict get {slow SS typical TT fast FF} $corner]
set spef $::env(HANDOFF_PARASITICS)/$code.spef
if {![file isfile $spef]} {
    error "handoff: $spef is missing"
}
file copy -force $spef $output/${design}_$corner.spef
puts "handoff: wrote $output/${design}_$corner.spef from $spef"

# Stop here for the partition, whose timing views are the ones the top was timed with
if {$level eq "port"} {
    exit
}

# Time on that extraction, with a gate's inputs that share one net timed one by one, as flat timing does
read_spef $spef
source tools/timer_hooks.tcl
time_tied_inputs_apart

# Read the functional constraints without their port drivers
# write_timing_model counts a driving cell's delay into every arc of the model, and the chip's own
# nets drive these pins.
set file [open constraints/xbar.func.sdc]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set constraints $::env(HANDOFF_WORK)/xbar.func.$corner.sdc
set file [open $constraints w]
puts $file [join $kept \n]
close $file
puts "handoff: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of the constraints"
read_sdc $constraints
set_propagated_clock [all_clocks]

# Add the tester clock and free the mode and scan pins, so that one view serves both modes
# Every clock multiplexer then passes its functional clock and test_clk alike, as in the partition's
# views. The two never run together, so the groups keep the timer from pairing them.
unset_case_analysis [get_ports {test_mode test_clk scan_en scan_in[*]}]
unset_path_exceptions -to [get_ports scan_out*]
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_propagated_clock [get_clocks test_clk]
set_clock_groups -physically_exclusive -group [get_clocks test_clk] \
    -group [get_clocks {core_clk rx_clk_* tx_clk_* ring_clk}]

# Write the view once with the derates in place, for its check arcs
# The chip derates a view's delay arcs as a whole but not its setup and hold arcs, so each check arc
# carries the derated clock and data paths inside the plane itself.
write_timing_model -corner $corner -library_name ${design}_$corner $::env(HANDOFF_WORK)/${design}_${corner}_derated.lib

# Drop the derates for the other arcs, which the chip applies to the plane's arcs as a whole
unset_timing_derate
write_timing_model -corner $corner -library_name ${design}_$corner $::env(HANDOFF_WORK)/${design}_${corner}_plain.lib

# Take the check arcs from the derated view
puts [exec python3 flow/view_checks.py --plain $::env(HANDOFF_WORK)/${design}_${corner}_plain.lib \
    --derated $::env(HANDOFF_WORK)/${design}_${corner}_derated.lib --output $output/${design}_$corner.lib]
puts "handoff: wrote $output/${design}_$corner.lib"
