# Floorplan and scan check

# Settings come from the environment: CHECK_LEVEL (port or xbar), CHECK_DEF, CHECK_LEFS with the
# partition's abstract for the top, and CHECK_ONLY to run some of the rules alone.
set level $::env(CHECK_LEVEL)
set def $::env(CHECK_DEF)
set extra_lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]
set all_rules {utilization keepout pins orientation scan layers channels}
set rules [expr {[info exists ::env(CHECK_ONLY)] ? $::env(CHECK_ONLY) : $all_rules}]
if {$level ni {port xbar}} {
    puts "check_floorplan: unknown level $level"
    exit 1
}

# Targets
# The partition's outline is sized for 58% of its synthesized cell area, scan flops included. Placement
# then adds taps, port buffers and repair buffers, several points on ASAP7, so a placed partition may
# stand up to 10 points over the target. More than 3 points under it means that the outline was sized
# from another netlist.
set utilization_target 58.0
set utilization_low 55.0
set utilization_high 68.0
set keepout 1.0
set channel_limit 12.0
set pin_offset_limit 1.0
set top_layer [dict get {port M5 xbar M7} $level]
set top_supply_layer [dict get {port M5 xbar M9} $level]
set chain_count [dict get {port 4 xbar 36} $level]

# Read the technology, the cells, the macros and the layout
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
foreach lef $extra_lefs {
    read_lef $lef
}
puts "check_floorplan: $level, $def"
read_def $def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set failures 0

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc report {rule passed text} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "check_floorplan: %-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $rule $text]
}

proc examples {faults} {
    expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ""}
}

# Sort the instances into hard blocks and standard cells, leaving out taps and fill
set blocks {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend blocks $inst
    } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend cells $inst
    }
}

# Utilization: cells and taps over the rows, at the partition level
proc check_utilization {} {
    global level block cells utilization_target utilization_low utilization_high
    if {$level ne "port"} {
        report utilization 1 "the top has no utilization target"
        return
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller] && ![$master isBlock]} {
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    if {$row_area == 0 || ![llength $cells]} {
        report utilization 0 "no rows or no cells to measure"
        return
    }
    set utilization [expr {100.0 * $cell_area / $row_area}]
    report utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
        [format "%.1f%% of the rows, target %.0f%%, allowed %.0f to %.0f%%" $utilization $utilization_target \
            $utilization_low $utilization_high]
}

# Keep-out: no cell closer to a hard block than the keep-out
proc check_keepout {} {
    global blocks cells keepout dbu
    if {![llength $blocks]} {
        report keepout 1 "no hard blocks at this level"
        return
    }
    set margin [expr {round($keepout * $dbu) - 1}]
    set areas {}
    foreach hard $blocks {
        set area [$hard getBBox]
        lappend areas [list [$hard getName] [expr {[$area xMin] - $margin}] [expr {[$area yMin] - $margin}] \
            [expr {[$area xMax] + $margin}] [expr {[$area yMax] + $margin}]]
    }
    set close {}
    foreach inst $cells {
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        foreach area $areas {
            lassign $area name u0 v0 u1 v1
            if {$x1 > $u0 && $x0 < $u1 && $y1 > $v0 && $y0 < $v1} {
                lappend close "[$inst getName] at $name"
                break
            }
        }
    }
    report keepout [expr {![llength $close]}] [format "%d cells within %.1f um of %d hard blocks%s" \
        [llength $close] $keepout [llength $blocks] [examples $close]]
}

