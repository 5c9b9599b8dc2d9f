# Partition clock trees

source flow/common.tcl

read_db build/port/place.odb
read_sdc constraints/port.func.sdc
set_routing_layers -signal M2-M5 -clock M2-M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock multiplexer behind each clock port
set muxes {}
foreach port {core_clk ring_clk rx_clk[0] rx_clk[1] rx_clk[2] rx_clk[3] core_clk_tx[0] core_clk_tx[1] core_clk_tx[2] core_clk_tx[3]} {
    set loads [lsort -unique [lmap iterm [[[$block findBTerm $port] getNet] getITerms] { $iterm getInst }]]
    if {[llength $loads] != 1 || ![string match AO22* [[[lindex $loads 0] getMaster] getName]]} {
        error "cts: $port does not drive one clock multiplexer"
    }
    dict set muxes $port [lindex $loads 0]
}

# Take the middle of a list of instances, in microns
proc centre {insts} {
    global dbu
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $insts]
    list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]
}

# Clock each receive lane's capture flops from one buffer in their midst
# The tree builder leaves this net alone, so that the 17 flops see one driver over short wires of like length.
set capture_buffer BUFx6f_ASAP7_75t_L
for {set lane 0} {$lane < 4} {incr lane} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string first "g_rx_lane\\\[$lane\\\].u_rx_lane.capture_" [$inst getName]] == 0} {
            lappend flops $inst
        }
    }
    set pins [get_pins "g_rx_lane\\\[$lane\\\].u_rx_lane.capture_*/CLK"]
    if {[llength $flops] != 17 || [llength $pins] != 17} {
        error "cts: receive lane $lane has [llength $flops] capture flops, not 17"
    }
    set buffer [insert_buffer -buffer_cell $capture_buffer -load_pins $pins -location [centre $flops] \
        -buffer_name rx_capture_clock_$lane -net_name rx_capture_clock_$lane]
    set inst [$block findInst [get_name $buffer]]
    $inst setDoNotTouch 1
    set_cts_config -skip_nets [list [[[$inst findITerm Y] getNet] getName]]
    puts "cts: receive lane $lane capture flops on [get_name $buffer]"
}

# Build each transmit lane of SLVT cells, with a stronger gate for the forwarded clock
# The window of 40 ps either side of the forwarded clock's falling edge leaves, after 40 ps of
# uncertainty, little for the 5 % derates on the flop, gate and port buffer of the data and the clock.
# The fastest cells shrink those derates, and the AOI22x1 brings the clock's edge near the data's.
# The lane flops are SDFHx4. At SS an SDFHx1's clock-to-output grows by 5.5 ps for each fF of load
# and an SDFHx4's by 0.8 ps, against 43 to 46 ps in all at 2 fF. The two flops that launch the
# forwarded clock's falling edges carry 1.8 and 2.9 fF, since one of them also drives a scan lockup
# latch or the next scan input, and with SDFHx1 their paths to tx_clk lay 10 ps apart at SS. The
# late analysis takes one and the early the other, so that difference and the derates on the longer
# clock-to-output left each pin 2 to 7 ps of its 40 ps window. On sign-off's extraction of run
# release-1.0, SDFHx4 for those and the data flops left 13 to 16 ps.
set lane_masters {
    SDFHx1_ASAP7_75t_R SDFHx4_ASAP7_75t_SL
    AOI22xp33_ASAP7_75t_R AOI22x1_ASAP7_75t_SL
    INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
}
set swapped 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" || ![string match tx_* [[$inst getGroup] getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $lane_masters $master]} {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster [dict get $lane_masters $master]]
        $inst setDoNotTouch $kept
        incr swapped
    }
}
puts "cts: $swapped transmit lane cells swapped to SLVT"

