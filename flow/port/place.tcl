# Partition placement

source flow/common.tcl

read_db build/port/scan.odb
read_sdc constraints/port.func.sdc
set_routing_layers -signal M2-M5 -clock M2-M5

# Drop core_clk_tx's source latency until the tree is built
# With ideal clocks the core registers have no insertion either, so the transmit lane pins are timed
# as they will be once the top balances them, at the same time as core_clk.
unset_clock_latency -source [get_clocks core_clk_tx_*]

set db [ord::get_db]
set block [ord::get_db_block]

# Find the cells from a port back to the flops that launch it
proc launch_cone {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        lappend cells $inst
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend cells {*}[launch_cone [$input getNet]]
            }
        }
    }
    return $cells
}

# Find the cells that drive a clock net, through inverters and buffers up to the first gate
proc clock_drivers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inputs [lmap input [$inst getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
        if {[llength $inputs] == 1} {
            return [concat [list $inst] [clock_drivers [[lindex $inputs 0] getNet]]]
        }
        return [list $inst]
    }
    return {}
}

# Take the middle of a pin in x
proc pin_x {block name} {
    set box [[$block findBTerm $name] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# Fence some cells in the top six rows, from x_min to x_max
set fence_depth [ord::microns_to_dbu [expr {6 * 0.27}]]
set core_top [[$block getCoreArea] yMax]
set lane_groups {}
proc fence {block name x_min x_max cells} {
    global fence_depth core_top lane_groups
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x_min [expr {$core_top - $fence_depth}] $x_max $core_top
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    dict set lane_groups $name $group
}

# Fence each transmit lane behind its pins
# The forwarded clock's flops and gate and the lane clock's multiplexer share one fence behind the
# tx_clk and core_clk_tx pins, and the data flops and their inverters take one fence for each four
# data pins, so that the forwarded clock and every data bit leave over short wires of like length. The
# fences come before the rough placement, so that the scan chains are ordered inside them. A fence of
# two pins is 1.6 um wide, narrower than the SDFHx4 (1.674 um) that the clock tree stage gives the
# lane flops.
set port_fence {}
for {set lane 0} {$lane < 4} {incr lane} {
    # Order the data pins along the edge
    set placed_ports [list [list [pin_x $block tx_ctl\[$lane\]] tx_ctl\[$lane\]]]
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend placed_ports [list [pin_x $block tx_data\[$bit\]] tx_data\[$bit\]]
    }
    set data_ports [lmap entry [lsort -integer -index 0 $placed_ports] { lindex $entry 1 }]
    set first_x [pin_x $block [lindex $data_ports 0]]
    set pitch [expr {([pin_x $block [lindex $data_ports end]] - $first_x) / ([llength $data_ports] - 1)}]

    # Collect the forwarded clock's cells, the drivers of their clocks and the flops that feed them
    set clock_cells [launch_cone [[$block findBTerm tx_clk\[$lane\]] getNet]]
    foreach inst $clock_cells {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        lappend clock_cells {*}[clock_drivers [[$inst findITerm CLK] getNet]]
        foreach driver [[[$inst findITerm D] getNet] getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential]} {
                lappend clock_cells [$driver getInst]
            }
        }
    }
    set clock_cells [lsort -unique $clock_cells]
    fence $block tx_clock_$lane [expr {[pin_x $block tx_clk\[$lane\]] - 4 * $pitch}] [expr {$first_x - $pitch / 2}] $clock_cells
    dict set port_fence tx_clk\[$lane\] tx_clock_$lane

    # Give the odd last pin to the group before it
    set groups [expr {[llength $data_ports] / 4}]
    for {set group 0} {$group < $groups} {incr group} {
        set ports [lrange $data_ports [expr {4 * $group}] [expr {$group == $groups - 1 ? "end" : 4 * $group + 3}]]
        set cells {}
        foreach port $ports {
            lappend cells {*}[launch_cone [[$block findBTerm $port] getNet]]
            dict set port_fence $port tx_data_${lane}_$group
        }
        fence $block tx_data_${lane}_$group [expr {[pin_x $block [lindex $ports 0]] - $pitch / 2}] \
            [expr {[pin_x $block [lindex $ports end]] + $pitch / 2}] $cells
    }
    puts "place: transmit lane $lane in [expr {$groups + 1}] fences, [llength $clock_cells] cells behind tx_clk\[$lane\]"
}

# Place roughly, with the pins as they stand, to order the scan chains by location
global_placement -skip_io

