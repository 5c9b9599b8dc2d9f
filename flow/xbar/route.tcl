# Top routing

# A session with REPORT_CORNER set only times the routed top at that corner, from extracted
# parasitics, because reports taken with several corners loaded mix their delays.
if {[info exists ::env(REPORT_CORNER)]} {
    set flow_corners [list $::env(REPORT_CORNER)]
}
source flow/common.tcl

set port_views $::env(PORT_VIEWS)
foreach corner $flow_corners {
    read_liberty -corner $corner $port_views/xbar_port_$corner.lib
}

if {[info exists ::env(REPORT_CORNER)]} {
    set corner $::env(REPORT_CORNER)
    read_db build/xbar/route.odb
    set ::clock_tree_built 1

    # Extract the routed wires, then read the constraints against the tree as extracted
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    read_sdc constraints/xbar.func.sdc
    set_propagated_clock [all_clocks]

    # Report slack, the transmit windows and the worst paths at this corner
    puts [format "route: %s setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_checks -path_delay min_max -to [get_ports {tx_data[*] tx_ctl[*]}] -group_path_count 1 -format end -digits 1
    report_checks -path_delay max -group_path_count 10 -format full_clock -digits 1 > build/xbar/reports/route_${corner}_setup.txt
    report_checks -path_delay min -group_path_count 10 -format full_clock -digits 1 > build/xbar/reports/route_${corner}_hold.txt
    report_checks -path_delay min_max -group_path_count 1000 -slack_max 0 -format end -digits 1 > build/xbar/reports/route_${corner}_ends.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > build/xbar/reports/route_${corner}_electrical.txt
    exit
}

read_db build/xbar/cts.odb
set ::clock_tree_built 1
read_sdc constraints/xbar.func.sdc
set_propagated_clock [all_clocks]
# Keep the clock trunks and delay lines on M6 and M7
# Clock nets that reach no register or block pin take the clock range. On the full range the router
# put the trunk's spine, centre and half nets up to 95 um on M4 and 43 um on M2, unevenly between the
# halves, and flat timing then took the partitions of two columns about 60 ps apart at SS.
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -signal -layers {M6 M7}

set block [ord::get_db_block]

# Keep the crosspoint buses, from the partitions' pins through their repeaters to the macros' pins, out
# of hold repair
# A bus from one partition reaches eight macros across the die. Hold cells that repair put at its
# stem for the nearest macro cost the far macros up to 156 ps of setup, so the macros' hold is left to
# sign-off. The write and read enables each reach one macro, so they stay open to hold repair: with
# the write enable of its own row's macro held, a partition's direct wire left that macro's hold
# 1.7 ps above its limit at FF, and the setup repair on the global routes, whose sizing took it 4.1 ps
# below, was taken back whole.
proc keep_crosspoint_buses {block {keep 1}} {
    set kept 0
    set seen [dict create]
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "xbar_port"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(xw_data|xw_addr|xr_addr)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[$net isDoNotTouch] != $keep} {
            $net setDoNotTouch $keep
            incr kept
        }
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm Y] getNet]
            }
        }
    }
    return $kept
}

# Take the fill out of the placement blockages, whose rows hold no cell and no tap
proc clear_blockages {block} {
    set areas [lmap blockage [$block getBlockages] { $blockage getBBox }]
    set cleared 0
    foreach inst [$block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach area $areas {
            if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
                odb::dbInst_destroy $inst
                incr cleared
                break
            }
        }
    }
    return $cleared
}

# Lower M6's capacity over the two macro rows, so that the horizontal buses also take the M6 over
# the partitions
# In the first routed top, every M5 to M7 violation lay over the macro rows, while M6 over the
# partitions, which use nothing above M5, carried little more than its straps.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macro_rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set box [$inst getBBox]
        dict set macro_rows [$box yMin] [$box yMax]
    }
}
dict for {bottom top} $macro_rows {
    set_global_routing_region_adjustment [list [expr {[$die xMin] / double($dbu)}] [expr {$bottom / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {$top / double($dbu)}]] -layer M6 -adjustment 0.3
}
puts "route: M6 capacity lowered over [dict size $macro_rows] macro rows"

# Lower M6's capacity by 70% along each partition's inner edge, from the macro row to 5 um into the
# partition, past its first M6 strap pair
# The band's M6 tracks serve the access to the partition's 801 inner edge pins, whose M5 pins are reached
# from M6. The global router also ran the read data of the partition's eight macros along it and, over
# the middle columns, the buses between other partitions. Over u_port5, which carries the most of them,
# the first detailed route of run release-1.1 left 447 violations on M6, M7 and V6 at the read data
# pins, and builds of the next partition left 378 to 535, which a second call closed. With the band
# lowered these wires run further in over the partition, and one call ends clean.
set macro_bottom [tcl::mathfunc::min {*}[dict keys $macro_rows]]
set macro_top [tcl::mathfunc::max {*}[dict values $macro_rows]]
set band_depth [expr {round(5.0 * $dbu)}]
set band_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xbar_port"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $macro_bottom} {
        set band [list [$box xMin] [expr {[$box yMax] - $band_depth}] [$box xMax] $macro_bottom]
    } else {
        set band [list [$box xMin] $macro_top [$box xMax] [expr {[$box yMin] + $band_depth}]]
    }
    set_global_routing_region_adjustment [lmap value $band { expr {$value / double($dbu)} }] -layer M6 -adjustment 0.7
    incr band_count
}
puts "route: M6 capacity lowered along the inner edges of $band_count partitions"