# Clock each transmit lane's flops and forwarded clock from one buffer behind its multiplexer, in the lane's fence
# The data flops and the flops of the forwarded clock then share every cell of their clock path up to
# this buffer, and the tree builder leaves the lane alone. The buffer is a strong SLVT one: its slew at
# the lane's 23 pins is not shared, and with a BUFx6f of LVT it was 44 ps in the late analysis at SS
# and 36 ps in the early one, which lengthened each flop's and the clock gate's late delay against its
# early one beyond what the common path's credit covers.
set lane_buffer BUFx12f_ASAP7_75t_SL
unset_dont_use $lane_buffer
for {set lane 0} {$lane < 4} {incr lane} {
    set mux [dict get $muxes core_clk_tx\[$lane\]]
    set root [[$mux findITerm Y] getNet]
    set buffer [insert_buffer -buffer_cell $lane_buffer -net [get_nets [$root getName]] -location [centre [list $mux]] \
        -buffer_name tx_lane_clock_$lane -net_name tx_lane_clock_$lane]
    set inst [$block findInst [get_name $buffer]]
    [$mux getGroup] addInst $inst
    $inst setDoNotTouch 1
    set net [[$inst findITerm Y] getNet]
    set_cts_config -skip_nets [list [$root getName] [$net getName]]
    puts "cts: transmit lane $lane on [get_name $buffer], [llength [$net getITerms]] pins"
}

# Buffer every clock port at its pin, where the port buffering of placement left none
# A buffer in a lane's fence joins the fence.
set port_buffer BUFx12f_ASAP7_75t_SL
unset_dont_use $port_buffer
set port_buffers {}
foreach port [concat [dict keys $muxes] test_clk] {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set name [string map {[ _ ] ""} $port]_buffer
    set buffer [$block findInst [get_name [insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
        -location $location -buffer_name $name -net_name $name]]]
    $buffer setDoNotTouch 1
    dict set port_buffers $port $buffer
    if {[dict exists $muxes $port] && [[dict get $muxes $port] getGroup] ne "NULL"} {
        [[dict get $muxes $port] getGroup] addInst $buffer
    }
}
detailed_placement

# Keep every net that leaves a cell of the transmit lanes as it is
# Hold repair would otherwise buffer the lane outputs, which breaks the window against the forwarded clock.
set kept_nets 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" || ![string match tx_* [[$inst getGroup] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
            incr kept_nets
        }
    }
}
puts "cts: $kept_nets transmit lane nets kept"

# Build the core, receive lane and ring trees of SLVT buffers
# LVT buffers gave about 280 ps of insertion at the slow corner, over the partition's 250.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
unset_dont_use $clock_buffers
# Copies of a clock multiplexer would each take test_clk straight from its net, past the delay line
# that balances the tester clock ahead of the original below, which is why receive lane 0 stayed up to
# 57 ps early in shift however long its line grew. The tree builder therefore copies no gate.
clock_tree_synthesis -max_skew 30 -buf_list $clock_buffers -no_gate_clones
report_cts -out_file build/port/reports/cts_trees.txt

# Time the port budgets against the tree
set ::clock_tree_built 1
read_sdc constraints/port.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the transmit lane pins one corner's insertion, with the spread that the top's tree must meet
# A session with both corners loaded has one source latency for both, so setup is repaired with the
# slow corner's insertion and hold with the fast one's.
proc time_transmit_pins {corner} {
    global tx_insertion_spread
    set insertion [mean_clock_arrival core_clk $corner]
    set_clock_latency -source -early [expr {$insertion - $tx_insertion_spread}] [get_clocks core_clk_tx_*]
    set_clock_latency -source -late [expr {$insertion + $tx_insertion_spread}] [get_clocks core_clk_tx_*]
    puts [format "cts: transmit lane pins at %.1f ps, the %s corner's insertion" $insertion $corner]
}

# Leave scan_en free while repairing, so that hold is also repaired along the scan chains
# Shift takes test_clk through the same trees below each clock multiplexer, so the functional clocks
# time each chain's hold as shift will see it.
unset_case_analysis [get_ports scan_en]

# Repair setup at the slow corner and hold at the fast one, with a margin for flat timing at the top
time_transmit_pins slow
repair_timing -setup
if {[sta::worst_slack -max -corner slow] < 0} {
    # Free SLVT only where setup still misses
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use {*xp*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DFFHQx4*_ASAP7_75t_SL DFFLQx4*_ASAP7_75t_SL}
    repair_timing -setup
}
time_transmit_pins fast