# Find the clock ports behind a clock net, through buffers, inverters, clock gates and clock multiplexers
# Results are kept by net, since every flop of a tree asks about the same few nets.
set known_roots {}
proc clock_roots {net} {
    global known_roots
    if {$net eq "NULL"} {
        return {}
    }
    set name [$net getName]
    if {[dict exists $known_roots $name]} {
        return [dict get $known_roots $name]
    }
    dict set known_roots $name {}
    set roots [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set clock_gate [string match ICG* [$master getName]]
        if {[$master isSequential] && !$clock_gate} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && (!$clock_gate || [[$input getMTerm] getName] eq "CLK")} {
                lappend roots {*}[clock_roots [$input getNet]]
            }
        }
    }
    set roots [lsort -unique $roots]
    dict set known_roots $name $roots
    return $roots
}

# Sort flops along rows of 5 um, left to right and back, so that each chain runs through its neighbours
proc serpentine {flops} {
    set band [ord::microns_to_dbu 5.0]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Keep the flops on an inverted clock off the ends of a segment, next to where they stood
# A lockup latch at either end of the segment would open on the edge at which such a flop takes its bit.
proc on_inverted_clock {flop} {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [string match INV* [[[$iterm getInst] getMaster] getName]]
        }
    }
    return 0
}
proc inside_segment {flops} {
    set head {}
    while {[llength $flops] && [on_inverted_clock [lindex $flops 0]]} {
        lappend head [lindex $flops 0]
        set flops [lrange $flops 1 end]
    }
    set tail {}
    while {[llength $flops] && [on_inverted_clock [lindex $flops end]]} {
        set tail [linsert $tail 0 [lindex $flops end]]
        set flops [lrange $flops 0 end-1]
    }
    if {![llength $head] && ![llength $tail]} {
        return $flops
    }
    if {[llength $flops] < 2} {
        error "scan: [expr {[llength $head] + [llength $tail]}] flops on an inverted clock and no segment around them"
    }
    return [concat [lrange $flops 0 0] $head [lrange $flops 1 end-1] $tail [lrange $flops end end]]
}

# Group the scan flops by the clock port that feeds them in functional mode
set domains {}
set flop_domain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set roots [lsearch -all -inline -not -regexp [clock_roots [[$inst findITerm CLK] getNet]] {^(test_clk|test_mode|scan_en)$}]
    if {[llength $roots] != 1} {
        error "scan: [$inst getName] is clocked from {$roots}, not from one clock port"
    }
    dict lappend domains [lindex $roots 0] $inst
    dict set flop_domain [$inst getName] [lindex $roots 0]
}
dict for {domain flops} $domains {
    puts "scan: [llength $flops] flops on $domain"
}

# Give chain k lane k's receive and transmit flops, and chain 0 the ring flops too, each segment
# followed by a share of the core_clk flops
# Every change of clock along a chain then runs into or out of core_clk, across crossings that the
# functional constraints already bound, and every chain ends on core flops.
set chain_count 4
set main_flops [serpentine [dict get $domains core_clk]]
dict unset domains core_clk
set plans {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set segments [list rx_clk\[$chain\] core_clk_tx\[$chain\]]
    if {$chain == 0} {
        lappend segments ring_clk
    }
    set plan {}
    foreach domain $segments {
        lappend plan [inside_segment [serpentine [dict get $domains $domain]]]
        dict unset domains $domain
    }
    lappend plans $plan
}
if {[dict size $domains]} {
    error "scan: no chain takes the flops on [dict keys $domains]"
}
set total [llength $main_flops]
foreach plan $plans {
    incr total [llength [concat {*}$plan]]
}
set length [expr {($total + $chain_count - 1) / $chain_count}]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set plan [lindex $plans $chain]
    set share [expr {$chain == $chain_count - 1 ? [llength $main_flops] - $start : $length - [llength [concat {*}$plan]]}]
    set flops {}
    for {set segment 0} {$segment < [llength $plan]} {incr segment} {
        set piece [expr {($share * ($segment + 1)) / [llength $plan] - ($share * $segment) / [llength $plan]}]
        lappend flops {*}[lindex $plan $segment] {*}[lrange $main_flops $start [expr {$start + $piece - 1}]]
        incr start $piece
    }
    lappend chains $flops
}

# Move a synchronizer's first stage off the end of a chain, since a chain must not end on one
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set last [lsearch -not -glob [lreverse [lmap flop $flops { $flop getName }]] *meta*]
    set index [expr {[llength $flops] - 1 - $last}]
    lset chains $chain [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
}