# Pins: the edge nearest each port
proc pin_edge {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set box [$bterm getBBox]
    set distances [list \
        west [expr {[$box xMin] - $die_x0}] east [expr {$die_x1 - [$box xMax]}] \
        south [expr {[$box yMin] - $die_y0}] north [expr {$die_y1 - [$box yMax]}]]
    return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

# The edges that a port may take: lane pins outward, clocks, ring and status west, the rest inward
proc allowed_edges {name} {
    global level
    if {$level eq "port"} {
        switch -regexp -- $name {
            {^(rx_|tx_|core_clk_tx)} { return north }
            {^(ring_|fm_|core_clk$|test_clk$)} { return west }
            {^(core_rst_n|test_mode|scan_|port_id)} { return {west south} }
            default { return south }
        }
    }
    if {[regexp {^(rx|tx)_(data|ctl|clk)\[(\d+)\]$} $name -> direction kind index]} {
        set lane [expr {$kind eq "data" ? $index / 16 : $index}]
        return [expr {$lane < 16 ? "north" : "south"}]
    }
    return west
}

proc check_pins {} {
    global block level pin_offset_limit
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend wrong "[$bterm getName] has no place"
            continue
        }
        set edge [pin_edge $bterm]
        set allowed [allowed_edges [$bterm getName]]
        if {$edge ni $allowed} {
            lappend wrong "[$bterm getName] on the $edge edge, not [join $allowed { or }]"
        }
    }
    if {!$count} {
        report pins 0 "no ports found"
        return
    }
    report pins [expr {![llength $wrong]}] [format "%d ports, %d on the wrong edge%s" $count [llength $wrong] \
        [examples $wrong]]

    # At the top, each lane pin lies right outside the partition pin that it feeds
    if {$level ne "xbar" || [$block findInst u_port0] eq "NULL"} {
        return
    }
    set far {}
    set lanes 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^(rx|tx)_(data|ctl|clk)\[(\d+)\]$} [$bterm getName] -> direction kind index]} {
            continue
        }
        set bits [expr {$kind eq "data" ? 16 : 1}]
        set port [expr {$index / $bits / 4}]
        set inner [expr {$index - 4 * $bits * $port}]
        set iterm [[$block findInst u_port$port] findITerm "${direction}_$kind\[$inner\]"]
        incr lanes
        if {$iterm eq "NULL"} {
            lappend far "[$bterm getName] has no partition pin"
            continue
        }
        set top_box [$bterm getBBox]
        set inner_box [$iterm getBBox]
        set offset [um [expr {abs(([$top_box xMin] + [$top_box xMax]) - ([$inner_box xMin] + [$inner_box xMax])) / 2}]]
        if {$offset > $pin_offset_limit} {
            lappend far [format "%s %.2f um from u_port%d" [$bterm getName] $offset $port]
        }
    }
    report lane_pins [expr {![llength $far]}] [format "%d lane pins, %d more than %.1f um off their partition pin%s" \
        $lanes [llength $far] $pin_offset_limit [examples $far]]
}

# Orientation: partitions with their lane pins outward, and each crosspoint macro's read data pins toward
# the partition that reads it
proc check_orientation {} {
    global block level die_y0 die_y1
    if {$level ne "xbar"} {
        report orientation 1 "no hard blocks at this level"
        return
    }
    set wrong {}
    set partitions 0
    set macros 0
    set middle [expr {($die_y0 + $die_y1) / 2.0}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master eq "xbar_port" && [regexp {u_port(\d+)} $name -> port]} {
            incr partitions
            set expected [expr {$port < 4 ? "R0" : "MX"}]
            if {[$inst getOrient] ne $expected} {
                lappend wrong "$name is [$inst getOrient], not $expected"
            }
        } elseif {$master eq "fakeregfile_128x64" && [regexp {u_xpoint_(\d+)_(\d+)} $name -> row column]} {
            incr macros
            set box [$inst getBBox]
            set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set sum 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                if {[string match rdata_out* [[$iterm getMTerm] getName]]} {
                    set pin [$iterm getBBox]
                    set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
                    incr count
                }
            }
            set reads_north [expr {$column < 4}]
            set faces_north [expr {$count && $sum / $count > $centre}]
            set stands_north [expr {$centre > $middle}]
            if {$faces_north != $reads_north || $stands_north != $reads_north} {
                lappend wrong "$name ([$inst getOrient]) does not face u_port$column"
            }
        }
    }
    report orientation [expr {![llength $wrong] && $partitions == 8 && $macros == 64}] \
        [format "%d partitions, %d crosspoint macros, %d turned wrongly%s" $partitions $macros [llength $wrong] \
            [examples $wrong]]
}

