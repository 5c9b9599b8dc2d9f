# Top clock trees

source flow/common.tcl

set port_views $::env(PORT_VIEWS)
read_liberty -corner slow $port_views/xbar_port_slow.lib
read_liberty -corner fast $port_views/xbar_port_fast.lib
read_db build/xbar/place.odb
read_sdc constraints/xbar.func.sdc
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -signal -layers {M6 M7}

set db [ord::get_db]
set block [ord::get_db_block]

# Keep the crosspoint buses, from the partitions' pins through their repeaters to the macros' pins, out
# of hold repair
# A bus from one partition reaches eight macros across the die. Hold cells that repair put at its
# stem for the nearest macro cost the far macros up to 156 ps of setup, so the macros' hold is left to
# sign-off. The write and read enables each reach one macro, so they stay open to hold repair: with
# the write enable of its own row's macro held, a partition's direct wire left that macro's hold
# 1.7 ps above its limit at FF, and the setup repair on the global routes, whose sizing took it 4.1 ps
# below, was taken back whole.
proc keep_crosspoint_buses {block} {
    set kept 0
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
        if {[$net isDoNotTouch]} {
            continue
        }
        $net setDoNotTouch 1
        incr kept
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm Y] getNet]
            }
        }
    }
    return $kept
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
file mkdir build/xbar/reports

# Read the partition's own core clock insertion at each corner, which the branches to the transmit
# lane pins, the macros and the top's flops add to the partitions' core_clk pins
set insertion [dict create]
set lane_insertion [dict create]
foreach corner {slow fast} {
    foreach {name file_type} {insertion insertion lane_insertion tx_insertion} {
        set file [open $port_views/xbar_port_$corner.$file_type]
        dict set $name $corner [string trim [read $file]]
        close $file
    }
    puts [format "cts: partition insertion %.1f ps at %s, %.1f ps of it below the transmit lane pins" \
        [dict get $insertion $corner] $corner [dict get $lane_insertion $corner]]
}

# Find the partitions and the centre of each column
set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xbar_port" && [regexp {^u_port(\d)$} [$inst getName] -> port]} {
        dict set partitions $port $inst
    }
}
if {[dict size $partitions] != 8} {
    error "cts: found [dict size $partitions] partitions, not 8"
}
set columns {}
for {set column 0} {$column < 4} {incr column} {
    set box [[dict get $partitions $column] getBBox]
    lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set centre [expr {([lindex $columns 0] + [lindex $columns 3]) / 2.0}]
set halves [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2.0}] [expr {([lindex $columns 2] + [lindex $columns 3]) / 2.0}]]

# Find the net behind a clock port's buffer
proc port_net {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $iterms 0] getInst]
        return [[$buffer findITerm Y] getNet]
    }
    error "cts: $port has no port buffer"
}

# Find the top's clock multiplexer of a functional clock port: the one cell that takes both that
# clock and test_clk
proc mux_cell {port} {
    set test_cells [lmap iterm [[port_net test_clk] getITerms] { $iterm getInst }]
    set cells {}
    foreach iterm [[port_net $port] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && $inst in $test_cells && $inst ni $cells} {
            lappend cells $inst
        }
    }
    if {[llength $cells] != 1} {
        error "cts: $port reaches [llength $cells] multiplexers beside test_clk, not one"
    }
    puts "cts: $port multiplexer [[lindex $cells 0] getName] ([[[lindex $cells 0] getMaster] getName])"
    return [lindex $cells 0]
}
set core_mux [mux_cell core_clk]
set ring_mux [mux_cell ring_clk]

# Take the pins of a net that an instance holds
proc inst_pins {net inst} {
    lmap iterm [$net getITerms] {
        expr {[$iterm getInst] eq $inst && [$iterm isInputSignal] ? [sta::db_to_sta_pin $iterm] : [continue]}
    }
}