# Route globally
global_route -verbose -congestion_report_file build/xbar/reports/congestion.rpt

# Repair timing on the global routes, with scan_en free as after the tree
# Slew and load were repaired at placement on M6 and M7 estimates. A second repair_design here
# rebuffered 16,590 nets against the global routes' detours, added 26,645 buffers and left the
# spine too crowded to route, so it is left out. The transmit lanes stay out of timing repair,
# because their windows are set by the partitions and the top's tree, and a buffer on a lane output
# would break them.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
set transmit_ports [get_ports {tx_data* tx_ctl*}]
set_false_path -to $transmit_ports
global_route -start_incremental

# Repair slew and load on the nets that break their limits on the global routes, and on no other
# Every other signal net is held for this one call. In one routed top the scan nets from the west
# pins to the east partitions, which placement had timed on M6 and M7, reached 1.3 ns of slew at the
# partitions' pins, and the select nets of the clock multiplexers, held with their multiplexers, 0.64 ns.
# Lane nets and clock nets stay held.
proc limit_nets {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set names [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] != 1} {
            error "route: cannot find the pin $name of a limit report line"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
            dict set names [get_full_name $net] 1
        }
    }
    return $names
}
# The nets are chosen and repaired against a slew limit of 220 ps, since extraction read one scan net
# 509 ps after a repair to the cells' own 320 ps on these estimates. The limit goes back afterwards.
set_max_transition 220 [current_design]
set repair_names [limit_nets]
set held {}
set released {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set lane [expr {[llength [$net getBTerms]] && [regexp {^(rx|tx)_(data|ctl|clk)\[} [[lindex [$net getBTerms] 0] getName]]}]
    if {[dict exists $repair_names [$net getName]] && [$net getSigType] ne "CLOCK" && !$lane} {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend released $net
        }
    } elseif {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
puts "route: [dict size $repair_names] nets over 220 ps or their load limits on the global routes, [llength $released] of them released from holds"
repair_design -case_ports
foreach net $held {
    $net setDoNotTouch 0
}
puts "route: [dict size [limit_nets]] nets over 220 ps or their load limits after the repair"
set_max_transition 320 [current_design]

# Buffer each partition input that comes near its own limit right beside the pin, and keep the buffer
# A partition pin's limit is its budget edge, which a driving cell gives and which halves from SS to
# FF, while the top's long wires keep most of their edge. The repair above judges slew at SS, and on
# the global routes it left two notice inputs over their FF limits, where extraction then read eight
# notice and lock inputs over them, up to 127 ps against 89.5 ps. Every data pin above nine tenths of
# its limit at either corner is therefore buffered 1 um out from the partition's edge, which leaves
# only the buffer's stub to the pin, and the ECO stage buffers those that extraction still reads near it.
# Clock pins are left to the tree stage's buffers. The setup repair took ten such buffers out again,
# so they are kept.
set pin_buffer BUFx6f_ASAP7_75t_R
unset_dont_use $pin_buffer
set pin_buffers 0
set over [dict create]
foreach scene {slow fast} {
    with_output_to_variable text [list report_check_types -max_slew -scenes $scene -max_count 20000]
    foreach line [split $text \n] {
        if {[regexp {^(u_port[0-7]/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+} $line -> name limit slew] && $slew > 0.9 * $limit} {
            dict set over $name 1
        }
    }
}
foreach name [dict keys $over] {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {![$iterm isInputSignal] || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
    }
    set box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    if {[$pin_box yMin] <= [$box yMin]} {
        set y [expr {$y - 1.0}]
    } elseif {[$pin_box yMax] >= [$box yMax]} {
        set y [expr {$y + 1.0}]
    } elseif {[$pin_box xMin] <= [$box xMin]} {
        set x [expr {$x - 1.0}]
    } else {
        set x [expr {$x + 1.0}]
    }
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set name [string map {/ _ [ _ ] ""} $name]_buffer
    set buffer [$block findInst [get_name [insert_buffer -buffer_cell $pin_buffer -load_pins $pin \
        -location [list $x $y] -buffer_name $name -net_name $name]]]
    $buffer setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
    $net setDoNotTouch $held
    incr pin_buffers
}
detailed_placement
estimate_parasitics -global_routing
puts "route: $pin_buffers partition inputs near their limits buffered beside their pins"

# Release the crosspoint buses, which the tree stage kept from its hold repair, for the setup repair
# Kept, they left the setup repair no way to mend the write buses that the slew repair above had rebuilt
# on the global routes' detours: in one build a partition's write data reached a far macro 115 ps late.
puts "route: [keep_crosspoint_buses $block 0] crosspoint bus nets released for the setup repair"

# Setup takes a margin of 10 ps, since extraction read a notice path from a partition of column 0 to
# one of column 3 4.4 ps short after a repair on these estimates.
repair_timing -setup -setup_margin 10
puts "route: [keep_crosspoint_buses $block] crosspoint bus nets kept from hold repair"
# Hold takes a margin of 15 ps here, since the detailed routes moved the hold slack of paths between the
# top's ring and arbiter registers and the partitions by up to 12 ps from these estimates.
repair_timing -hold -hold_margin 15
unset_path_exceptions -to $transmit_ports
set_case_analysis 0 [get_ports scan_en]

# Time shift on the shift constraints from here on
set_mode shift
read_sdc constraints/xbar.shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Keep every lane's nets out of the shift repair
# The lane ports are timed against the partitions' windows in functional mode, and hold cells that shift
# put on them cost the transmit windows up to 150 ps in one trial. Shift hold at the lane ports is left
# to sign-off.
set lane_nets 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(rx|tx)_(data|ctl|clk)\[} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set net [$bterm getNet]
    $net setDoNotTouch 1
    incr lane_nets
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {[[$buffer getMaster] isBlock]} {
            continue
        }
        foreach other [$buffer getITerms] {
            if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getNet] getSigType] ni {POWER GROUND}} {
                [$other getNet] setDoNotTouch 1
                incr lane_nets
            }
        }
    }
}
puts "route: $lane_nets lane nets kept from the shift repair"