# Scan: where a chain goes next from a net, through buffers, inverters and lockup latches
proc next_stops {net} {
    set stops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|HB)} [$master getName]] || ([string match DLL* [$master getName]] && $pin eq "D")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend stops {*}[next_stops [$output getNet]]
                }
            }
        } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
            lappend stops [list flop $inst]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
            lappend stops [list block "[$inst getName]/$pin"]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend stops [list port [$bterm getName]]
        }
    }
    return $stops
}

# Scan: every flop that has a scan twin is a scan flop, and each chain runs from its scan_in to its scan_out
proc check_scan {} {
    global block level chain_count
    # Flops with an asynchronous reset, the reset synchronizers' own, have no scan twin in ASAP7
    set plain {}
    set scan_flops 0
    set asynchronous 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^DFF[HL]Q} $master]} {
            lappend plain [$inst getName]
        } elseif {[string match SDF* $master]} {
            incr scan_flops
        } elseif {[string match DFFASR* $master]} {
            incr asynchronous
        }
    }
    report scan_flops [expr {![llength $plain] && $scan_flops}] \
        [format "%d scan flops, %d flops without scan%s, %d with an asynchronous reset" \
            $scan_flops [llength $plain] [examples $plain] $asynchronous]

    set chained 0
    set broken {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            lappend broken "scan_in\[$chain\] drives nothing"
            continue
        }
        set stops [next_stops [$scan_in getNet]]
        set length 0
        set last ""
        set seen [dict create]
        while {[llength [set flops [lsearch -all -inline -index 0 $stops flop]]] == 1} {
            set flop [lindex $flops 0 1]
            if {[dict exists $seen [$flop getName]]} {
                break
            }
            dict set seen [$flop getName] 1
            incr length
            set last [$flop getName]
            set output [[$flop findITerm QN] getNet]
            set stops [expr {$output eq "NULL" ? {} : [next_stops $output]}]
        }

        # A flop's output also feeds its logic, so only scan ports, partition chains and flops count as stops
        set stops [lmap stop $stops {
            if {[lindex $stop 0] ne "flop" && ![string match scan_* [file tail [lindex $stop 1]]]} continue
            set stop
        }]

        # At the top, chain 4p+k passes into u_port<p> as its chain k
        if {$level eq "xbar" && $chain < 32} {
            set expected [format "u_port%d/scan_in\[%d\]" [expr {$chain / 4}] [expr {$chain % 4}]]
            if {$stops ne [list [list block $expected]]} {
                lappend broken "scan_in\[$chain\] reaches {$stops}, not $expected"
            }
            set inst [$block findInst u_port[expr {$chain / 4}]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm "scan_out\[[expr {$chain % 4}]\]"]}]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ||
                [next_stops [$iterm getNet]] ne [list [list port "scan_out\[$chain\]"]]} {
                lappend broken "u_port[expr {$chain / 4}] chain [expr {$chain % 4}] does not reach scan_out\[$chain\]"
            }
            continue
        }
        if {$stops ne [list [list port "scan_out\[$chain\]"]]} {
            lappend broken "chain $chain stops after $length flops at {$stops}"
        } elseif {!$length} {
            lappend broken "chain $chain holds no flop"
        } elseif {[string match *meta* $last]} {
            lappend broken "chain $chain ends on the synchronizer stage $last"
        } else {
            incr chained $length
        }
    }
    report chains [expr {![llength $broken] && $chained == $scan_flops}] \
        [format "%d chains, %d of %d scan flops on them%s" $chain_count $chained $scan_flops [examples $broken]]
}

# Layers: the flow's routing layers, and every pin and wire, within the level's layers
proc routing_level {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    expr {$layer eq "NULL" ? 99 : [$layer getRoutingLevel]}
}