# Drive pins from a new buffer at a place
# The delay lines take SLVT buffers, whose delay changes from the fast to the slow corner about as
# the partitions' trees and the trunks' wires do. With RVT lines the top's macros and flops came 37 ps
# after the partitions at SS and 9 ps before them at FF, from one line sized on the mean of the two.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_SL
set balance_buffer BUFx2_ASAP7_75t_SL
unset_dont_use [list $trunk_buffer $delay_buffer $balance_buffer]
set trunk_insts {}
proc drive {pins x y name {cell ""}} {
    global block trunk_buffer trunk_insts
    if {$cell eq ""} {
        set cell $trunk_buffer
    }
    set buffer [$block findInst [get_name [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name $name]]]
    lappend trunk_insts $buffer
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    return [get_pins [$buffer getName]/A]
}

# Drive a partition's clock pin from a buffer of its own set just outside the pin
# Straight from a trunk node, the pins took edges of 100 to 155 ps through the long wires, against the
# sharp edge that the partition's constraints assume. The buffer sits 1 um out from the partition's
# edge, level with the pin, and legalizing moves it to the nearest free site. The transmit lane pins
# lie on the outer edge, whose band the floorplan keeps free of cells but for 20 um at each end, so a
# buffer whose pin lies further in stands at the nearer open end. Such a buffer stays a BUFx6f, since the
# band's rails are fed from its ends only: a BUFx12f there read 3.4% of static drop in sign-off.
set pin_buffer BUFx6f_ASAP7_75t_SL
unset_dont_use $pin_buffer
proc pin_buffer {pin name} {
    global dbu pin_buffer
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    if {[$pin_box xMin] <= [$box xMin]} {
        set x [expr {$x - 1.0}]
    } elseif {[$pin_box xMax] >= [$box xMax]} {
        set x [expr {$x + 1.0}]
    } else {
        set y [expr {[$pin_box yMin] <= [$box yMin] ? $y - 1.0 : $y + 1.0}]
        set west [expr {double([$box xMin]) / $dbu + 19.0}]
        set east [expr {double([$box xMax]) / $dbu - 19.0}]
        if {$x > $west && $x < $east} {
            set x [expr {$x - $west < $east - $x ? $west : $east}]
        }
    }
    drive [list $pin] $x $y $name $pin_buffer
}

# Build an H-tree from the west pin along the spine to the column centres
# Each column node drives the loads of its north and south partition, and the centre node drives its
# own loads as well. Every path to a column node runs the same length, so the partitions' pins see
# one insertion.
proc build_trunk {prefix column_loads centre_loads} {
    global columns halves centre middle
    set column_inputs {}
    for {set column 0} {$column < 4} {incr column} {
        lappend column_inputs [drive [dict get $column_loads $column] [lindex $columns $column] $middle ${prefix}_column_$column]
    }
    set half_inputs {}
    foreach half {0 1} {
        lappend half_inputs [drive [lrange $column_inputs [expr {2 * $half}] [expr {2 * $half + 1}]] [lindex $halves $half] $middle ${prefix}_half_$half]
    }
    set input [drive [concat $half_inputs $centre_loads] $centre $middle ${prefix}_centre]
    set input [drive $input [expr {$centre * 2.0 / 3.0}] $middle ${prefix}_spine]
    drive $input [expr {$centre / 3.0}] $middle ${prefix}_spine
}

# Time one pin's latest rising arrival at a corner
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "cts: no rising arrival at [get_full_name $pin]"
    }
    return $late
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Give each clock port a strong buffer, since it drives the first spine segment
foreach port {core_clk ring_clk test_clk} {
    [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst] swapMaster [$db findMaster $trunk_buffer]
}

