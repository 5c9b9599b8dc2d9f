# Partition placement

source flow/common.tcl

read_db build/port/scan.odb
read_sdc constraints/port.func.sdc
set_routing_layers -signal M2-M5 -clock M2-M5

# Drop core_clk_tx's source latency until the tree is built
# With ideal clocks the core registers have no insertion either, so the transmit lane pins are timed
# as they will be once the top balances them, at the same time as core_clk.
unset_clock_latency -source [get_clocks core_clk_tx]

set db [ord::get_db]
set block [ord::get_db_block]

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
        lappend plan [serpentine [dict get $domains $domain]]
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
    set last [lsearch -not -glob [lreverse $flops] *meta*]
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

# Buffer the ports, then place for timing
buffer_ports
global_placement -timing_driven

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