proc check_layers {} {
    global level block def top_layer top_supply_layer
    set limit [routing_level $top_layer]
    set supply_limit [routing_level $top_supply_layer]
    set wrong {}

    # Read the flow's own setting
    set settings 0
    foreach script [glob -nocomplain flow/$level/*.tcl] {
        set file [open $script]
        set text [read $file]
        close $file
        foreach {line options} [regexp -all -inline -line {^\s*set_routing_layers\s+(.*)$} $text] {
            foreach {match option range} [regexp -all -inline {\-(signal|clock)\s+(\S+)} $options] {
                incr settings
                set highest [lindex [split $range -] end]
                if {[routing_level $highest] > $limit} {
                    lappend wrong "[file tail $script] routes $option nets up to $highest"
                }
            }
        }
    }
    if {!$settings} {
        lappend wrong "no set_routing_layers in flow/$level"
    }

    # Check the pins and the supply wiring in the layout
    foreach bterm [$block getBTerms] {
        set highest [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $limit}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
                    lappend wrong "pin [$bterm getName] on [$layer getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        set highest [expr {[$net getSigType] in {POWER GROUND} ? $supply_limit : $limit}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
                    lappend wrong "[$net getName] wired on [$layer getName]"
                    break
                }
            }
        }
    }

    # Read the layers of any signal wiring from the DEF itself
    set file [open $def]
    set in_nets 0
    set routed [dict create]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*NETS\s+\d+} $line]} {
            set in_nets 1
        } elseif {[regexp {^\s*END NETS} $line]} {
            break
        } elseif {$in_nets} {
            foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
                dict set routed $layer 1
            }
        }
    }
    close $file
    foreach name [dict keys $routed] {
        if {[routing_level $name] > $limit} {
            lappend wrong "signal wiring on $name"
        }
    }
    report layers [expr {![llength $wrong]}] [format "signals up to %s, supplies up to %s, %d faults%s" \
        $top_layer $top_supply_layer [llength $wrong] [examples $wrong]]
}

# Channels: every free gap between two hard blocks, or between a block and the die edge
proc check_channels {} {
    global blocks level channel_limit die_x0 die_y0 die_x1 die_y1
    if {$level ne "xbar"} {
        report channels 1 "no hard blocks at this level"
        return
    }
    set boxes {}
    foreach inst $blocks {
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set widest 0.0
    set where ""
    foreach first $boxes {
        lassign $first name x0 y0 x1 y1

        # Look east and north for the nearest block that faces this one, or else the die edge
        foreach direction {east north} {
            set limit [expr {$direction eq "east" ? $die_x1 : $die_y1}]
            set neighbour "the die edge"
            foreach second $boxes {
                lassign $second other u0 v0 u1 v1
                if {$other eq $name} {
                    continue
                }
                if {($direction eq "east" && $v1 > $y0 && $v0 < $y1 && $u0 >= $x1 && $u0 < $limit) ||
                    ($direction eq "north" && $u1 > $x0 && $u0 < $x1 && $v0 >= $y1 && $v0 < $limit)} {
                    set limit [expr {$direction eq "east" ? $u0 : $v0}]
                    set neighbour $other
                }
            }
            set gap [um [expr {$limit - ($direction eq "east" ? $x1 : $y1)}]]
            if {$gap > $widest} {
                set widest $gap
                set where "$direction of $name, to $neighbour"
            }
        }

        # Look west and south to the die edge where no block stands between
        foreach {direction gap} [list west [um [expr {$x0 - $die_x0}]] south [um [expr {$y0 - $die_y0}]]] {
            set open 1
            foreach second $boxes {
                lassign $second other u0 v0 u1 v1
                if {$other ne $name && (($direction eq "west" && $v1 > $y0 && $v0 < $y1 && $u1 <= $x0) ||
                    ($direction eq "south" && $u1 > $x0 && $u0 < $x1 && $v1 <= $y0))} {
                    set open 0
                    break
                }
            }
            if {$open && $gap > $widest} {
                set widest $gap
                set where "$direction of $name, to the die edge"
            }
        }
    }
    report channels [expr {[llength $boxes] && $widest <= $channel_limit}] \
        [format "widest channel %.2f um (%s), limit %.1f um" $widest $where $channel_limit]
}

foreach rule $rules {
    if {$rule ni $all_rules} {
        report $rule 0 "no such rule"
    } elseif {[catch {check_$rule} message]} {
        report $rule 0 "could not run: $message"
    }
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