# Core clock
# Each partition's transmit lane pins hang on a delay line of their own behind the column node, which
# brings them to the partition's core_clk pin plus its insertion. The macros and the top's flops hang
# on a delay line behind the core clock multiplexer, which shift mode passes as well.
set core_net [port_net core_clk]
set column_loads [dict create]
set transmit_heads [dict create]
dict for {port inst} $partitions {
    set column [expr {$port % 4}]
    set side [expr {$port < 4 ? 1 : -1}]
    set y [expr {$middle + $side * 3.0}]
    set transmit_pins [lmap lane {0 1 2 3} { pin_buffer [get_pins "u_port$port/core_clk_tx\[$lane\]"] transmit_pin_${port}_$lane }]
    set head [drive $transmit_pins [lindex $columns $column] $y transmit_clock_$port]
    dict set transmit_heads $port $head
    dict lappend column_loads $column [pin_buffer [inst_pins $core_net $inst] core_pin_$port] $head
}
# Move a multiplexer to a place, with the select inverter that drives it
proc move_mux {mux x y} {
    global dbu
    $mux setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    foreach iterm [[[$mux findITerm B1] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setLocation [expr {round(($x - 1.0) * $dbu)}] [expr {round($y * $dbu)}]
        }
    }
}
move_mux $core_mux $centre [expr {$middle - 1.0}]
build_trunk core_trunk $column_loads [inst_pins $core_net $core_mux]
puts "cts: core trunk of [llength $trunk_insts] buffers"

# Ring clock and tester clock, on H-trees of their own to the partitions and the multiplexers
foreach {port prefix} {ring_clk ring_trunk test_clk test_trunk} {
    set net [port_net $port]
    set column_loads [dict create]
    dict for {number inst} $partitions {
        dict lappend column_loads [expr {$number % 4}] [pin_buffer [inst_pins $net $inst] ${prefix}_pin_$number]
    }
    set centre_loads [concat [inst_pins $net $core_mux] [inst_pins $net $ring_mux]]
    build_trunk $prefix $column_loads $centre_loads
}
move_mux $ring_mux $centre [expr {$middle + 1.0}]
detailed_placement

# Find the nets of the top's own trees below each multiplexer, through its clock gates
# A gate with one sink, such as a crosspoint macro's, stands beside that sink and needs no tree. The
# nets below the other gates are listed apart, for the check after the tree is built.
set gated_nets {}
proc tree_nets {net} {
    global gated_nets
    set nets [list [$net getName]]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![string match ICG* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        if {[llength [$gated getITerms]] > 2} {
            lappend gated_nets [$gated getName]
            lappend nets {*}[tree_nets $gated]
        }
    }
    return $nets
}
set core_root [[$core_mux findITerm Y] getNet]
set ring_root [[$ring_mux findITerm Y] getNet]

# Delay the core multiplexer's output by the partitions' insertion, less the tree below it
# One strong buffer takes the multiplexer's load, and the line grows from the multiplexer once the
# tree is built and measured. With the two branches below straight on the multiplexer, its AO22x1
# took 177 ps at SS.
set mux_x [expr {$centre}]
set core_net [[$core_mux findITerm Y] getNet]
set buffer [$block findInst [get_name [insert_buffer -buffer_cell $trunk_buffer -net [get_nets [$core_net getName]] \
    -location [list $mux_x [expr {$middle - 2.0}]] -buffer_name core_leaf -net_name core_leaf]]]
lappend trunk_insts $buffer
set core_leaf [[$buffer findITerm Y] getNet]
# Split the core leaf into a branch to the crosspoint macros' clock gates and a branch to the top's
# flops, each behind a buffer of its own
# A gate adds its own delay ahead of its macro, which the tree builder does not see, so the earlier
# branch is lengthened after the tree until the flops take the clock with the macros. Left as one
# tree, the macros came about 50 ps after the flops, and shift hold repair then put 3,284 hold buffers
# on the write buses, whose chains at the partitions' pins cost the far macros 142 ps of setup.
set gate_pins {}
set flop_pins {}
foreach iterm [$core_leaf getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set macro_gate 0
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[[$load getInst] getMaster] getName] eq "fakeregfile_128x64"} {
                set macro_gate 1
            }
        }
    }
    if {$macro_gate} {
        lappend gate_pins [sta::db_to_sta_pin $iterm]
    } else {
        lappend flop_pins [sta::db_to_sta_pin $iterm]
    }
}
if {[llength $gate_pins] != 128} {
    error "cts: [llength $gate_pins] crosspoint clock gates on the core leaf, not 128"
}
set gate_head [drive $gate_pins $centre [expr {$middle - 3.0}] core_gate_branch]
set gate_root [[[lindex $trunk_insts end] findITerm Y] getNet]
set flop_head [drive $flop_pins $centre [expr {$middle - 3.0}] core_flop_branch]
set flop_root [[[lindex $trunk_insts end] findITerm Y] getNet]
puts "cts: [llength $gate_pins] crosspoint clock gates and [llength $flop_pins] other sinks on branches of their own"