# Pad the data inputs of the transmit lane flops by hand
# Repair adds no cell at the input of a flop that is kept, and the core pipeline reaches these flops up
# to 120 ps ahead of their own clock. Each input gets delay cells under its fence until it meets hold
# at the fast corner with the hold margin.
set hold_margin 5
set hold_cell HB4xp67_ASAP7_75t_R
unset_dont_use $hold_cell
proc hold_slack {pin} {
    with_output_to_variable text [list report_checks -scenes fast -path_delay min -to $pin -format end -digits 2]
    if {![regexp {\(\S+\)\s+\S+\s+\S+\s+(\S+)} $text -> slack]} {
        error "cts: no hold check at [get_full_name $pin]"
    }
    return $slack
}
set pad_y [expr {double([[$block getCoreArea] yMax]) / $dbu - 2.2}]
set pads 0
set kept {}
set launch_inputs [get_pins {u_tx_lane.g_lane\[*\]*.u_launch*.u_flop/D}]
if {[llength $launch_inputs] != 68} {
    error "cts: found [llength $launch_inputs] transmit lane flop inputs, not 68"
}
foreach pin $launch_inputs {
    set flop [[sta::sta_to_db_pin $pin] getInst]
    $flop setDoNotTouch 0
    set load $pin
    set x [lindex [centre [list $flop]] 0]
    while {[hold_slack $pin] < $hold_margin} {
        if {[incr pads] > 400} {
            error "cts: transmit lane inputs still miss hold after 400 delay cells"
        }
        set pad [insert_buffer -buffer_cell $hold_cell -load_pins $load -location [list $x $pad_y] \
            -buffer_name tx_hold -net_name tx_hold]
        lappend kept [$block findInst [get_name $pad]]
        set load [get_pins [get_name $pad]/A]
        estimate_parasitics -placement
    }
    lappend kept $flop
}
foreach inst $kept {
    $inst setDoNotTouch 1
}
puts "cts: $pads delay cells at the transmit lane flops"

repair_timing -hold -hold_margin $hold_margin