# Repair hold in shift, and keep the new cells
# Shift hold takes a margin of 10 ps. A larger one crowds the routes over the partitions: with 15 ps the
# detailed route stopped with 332 violations on M6 and M7 over u_port5 (run closure-trials). The views'
# hold arcs at the scan inputs carry the partitions' derated tester clock paths, without which flat
# timing read up to 6 ps less hold there than this repair.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 10
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
detailed_placement
global_route -end_incremental

# Fill every gap in the rows before detailed routing, so that the router sees the fill
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* \
    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
puts "route: [clear_blockages $block] fill cells taken out of the placement blockages"
global_connect
check_placement

# Check antennas on the global routes, and repair any with metal bridges, since the kit has no diode
set antennas [check_antennas -report_file build/xbar/reports/antenna_global.txt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# Route in detail on M2 to M7
detailed_route -output_drc build/xbar/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set report [open build/xbar/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
file copy -force build/xbar/reports/route_drc.rpt build/xbar/reports/route_drc_first.rpt
puts "route: $violations router violations"

# Route again where violations are left, with the router's own budget for new starts
# The first call ends after three rounds that do not close, which left 476 violations over u_port5 on
# the views of commit decf318.
if {$violations > 0} {
    source tools/route_hooks.tcl
    route_again build/xbar/reports/route_drc.rpt M2 M7
    set report [open build/xbar/reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    puts "route: $violations router violations after a second call"
}
set antennas [check_antennas -report_file build/xbar/reports/antenna_detail.txt]
puts "route: $antennas antenna violations after detailed routing"

# Write the database, the DEF and the netlist before any extraction, which drops the router's patches
write_db build/xbar/route.odb
write_def build/xbar/route.def
write_def build/xbar/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} build/xbar/final.v

# Report cells and utilization
report_design_area
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
    puts [format "route: %d cells of Vt %s, %.1f %%" $count $vt [expr {100.0 * $count / $total}]]
}