set core_nets [concat [tree_nets $gate_root] [tree_nets $flop_root]]
set core_gated_nets $gated_nets
set ring_nets [tree_nets $ring_root]
puts "cts: [llength $core_nets] core nets and [llength $ring_nets] ring nets below the multiplexers"

# Build the top's own trees below the multiplexers, of SLVT buffers
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use $clock_buffers
clock_tree_synthesis -max_skew 20 -buf_list $clock_buffers -clk_nets [concat $core_nets $ring_nets]
report_cts -out_file build/xbar/reports/cts_trees.txt

# Take out the chains of single buffers that the tree builder strings below a clock gate
# Below the ring node's capture gate it strung ten buffers in a row, which left its 32 flops 230 ps
# behind the rest of the core tree in flat timing. Each buffer that alone loads a net driven by the
# gate or by another such buffer goes, and its loads move to that net.
set chained 0
foreach name $gated_nets {
    set net [$block findNet $name]
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set buffer [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match clkbuf_* [$buffer getName]]} {
            break
        }
        set below [[$buffer findITerm Y] getNet]
        set below_loads [lmap iterm [$below getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $below_loads] != 1 || ![string match clkbuf_* [[[lindex $below_loads 0] getInst] getName]]} {
            break
        }
        odb::dbInst_destroy $buffer
        foreach iterm $below_loads {
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbNet_destroy $below
        incr chained
    }
}
puts "cts: $chained chained buffers taken out below [llength $gated_nets] clock gates"
detailed_placement

# Time against the tree
set ::clock_tree_built 1
read_sdc constraints/xbar.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the partitions' core_clk pins, the transmit lane pins, and the macros and top flops
proc core_pin_arrival {port corner} {
    arrival [get_pins u_port$port/core_clk] $corner
}
proc transmit_arrival {port corner} {
    mean [lmap lane {0 1 2 3} { arrival [get_pins "u_port$port/core_clk_tx\[$lane\]"] $corner }]
}
set macro_sinks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] -filter "name == wclk || name == rclk"]
if {[llength $macro_sinks] != 128} {
    error "cts: [llength $macro_sinks] macro clock pins, not 128"
}
set top_sinks [lmap pin $macro_sinks { get_full_name $pin }]
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_port* $name] && $name ni $top_sinks} {
        lappend top_sinks $name
    }
}
puts "cts: [llength $top_sinks] macro and flop clock pins of the top on core_clk"
proc top_arrival {corner} {
    global top_sinks
    mean [lmap name $top_sinks { arrival [get_pins $name] $corner }]
}
proc partition_arrival {corner} {
    mean [lmap port {0 1 2 3 4 5 6 7} { core_pin_arrival $port $corner }]
}

# Take the place of a pin's cell, in microns
proc pin_location {pin} {
    global block dbu
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lmap value [$inst getLocation] { expr {double($value) / $dbu} }
}

# The macros' clock pins and the top's other core flops
set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] -filter "name == wclk || name == rclk"]
set macro_names [lmap pin $macro_pins { get_full_name $pin }]
set top_flop_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if {![string match u_port* [get_full_name $pin]] && [get_full_name $pin] ni $macro_names} {
        lappend top_flop_pins $pin
    }
}