# Stitch each chain from scan_in to scan_out, with a lockup latch wherever the clock port changes
# The latch is open while the launching clock is low, so the next flop takes the bit a half cycle
# later whatever the skew between the two trees.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan"]
        $iterm connect $net
    }
    return $net
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set previous_net [$scan_in getNet]
    set previous_flop ""
    foreach flop [lindex $chains $chain] {
        if {$previous_flop ne "" && [dict get $flop_domain [$flop getName]] ne [dict get $flop_domain [$previous_flop getName]]} {
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]

            # Keep the latch in the fence of the flop before it
            if {[$previous_flop getGroup] ne "NULL"} {
                [$previous_flop getGroup] addInst $lockup
            }

            [$lockup findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            [$lockup findITerm D] connect $previous_net
            set previous_net [output_net $block [$lockup findITerm Q]]
            incr lockups
        }
        set scan_pin [$flop findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $previous_net
        set previous_net [output_net $block [$flop findITerm QN]]
        set previous_flop $flop
    }

    # Hand the last output to scan_out, and remove the tie that held it low
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set tied_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous_net
    while {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0 && [llength [$tied_net getITerms]] == 1} {
        set driver [[lindex [$tied_net getITerms] 0] getInst]
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied_net
        set tied_net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
    puts "scan: chain $chain has [llength [lindex $chains $chain]] flops"
}
puts "scan: $lockups lockup latches"
global_connect

# Buffer the ports, and note the inputs that took a buffer
buffer_ports
proc port_buffered {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set iterms [$net getITerms]
    expr {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}
}
set buffered_inputs [lmap bterm [$block getBTerms] {
    expr {[$bterm getIoType] eq "INPUT" && [port_buffered $bterm] ? $bterm : [continue]}
}]

# Build every transmit path of the same port buffer, in its fence, and keep it so
# Repair would size the data paths and leave the forwarded clock's alone, since it is a clock. Each data
# and control pin is driven by its lane flop's inverted output through the port buffer alone.
set port_buffer [$db findMaster BUFx6f_ASAP7_75t_L]
dict for {port name} $port_fence {
    set cone [launch_cone [[$block findBTerm $port] getNet]]
    set buffer [lindex $cone 0]
    $buffer swapMaster $port_buffer
    [dict get $lane_groups $name] addInst $buffer
    if {[string match tx_data_* $name] && ([llength $cone] != 2 || ![[[lindex $cone 1] getMaster] isSequential])} {
        error "place: $port is not driven by a flop through its port buffer alone"
    }
    foreach inst $cone {
        $inst setDoNotTouch 1
    }
}

# Place for timing
global_placement -timing_driven

# Buffer again every input whose buffer the timing-driven placement took out
# Its repair dropped the buffers of two scan inputs that carry a budget of 60 fF, and sign-off wants a
# buffer at every input that switches.
set dbu [$block getDbUnitsPerMicron]
set rebuffered 0
foreach bterm $buffered_inputs {
    if {[port_buffered $bterm]} {
        continue
    }
    set box [$bterm getBBox]
    set name [string map {[ _ ] ""} [$bterm getName]]_input
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name $name -net_name $name
    incr rebuffered
}
puts "place: $rebuffered inputs buffered again after placement"

# Repair slew, load and fan-out, scan_en's too, and legalize
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

# Report utilization, slack at the slow corner and the worst paths
estimate_parasitics -placement
file mkdir build/port/reports
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock -fields {fanout capacitance slew} \
    -digits 1 > build/port/reports/place_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 100 -format end -digits 1 > build/port/reports/place_ends.txt

# Report the worst endpoint of each clock
report_checks -path_delay max -scenes slow -group_path_count 1 -format end -digits 1

write_db build/port/place.odb
write_def build/port/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} build/port/place.v

# Estimate the transmit window with propagated clocks and the pins' source latency back in place
# Each lane's clock reaches only its 17 flops and the forwarded clock, so its delays are near what the
# tree will give, while ideal clocks would time the forwarded clock at zero delay.
read_sdc constraints/port.func.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -scenes slow -to [get_ports {tx_data[*] tx_ctl[*]}] -group_path_count 4 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > build/port/reports/place_tx_window.txt
report_checks -path_delay min -scenes fast -to [get_ports {tx_data[*] tx_ctl[*]}] -group_path_count 4 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> build/port/reports/place_tx_window.txt
report_checks -path_delay max -scenes slow -to [get_ports {tx_data[*] tx_ctl[*]}] -group_path_count 4 -endpoint_path_count 1 \
    -format end -digits 1
report_checks -path_delay min -scenes fast -to [get_ports {tx_data[*] tx_ctl[*]}] -group_path_count 4 -endpoint_path_count 1 \
    -format end -digits 1

