# Top setup ECO on the routed database

# One corner a session. ECO_STEP decide times the routed top at the slow corner on sign-off's extraction
# of the routed DEF and lists Vt swaps on the paths that miss setup, apply makes them on the routed
# database, and check times the result at ECO_CORNER on the flow's own extraction.
# A twin of another Vt has the same footprint and pins, so a swap needs no new routing. The paths that
# the detailed routes left short are write and read buses, whose repeaters the repair on the global
# routes sized against estimates: in one run extraction read a write bus bit 3.8 ps short in sign-off
# and 15.8 ps in the flow, where the global routes had left it 10 ps over.
set step $::env(ECO_STEP)
set corner [expr {$step in {check decide_limits} ? $::env(ECO_CORNER) : $step eq "buffer_limits" ? "fast" : "slow"}]
set flow_corners [list $corner]
source flow/common.tcl
read_liberty -corner $corner $::env(PORT_VIEWS)/xbar_port_$corner.lib

set db [ord::get_db]
set swap_file build/xbar/reports/eco_swaps.txt
if {$step eq "apply"} {
    read_db build/xbar/route.odb
    set block [ord::get_db_block]
    set file [open $swap_file]
    set swaps 0
    foreach {name master} [read $file] {
        set inst [$block findInst $name]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster $master]
        $inst setDoNotTouch $kept
        incr swaps
    }
    close $file
    puts "eco: $swaps swaps applied"
    write_db build/xbar/eco.odb
    write_def build/xbar/final.def
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} build/xbar/final.v
    exit
}

# Buffer each partition input or output that the routed top leaves near its limit at any corner right
# beside its pin, and route the touched nets again
# A partition pin's limit is its budget edge at the corner, which halves from SS to FF while the top's
# long wires keep most of theirs, and the route stage chooses its pin buffers on the global routes'
# estimates, which read the far pins of some notice nets at half of what extraction gives.
set limit_file build/xbar/reports/eco_limit_pins_$corner.txt
if {$step eq "buffer_limits"} {
    read_db build/xbar/eco.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set names {}
    foreach list_corner {slow typical fast} {
        set file [open build/xbar/reports/eco_limit_pins_$list_corner.txt]
        foreach name [read $file] {
            if {$name ni $names} {
                lappend names $name
            }
        }
        close $file
    }
    if {![llength $names]} {
        puts "eco: no partition pin near its limits"
        exit
    }
    set_routing_layers -signal M2-M7 -clock M6-M7
    remove_fillers
    global_route -start_incremental
    # A pin on a partition's west or east edge takes a BUFx4, the largest buffer that fits in a row beside the
    # tap in the 1 um of row that the keep-out leaves between a partition and the die's edge
    set pin_buffer BUFx6f_ASAP7_75t_R
    set side_buffer BUFx4_ASAP7_75t_R
    unset_dont_use [list $pin_buffer $side_buffer]
    set touched {}
    set spots [dict create]
    foreach name $names {
        set iterm [$block findITerm $name]
        set box [[$iterm getInst] getBBox]
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
        set cell $pin_buffer
        if {[$pin_box xMin] <= [$box xMin] || [$pin_box xMax] >= [$box xMax]} {
            set x [expr {[$pin_box xMin] <= [$box xMin] ? $x - 1.0 : $x + 1.0}]
            set cell $side_buffer
        }
        set y [expr {[$pin_box yMin] <= [$box yMin] ? $y - 1.0 : [$pin_box yMax] >= [$box yMax] ? $y + 1.0 : $y}]

        # Clear the decaps and fillers around the spot, which fill every site there
        set window [list [expr {round(($x - 2.0) * $dbu)}] [expr {round(($y - 1.5) * $dbu)}] \
            [expr {round(($x + 2.0) * $dbu)}] [expr {round(($y + 1.5) * $dbu)}]]
        foreach inst [$block getInsts] {
            if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
                continue
            }
            set cell_box [$inst getBBox]
            if {[$cell_box xMax] > [lindex $window 0] && [$cell_box xMin] < [lindex $window 2] && \
                [$cell_box yMax] > [lindex $window 1] && [$cell_box yMin] < [lindex $window 3]} {
                odb::dbInst_destroy $inst
            }
        }
        set net [$iterm getNet]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        set buffer_name [string map {/ _ [ _ ] ""} $name]_eco$::env(ECO_ROUND)
        if {[$iterm isOutputSignal]} {
            set buffer [$block findInst [get_name [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
                -location [list $x $y] -buffer_name $buffer_name -net_name $buffer_name]]]
        } else {
            set buffer [$block findInst [get_name [insert_buffer -buffer_cell $cell -load_pins [sta::db_to_sta_pin $iterm] \
                -location [list $x $y] -buffer_name $buffer_name -net_name $buffer_name]]]
        }
        $buffer setDoNotTouch 1
        $net setDoNotTouch $held
        dict set spots [$buffer getName] [list $x $y]
        lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
    }
    detailed_placement
    dict for {name spot} $spots {
        set location [[$block findInst $name] getLocation]
        puts [format "eco: %s placed %.1f um from its spot" $name [expr {abs([lindex $location 0] / double($dbu) - [lindex $spot 0]) + \
            abs([lindex $location 1] / double($dbu) - [lindex $spot 1])}]]
    }
    global_route -end_incremental
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* \
        FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    set areas [lmap blockage [$block getBlockages] { $blockage getBBox }]
    foreach inst [$block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach area $areas {
            if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    global_connect
    check_placement
    detailed_route -output_drc build/xbar/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set report [open build/xbar/reports/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    if {$violations > 0} {
        error "eco: $violations router violations after buffering [llength $names] partition pins"
    }
    puts "eco: [llength $names] partition pins buffered beside their pins, 0 router violations"
    write_db build/xbar/eco.odb
    write_def build/xbar/final.def
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} build/xbar/final.v
    exit
}

read_db [expr {$step eq "decide" ? "build/xbar/route.odb" : "build/xbar/eco.odb"}]
set block [ord::get_db_block]
set ::clock_tree_built 1
if {$step in {decide decide_limits}} {
    read_spef $::env(ECO_PARASITICS)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
read_sdc constraints/xbar.func.sdc
set_propagated_clock [all_clocks]

# The transmit windows are set by the partitions and the top's tree, and are not repaired here
set transmit_ports [get_ports {tx_data* tx_ctl*}]

# Read the worst setup slack at one endpoint pin
proc end_slack {pin} {
    with_output_to_variable text [list report_checks -path_delay max -to $pin -format end -digits 2]
    if {![regexp {\)\s+\S+\s+\S+\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
        error "eco: no setup check at [get_full_name $pin]"
    }
    return $slack
}

# List the cells of the worst data path to an endpoint, with their delays, the latest first
proc path_cells {pin} {
    global block
    with_output_to_variable text [list report_checks -path_delay max -to $pin -format full -digits 2]
    set cells {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+[0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> delay name pin_name master]} {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            lappend cells [list $delay $inst]
        }
    }
    lmap entry [lsort -real -decreasing -index 0 $cells] { lindex $entry 1 }
}

# Give a cell its next faster twin, RVT to LVT to SLVT, if there is one
proc faster_twin {inst} {
    global db
    set name [[$inst getMaster] getName]
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            return [$db findMaster [string range $name 0 end-[string length $from]]$to]
        }
    }
    return NULL
}
proc put_master {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
}

