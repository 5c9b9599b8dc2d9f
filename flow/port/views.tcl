# Partition views for the top

# Load only the corner of this session, because a view written with several corners loaded takes the
# slow clock-to-output at every corner.
set view_corner $::env(VIEW_CORNER)
set flow_corners [list $view_corner]
source flow/common.tcl

read_db build/port/place.odb

# Read the constraints without port drivers, which the top's own nets replace
set port_drivers 0
read_sdc constraints/port.func.sdc

# Drop the derates, since the top derates the partition's arcs as a whole
unset_timing_derate

# Drop core_clk_tx's source latency, which the top's own tree supplies
unset_clock_latency -source [get_clocks core_clk_tx]

estimate_parasitics -placement
file mkdir build/port/views
write_timing_model -corner $view_corner -library_name xbar_port_$view_corner build/port/views/xbar_port_$view_corner.lib

# Write the abstract once, with the slow view
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers build/port/views/xbar_port.lef
}