# Hang each gated group of the top's core flops higher in the tree until it takes the clock with the
# other flops
# The tree builder does not balance a gated branch against the free ones: below the ring node's capture
# gate it left 32 flops about 60 ps after the top's other flops at both corners in one routed top, which
# alone took the flat skew over its limit. The gate's clock pin moves up one tree buffer at a time, to
# the net that feeds the buffer driving it, while the group stays more than 10 ps late on the mean of
# the two corners.
proc gated_flops {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
            lappend pins {*}[gated_flops [[$inst findITerm Y] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
    }
    return $pins
}
proc corners_mean {pins} {
    expr {([mean [lmap pin $pins { arrival $pin slow }]] + [mean [lmap pin $pins { arrival $pin fast }]]) / 2.0}
}
foreach name $core_gated_nets {
    set net [$block findNet $name]
    set gate [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    set group [gated_flops $net]
    set group_names [lmap pin $group { get_full_name $pin }]
    set others [lmap pin $top_flop_pins { expr {[get_full_name $pin] in $group_names ? [continue] : $pin} }]
    if {[llength $group] == 0 || [llength $others] == 0} {
        continue
    }
    set moves 0
    while {[set gap [expr {[corners_mean $group] - [corners_mean $others]}]] > 10.0} {
        set clock_pin [$gate findITerm CLK]
        set driver [lindex [lmap iterm [[$clock_pin getNet] getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
            break
        }
        $clock_pin disconnect
        $clock_pin connect [[$driver findITerm A] getNet]
        incr moves
        estimate_parasitics -placement
    }
    puts [format "cts: %d flops below %s moved up %d tree buffers, %.1f ps after the other flops on the mean of the corners" \
        [llength $group] [$gate getName] $moves $gap]
}

# Lengthen the earlier of the two branches until the top's flops take the clock with the macros
# The line grows on the earlier branch only, by small buffers, and stops within one of them.
proc branch_gap {} {
    global macro_pins top_flop_pins
    expr {[mean [lmap pin $macro_pins { arrival $pin slow }]] - [mean [lmap pin $top_flop_pins { arrival $pin slow }]]}
}
set gap [branch_gap]
puts [format "cts: macros %.1f ps after the top's flops at the slow corner" $gap]
set added 0
while {abs($gap) > 8.0} {
    if {[incr added] > 40} {
        error "cts: the top's flops are still [format %.1f $gap] ps from the macros"
    }
    if {$gap > 0} {
        set flop_head [drive [list $flop_head] {*}[pin_location $flop_head] core_flop_delay $balance_buffer]
    } else {
        set gate_head [drive [list $gate_head] {*}[pin_location $gate_head] core_gate_delay $balance_buffer]
    }
    estimate_parasitics -placement
    set last $gap
    set gap [branch_gap]
    if {($last > 0) != ($gap > 0)} {
        break
    }
}
puts [format "cts: branches of the top's flops and the macros' gates balanced on %d more delay buffers, macros %.1f ps after the flops" \
    $added $gap]

# Lengthen each transmit lane delay line until its pins trail the core_clk pin by the insertion, less
# the lane trees' own insertion up to 30 ps, so that the lane flops take the clock near the partition's
# core flops
# The partition times its transmit lane pins within 60 ps of the insertion either way. Sign-off's early
# analysis at SS read the pins up to 24 ps before these estimates, and pins aimed 50 ps below the
# insertion came 5 to 8 ps before the early bound (run xbar-third-pass). The line grows by small
# buffers until the pins reach their target.
set target [dict get $insertion slow]
set lane_target [expr {$target - min([dict get $lane_insertion slow], 30.0)}]
dict for {port head} $transmit_heads {
    set added 0
    while {[set gap [expr {$lane_target - ([transmit_arrival $port slow] - [core_pin_arrival $port slow])}]] > 0.0} {
        if {[incr added] > 40} {
            error "cts: the transmit lane pins of u_port$port still trail by [format %.1f $gap] ps too little"
        }
        set head [drive $head {*}[pin_location $head] transmit_delay_$port $balance_buffer]
        estimate_parasitics -placement
    }
    puts [format "cts: u_port%d transmit lane pins on %d delay buffers, %.1f ps short of their target" $port $added $gap]
}

# Lengthen the core multiplexer's delay line until the macros and top flops meet the
# partitions' total, taken as the mean of the two corners' gaps
# The top's tree slows more than the partitions' from the fast to the slow corner, so a line sized at
# the slow corner alone leaves the top early at the fast one.
proc top_gap {} {
    global insertion
    expr {([partition_arrival slow] + [dict get $insertion slow] - [top_arrival slow] \
        + [partition_arrival fast] + [dict get $insertion fast] - [top_arrival fast]) / 2.0}
}
# The line stands ahead of the multiplexer's functional input, so that shift sizes its own line ahead
# of the test input apart from it.
set added 0
set core_head [$core_mux findITerm B2]
while {[set gap [top_gap]] > 8.0} {
    if {[incr added] > 24} {
        error "cts: the macros and top flops are still [format %.1f $gap] ps early"
    }
    set buffer [$block findInst [get_name [insert_buffer -buffer_cell $delay_buffer -load_pins [sta::db_to_sta_pin $core_head] \
        -location [list $mux_x [expr {$middle - 1.0}]] -buffer_name core_delay -net_name core_delay]]]
    lappend trunk_insts $buffer
    set core_head [$buffer findITerm A]
    estimate_parasitics -placement
}
puts [format "cts: macros and top flops on %d more delay buffers, %.1f ps from the partitions' total on average" $added $gap]
detailed_placement
estimate_parasitics -placement

# Report the balance at both corners
foreach corner {slow fast} {
    set partition [partition_arrival $corner]
    set top [top_arrival $corner]
    puts [format "cts: %s core_clk pins %.1f ps, macros and top flops %.1f ps, difference %.1f ps against %.1f" \
        $corner $partition $top [expr {$top - $partition}] [dict get $insertion $corner]]
    foreach port [dict keys $partitions] {
        set offset [expr {[transmit_arrival $port $corner] - [core_pin_arrival $port $corner]}]
        puts [format "cts: %s u_port%d core_clk pin %.1f ps, transmit pins %.1f ps later (insertion %.1f, bounds 60)" \
            $corner $port [core_pin_arrival $port $corner] $offset [dict get $insertion $corner]]
    }
}

# Keep the trunks, the delay lines, the multiplexers and their nets out of repair
# A repair that buffers a trunk net undoes the balance between the partitions.
# The multiplexers' select nets, A1 and B1, stay free, so that repair can buffer them.
foreach inst [concat $trunk_insts [list $core_mux $ring_mux]] {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {$inst in [list $core_mux $ring_mux] && [[$iterm getMTerm] getName] in {A1 B1}} {
            continue
        }
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
set transmit_ports [get_ports {tx_data* tx_ctl*}]
set_false_path -to $transmit_ports

# Repair setup at the slow corner and hold at the fast one, with scan_en free as in the partition
unset_case_analysis [get_ports scan_en]
repair_timing -setup
puts "cts: [keep_crosspoint_buses $block] crosspoint bus nets kept from hold repair"
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -to $transmit_ports

# Report slack at both corners and the worst paths
detailed_placement
estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
    puts [format "cts: %s setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock -digits 1 > build/xbar/reports/cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock -digits 1 > build/xbar/reports/cts_hold.txt
report_checks -path_delay min_max -group_path_count 200 -slack_max 0 -format end -digits 1 > build/xbar/reports/cts_ends.txt

# Size the tester clock's delay lines in shift, on the same estimates as the core line
# In shift each partition takes test_clk at its test_clk pin plus its own test insertion, and the
# top's macros and flops take it through the core multiplexer, its ring registers through the ring
# multiplexer. The shift port budgets count from the mean of the top's flops, and the transmit outputs
# are launched by the partitions' lane flops. With the 5% derates on both clock paths below the test
# trunk's centre, about 30 ps apart at SS, these outputs missed hold by up to 15 ps at SS while the
# top's flops took test_clk 14 to 27 ps after the partitions' registers. The line ahead of the core
# multiplexer's test input therefore grows until the top's flops lead the partitions' registers by
# 25 ps on the mean of the two corners, which also keeps the macros ahead of the write buses. The ring
# line then brings the ring registers to the core flops. Sized on the global routes in an earlier
# build, the core line read the trunk wires 120 ps slower than extraction did at the fast corner, and
# left the top's registers 52 ps after the partitions at FF and 180 ps after them at SS.
set shift_lead 25.0
set ring_sinks {}
foreach pin [all_registers -clock [get_clocks ring_clk] -edge_triggered -clock_pins] {
    if {![string match u_port* [get_full_name $pin]]} {
        lappend ring_sinks [get_full_name $pin]
    }
}
set_mode shift
read_sdc constraints/xbar.shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set test_insertion [dict create]
foreach corner {slow fast} {
    set file [open $port_views/xbar_port_$corner.test_insertion]
    dict set test_insertion $corner [string trim [read $file]]
    close $file
}
set core_sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_port* $name] && $name ni $ring_sinks && $name ni $macro_names} {
        lappend core_sinks $pin
    }
}
set ring_sinks [lmap name $ring_sinks { get_pins $name }]
set test_pins [lmap port {0 1 2 3 4 5 6 7} { get_pins u_port$port/test_clk }]
puts "cts: [llength $core_sinks] core and [llength $ring_sinks] ring flops of the top on test_clk in shift"
proc test_gap {corner} {
    global test_pins test_insertion core_sinks shift_lead
    expr {[mean [lmap pin $test_pins { arrival $pin $corner }]] + [dict get $test_insertion $corner] - $shift_lead \
        - [mean [lmap pin $core_sinks { arrival $pin $corner }]]}
}
proc ring_gap {corner} {
    global core_sinks ring_sinks
    expr {[mean [lmap pin $core_sinks { arrival $pin $corner }]] - [mean [lmap pin $ring_sinks { arrival $pin $corner }]]}
}

# Put one more delay buffer ahead of a multiplexer's test_clk pin, and return the buffer's input
proc lengthen {head} {
    global block dbu delay_buffer trunk_insts
    set net [$head getNet]
    set cell [$head getInst]
    $net setDoNotTouch 0
    $cell setDoNotTouch 0
    lassign [$cell getLocation] x y
    set buffer [$block findInst [get_name [insert_buffer -buffer_cell $delay_buffer -load_pins [sta::db_to_sta_pin $head] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name test_delay -net_name test_delay]]]
    $net setDoNotTouch 1
    $cell setDoNotTouch 1
    lappend trunk_insts $buffer
    estimate_parasitics -placement
    return [$buffer findITerm A]
}
foreach {mux_name gap_proc what} {u_core_clock_mux.u_select_gate test_gap "flops, less their lead," \
    u_ring_clock_mux.u_select_gate ring_gap "ring registers"} {
    set head [[$block findInst $mux_name] findITerm A2]
    set added 0
    while {[set gap [expr {([$gap_proc slow] + [$gap_proc fast]) / 2.0}]] > 5.0} {
        if {[incr added] > 24} {
            error "cts: the top's $what still take test_clk [format %.1f $gap] ps early"
        }
        set head [lengthen $head]
    }
    puts [format "cts: test_clk into %s on %d delay buffers; the top's %s %.1f ps early at SS, %.1f ps at FF" \
        $mux_name $added $what [$gap_proc slow] [$gap_proc fast]]
}
foreach inst $trunk_insts {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
    [[$inst findITerm Y] getNet] setSigType CLOCK
}
foreach port {core_clk ring_clk test_clk} {
    [port_net $port] setSigType CLOCK
}
detailed_placement

write_db build/xbar/cts.odb