if {$step eq "decide_limits"} {
    # List the partition inputs within 5% of their edge limits and the outputs within 2% of their load
    # limits at this corner on sign-off's extraction; clocks aside, since the tree stage drives their pins
    # from buffers beside them
    set names {}
    foreach {kind margin} {-max_slew 0.95 -max_capacitance 0.98} {
        with_output_to_variable text [list report_check_types $kind -max_count 20000]
        foreach line [split $text \n] {
            if {![regexp {^(u_port[0-7]/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+} $line -> name limit figure] || $figure <= $margin * $limit} {
                continue
            }
            set iterm [sta::sta_to_db_pin [get_pins $name]]
            set direction [expr {$kind eq "-max_slew" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {$direction && [[$iterm getNet] getSigType] ne "CLOCK" && $name ni $names} {
                lappend names $name
            }
        }
    }
    set file [open $limit_file w]
    puts $file [join $names \n]
    close $file
    puts "eco: [llength $names] partition pins near their limits at $corner"
    exit
}

if {$step eq "decide"} {
    # Swap cells on each failing path, the slowest first, until its endpoint meets the margin; a swap that
    # gains nothing there is taken back
    set setup_margin 5.0
    set swaps [dict create]
    set failing {}
    with_output_to_variable text [list report_checks -path_delay max -slack_max $setup_margin -group_path_count 1000 \
        -endpoint_path_count 1 -format end -digits 2]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\((\S+)\)\s+\S+\s+\S+\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> name master slack]} {
            if {$master ne "output"} {
                lappend failing $name
            }
        }
    }
    puts "eco: [llength $failing] endpoints below $setup_margin ps of setup at SS"
    foreach name $failing {
        set pin [get_pins $name]
        set before [end_slack $pin]
        foreach round {1 2} {
            foreach inst [path_cells $pin] {
                set slack [end_slack $pin]
                if {$slack >= $setup_margin} {
                    break
                }
                set twin [faster_twin $inst]
                if {$twin eq "NULL"} {
                    continue
                }
                set old [$inst getMaster]
                put_master $inst $twin
                if {[end_slack $pin] <= $slack + 0.05} {
                    put_master $inst $old
                } else {
                    dict set swaps [$inst getName] [$twin getName]
                }
            }
        }
        puts [format "eco: %s setup %.2f ps, now %.2f ps" $name $before [end_slack $pin]]
    }
    file mkdir build/xbar/reports
    set file [open $swap_file w]
    dict for {name master} $swaps {
        puts $file [list $name $master]
    }
    close $file
    puts "eco: [dict size $swaps] cells to swap"
}

# Report the worst setup and hold away from the transmit windows, and the windows themselves
set_false_path -to $transmit_ports
puts [format "eco: %s setup %.1f ps, hold %.1f ps, transmit windows aside" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay min_max -group_path_count 5 -format end -digits 1
