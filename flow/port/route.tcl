# Partition routing

# A session with REPORT_CORNER set only times the routed partition at that corner, from extracted
# parasitics, because views and reports taken with several corners loaded mix their delays.
if {[info exists ::env(REPORT_CORNER)]} {
    set flow_corners [list $::env(REPORT_CORNER)]
}
source flow/common.tcl

# Give the transmit lane pins one corner's insertion, with the spread that the top's tree must meet
# A session with both corners loaded has one source latency for both, so setup is repaired with the
# slow corner's insertion and hold with the fast one's.
proc time_transmit_pins {corner} {
    global tx_insertion_spread
    set insertion [mean_clock_arrival core_clk $corner]
    set_clock_latency -source -early [expr {$insertion - $tx_insertion_spread}] [get_clocks core_clk_tx_*]
    set_clock_latency -source -late [expr {$insertion + $tx_insertion_spread}] [get_clocks core_clk_tx_*]
    puts [format "route: transmit lane pins at %.1f ps, the %s corner's insertion" $insertion $corner]
}

if {[info exists ::env(REPORT_CORNER)]} {
    set corner $::env(REPORT_CORNER)
    read_db build/port/route.odb
    set ::clock_tree_built 1

    # Extract the routed wires, then read the constraints against the tree as extracted
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    read_sdc constraints/port.func.sdc
    set_propagated_clock [all_clocks]

    # Report slack, the transmit window and the worst paths at this corner
    puts [format "route: %s setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_checks -path_delay min_max -to [get_ports {tx_data[*] tx_ctl[*]}] -group_path_count 1 -format end -digits 1
    report_clock_latency -clocks core_clk -digits 1
    report_checks -path_delay max -group_path_count 10 -format full_clock -digits 1 > build/port/reports/route_${corner}_setup.txt
    report_checks -path_delay min -group_path_count 10 -format full_clock -digits 1 > build/port/reports/route_${corner}_hold.txt
    report_checks -path_delay min_max -group_path_count 1000 -slack_max 0 -format end -digits 1 > build/port/reports/route_${corner}_ends.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > build/port/reports/route_${corner}_electrical.txt
    exit
}

read_db build/port/cts.odb
set ::clock_tree_built 1
read_sdc constraints/port.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M5 -clock M2-M5

set block [ord::get_db_block]

# Route globally, and stop on any overflow
global_route -verbose -congestion_report_file build/port/reports/congestion.rpt

# Repair slew, load and timing on the global routes, with scan_en free as after the tree
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
time_transmit_pins slow
repair_timing -setup
time_transmit_pins fast
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]

# Repair hold in shift on the shift constraints, as after the tree, and keep the new cells
# The shift constraints stay loaded from here on, so the detailed route weighs nets by their shift slack.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set_mode shift
read_sdc constraints/port.shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 5
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
detailed_placement
global_route -end_incremental

# Fill every gap in the rows before detailed routing, so that the router sees the fill
# Each gap takes fill of the Vt beside it, so every flavour is offered.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* \
    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Check antennas on the global routes, and repair any with metal bridges, since the kit has no diode
set antennas [check_antennas -report_file build/port/reports/antenna_global.txt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# Route in detail on M2 to M5
detailed_route -output_drc build/port/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
set report [open build/port/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $violations router violations"
set antennas [check_antennas -report_file build/port/reports/antenna_detail.txt]
puts "route: $antennas antenna violations after detailed routing"

# Write the database, the DEF and the netlist before any extraction, which drops the router's patches
write_db build/port/route.odb
write_def build/port/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} build/port/final.v

# Report cells and utilization
report_design_area
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    regexp {_ASAP7_75t_(\w+)$} $master -> vt
    dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
    puts [format "route: %d cells of Vt %s, %.1f %%" $count $vt [expr {100.0 * $count / $total}]]
}