# Balance test_clk at each clock multiplexer against the core tree
# In shift every domain takes test_clk through its multiplexer, and the chains, the lockup latches and
# the paths between domains are timed as one clock. Buffers on test_clk ahead of each multiplexer bring
# that domain's mean arrival of test_clk up to the core registers'. The tester clock is defined here
# for the measurement alone, test_mode is freed so that both clocks pass the multiplexers, and the
# port's input delay is dropped, because its reference pins behind test_clk make a loop that the timer
# cuts at a multiplexer.
set_case_analysis 0 [get_ports scan_en]
unset_case_analysis [get_ports {test_clk test_mode}]
unset_input_delay -clock core_clk [get_ports test_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_propagated_clock [get_clocks test_clk]
proc test_arrival {clock scene} {
    set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
    set step [expr {max(1, [llength $pins] / 200)}]
    set arrivals {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set pin [lindex $pins $index]
        with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
        if {[regexp {\(test_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
            lappend arrivals $late
        }
    }
    if {![llength $arrivals]} {
        error "cts: test_clk reaches no register of $clock"
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set test_buffer BUFx2_ASAP7_75t_R
set targets [dict create slow [test_arrival core_clk slow] fast [test_arrival core_clk fast]]

# Take the larger gap of the two corners, because the lane domains' short trees scale less with the
# corner than the core tree. The transmit lanes aim 25 ps later than the core at the fast corner,
# because their outputs are timed in shift against a core register, and a lane that took test_clk
# 41 ps ahead of it missed hold there by 6 ps.
proc test_gap {clock} {
    global targets
    set late [expr {[string match core_clk_tx* $clock] ? 25.0 : 0.0}]
    set slow [expr {[dict get $targets slow] - [test_arrival $clock slow]}]
    set fast [expr {[dict get $targets fast] + $late - [test_arrival $clock fast]}]
    tcl::mathfunc::max $slow $fast
}
foreach {port clock} {ring_clk ring_clk rx_clk[0] rx_clk_0 rx_clk[1] rx_clk_1 rx_clk[2] rx_clk_2 rx_clk[3] rx_clk_3
        core_clk_tx[0] core_clk_tx_0 core_clk_tx[1] core_clk_tx_1 core_clk_tx[2] core_clk_tx_2 core_clk_tx[3] core_clk_tx_3} {
    set mux [dict get $muxes $port]

    # The wrapper takes test_clk on the gate's A2 pin
    set loads [list [sta::db_to_sta_pin [$mux findITerm A2]]]
    lassign [centre [list $mux]] x y
    if {[$mux getGroup] ne "NULL"} {
        set y $pad_y
    }

    # Stop where a buffer gains under 3 ps, since a longer line would then only make the shift hold
    # repair pad the lane inputs. A transmit lane's line stops within 3 ps of its target rather than 10,
    # since its outputs are timed in shift against a core register, and lane 2 missed that hold by
    # 1.7 ps at FF with its line left 7 ps short.
    set added 0
    set gap [test_gap $clock]
    set stop [expr {[string match core_clk_tx* $clock] ? 3.0 : 10.0}]
    while {$gap > $stop && $added < 12} {
        set buffer [insert_buffer -buffer_cell $test_buffer -load_pins $loads -location [list $x $y] \
            -buffer_name test_clock -net_name test_clock]
        set loads [get_pins [get_name $buffer]/A]
        incr added
        estimate_parasitics -placement
        set last $gap
        set gap [test_gap $clock]
        if {$last - $gap < 3.0} {
            break
        }
    }
    puts [format "cts: test_clk to %s through %d buffers, %.1f ps from the core registers" $clock $added $gap]
}
delete_clock [get_clocks test_clk]
set_case_analysis 0 [get_ports {test_clk test_mode}]

detailed_placement
check_placement

# Report the core tree's insertion and skew at the slow corner
file mkdir build/port/reports
report_clock_latency -clocks core_clk -scenes slow -digits 1
report_clock_skew -clocks core_clk -scenes slow -digits 1
puts [format "cts: core_clk insertion %.1f ps on average at the slow corner" [mean_clock_arrival core_clk slow]]

# Report the spread of clock arrival across each receive lane's capture flops
proc late_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "cts: no rising arrival at [get_full_name $pin]"
    }
    return $late
}
foreach scene {slow fast} {
    for {set lane 0} {$lane < 4} {incr lane} {
        set arrivals [lmap pin [get_pins "g_rx_lane\\\[$lane\\\].u_rx_lane.capture_*/CLK"] { late_arrival $pin $scene }]
        set first [tcl::mathfunc::min {*}$arrivals]
        set last [tcl::mathfunc::max {*}$arrivals]
        puts [format "cts: receive lane %d at %s, capture clock %.1f to %.1f ps, spread %.1f ps" \
            $lane $scene $first $last [expr {$last - $first}]]
    }
}

# Report each transmit lane's window at both corners
file delete build/port/reports/cts_tx_window.txt
foreach scene {slow fast} {
    time_transmit_pins $scene
    report_checks -path_delay min_max -scenes $scene -to [get_ports {tx_data[*] tx_ctl[*]}] -group_path_count 1 \
        -format end -digits 1
    report_checks -path_delay min_max -scenes $scene -to [get_ports {tx_data[*] tx_ctl[*]}] -group_path_count 1 \
        -format full_clock_expanded -digits 1 >> build/port/reports/cts_tx_window.txt
}

# Report utilization and slack at both corners
report_design_area
foreach scene {slow fast} {
    time_transmit_pins $scene
    puts [format "cts: %s setup %.1f ps, hold %.1f ps" $scene [sta::worst_slack -max -corner $scene] [sta::worst_slack -min -corner $scene]]
}
time_transmit_pins slow
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock -digits 1 > build/port/reports/cts_paths.txt
time_transmit_pins fast
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock -digits 1 > build/port/reports/cts_hold.txt

# Repair hold in shift on the shift constraints
# Shift times every input at 0 ps of hold against test_clk's mean arrival, which the balanced test clock
# also brings to the receive lane flops and the reset synchronizers, so scan_in, the lane inputs and the
# resets need hold cells there. The shift constraints take the place of the functional ones for this
# step, and its cells are kept from the functional repairs that follow.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set_mode shift
read_sdc constraints/port.shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
        incr added
    }
}
puts "cts: $added hold cells for shift"
report_checks -path_delay min -scenes fast -group_path_count 1 -format end -digits 1

write_db build/port/cts.odb
