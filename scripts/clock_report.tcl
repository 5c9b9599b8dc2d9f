# Clock insertion, skew and lane figures

# Sourced by the flat timing session, which has the level, the corner and the partitions loaded
# The plane is held to 595 ps of insertion from the top pin and 100 ps of skew, and the partition alone to
# its shares of 250 ps and 40 ps.
set insertion_limit [setting CLOCK_INSERTION_LIMIT [dict get {port 250 xbar 595} $level]]
set skew_limit [setting CLOCK_SKEW_LIMIT [dict get {port 40 xbar 100} $level]]
set spread_limit [setting LANE_SPREAD_LIMIT 20]
set lane_count [dict get {port 4 xbar 32} $level]
set clock_failures 0

# Read the early or late arrival of one source edge of a clock at a pin, whichever way the pin switches
proc arrival {pin clock edge side} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock $edge) "
    foreach line [split $text \n] {
        if {[string first $head [string trim $line]] != 0} {
            continue
        }
        if {![regexp {\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
            error "clock_report: cannot read the arrival line '$line'"
        }
        set values [lmap value [expr {$side eq "early" ? [list $rise_early $fall_early] : [list $rise_late $fall_late]}] {
            expr {$value eq "---" ? [continue] : $value}
        }]
        if {![llength $values]} {
            return ""
        }
        return [tcl::mathfunc::[expr {$side eq "early" ? "min" : "max"}] {*}$values]
    }
    return ""
}

# Print a verdict line and count the failures
proc verdict {passed text} {
    global clock_failures corner
    if {!$passed} {
        incr clock_failures
    }
    puts [format "clock_report: %s %s (%s)" [expr {$passed ? "PASS" : "FAIL"}] $text $corner]
}

# Take the minimum, maximum and mean of a list
proc spread_of {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the clock pins of one receive lane's capture flops
proc capture_pins {lane} {
    global level
    set pattern "g_rx_lane\\\[[expr {$lane % 4}]\\\].u_rx_lane.capture_*/CLK"
    if {$level eq "xbar"} {
        set pattern "u_port[expr {$lane / 4}]/$pattern"
    }
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] != 17} {
        error "clock_report: receive lane $lane has [llength $pins] capture flops, not 17"
    }
    return $pins
}

# Measure the spread of the lane clock's late arrival over one lane's capture flops
proc capture_spread {lane} {
    set arrivals {}
    foreach pin [capture_pins $lane] {
        set late [arrival $pin rx_clk_$lane ^ late]
        if {$late eq ""} {
            error "clock_report: rx_clk_$lane does not reach [get_full_name $pin]"
        }
        lappend arrivals $late
    }
    lassign [spread_of $arrivals] first last
    list $first $last [expr {$last - $first}]
}

# Name the data ports of one lane
proc lane_ports {direction lane} {
    set names [list "${direction}_ctl\[$lane\]"]
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend names "${direction}_data\[$bit\]"
    }
    get_ports $names
}

if {"clocks" in $reports} {
    # Collect every flop and macro clock pin on the core clock, leaving out the clock gates
    set sinks {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_clock_gate]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }

    # Take both clock pins of each crosspoint macro, since only the read clock has an arc to an output
    set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64" *]
    set macro_names [lmap inst $macros { get_full_name $inst }]
    foreach pin [get_pins -quiet -of_objects $macros -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    if {![dict size $sinks]} {
        error "clock_report: core_clk reaches no flop or macro"
    }
    if {$level eq "xbar" && [llength $macros] != 64} {
        error "clock_report: found [llength $macros] crosspoint macros, not 64"
    }
    puts "clock_report: [dict size $sinks] core_clk sinks, with the clock pins of [llength $macros] crosspoint macros"

    # Measure the late arrival of the rising edge at each sink, and group the sinks by where they stand
    set groups {}
    set all {}
    set file [open $out/clock_sinks.tsv w]
    puts $file "sink\tgroup\tlate_ps"
    dict for {name pin} $sinks {
        set late [arrival $pin core_clk ^ late]
        if {$late eq ""} {
            error "clock_report: core_clk does not reach $name"
        }
        set group [dict get {port partition xbar top} $level]
        if {[regexp {^(u_port\d+)/} $name -> port]} {
            set group $port
        } elseif {[get_full_name [$pin instance]] in $macro_names} {
            set group macros
        }
        dict lappend groups $group $late
        lappend all $late
        puts $file "$name\t$group\t$late"
    }
    close $file
    foreach group [lsort [dict keys $groups]] {
        lassign [spread_of [dict get $groups $group]] first last mean
        puts [format "clock_report: %-9s %6d sinks, insertion %.1f to %.1f ps, mean %.1f ps" $group \
            [llength [dict get $groups $group]] $first $last $mean]
    }

    # Judge insertion and skew over the level
    lassign [spread_of $all] first last mean
    set skew [expr {$last - $first}]
    dict set summary insertion_min_ps [format %.1f $first]
    dict set summary insertion_max_ps [format %.1f $last]
    dict set summary insertion_mean_ps [format %.1f $mean]
    dict set summary skew_ps [format %.1f $skew]
    set limit_name [dict get {port "partition budget" xbar limit} $level]
    verdict [expr {$last <= $insertion_limit}] [format "core insertion %.1f to %.1f ps, mean %.1f ps, %s %s ps" \
        $first $last $mean $limit_name $insertion_limit]
    verdict [expr {$skew <= $skew_limit}] [format "core skew %.1f ps, limit %s ps" $skew $skew_limit]

    # Judge each receive lane's capture spread
    set widest 0.0
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        lassign [capture_spread $lane] first last spread
        set widest [expr {max($widest, $spread)}]
        verdict [expr {$spread <= $spread_limit}] [format "receive lane %d capture spread %.1f ps (%.1f to %.1f), limit %s ps" \
            $lane $spread $first $last $spread_limit]
    }
    dict set summary capture_spread_max_ps [format %.1f $widest]

    # Judge each transmit lane pin against its source latency bounds
    # The partition is closed with core_clk_tx[l] arriving after its core_clk pin by a source latency
    # between the early and late bounds of its own constraints, as sign-off read them at this corner, so
    # the top's tree must deliver every one of the 32 pins inside them: the early arrival after the early
    # bound, the late one before the late bound. Each pin is read at the input of the port buffer right
    # behind it. TX_LATENCY_NARROW narrows the bounds from both sides, for the failing case.
    if {$level eq "xbar"} {
        set port_sdc [setting FLAT_PORT_REFERENCE_SDC]
        if {![file isfile $port_sdc]} {
            error "clock_report: the partition's effective constraints $port_sdc are missing"
        }
        set file [open $port_sdc]
        set port_text [read $file]
        close $file
        set narrow [setting TX_LATENCY_NARROW 0]
        set bounds [dict create]
        foreach {match side value lane} [regexp -all -inline -- \
                {set_clock_latency -source -(early|late) ([0-9.]+) \[get_clocks \{core_clk_tx_(\d)\}\]} $port_text] {
            dict set bounds $lane $side [expr {1000.0 * $value + ($side eq "early" ? $narrow : -$narrow)}]
        }
        if {[dict size $bounds] != 4} {
            error "clock_report: $port_sdc gives source latency bounds for [dict size $bounds] transmit lane clocks, not 4"
        }
        set worst 1e9
        for {set port 0} {$port < 8} {incr port} {
            set core_pin [get_pins -quiet "u_port$port/core_clk_buffer*/A"]
            if {[llength $core_pin] != 1} {
                error "clock_report: u_port$port has [llength $core_pin] core_clk port buffers, not 1"
            }
            set core_early [arrival $core_pin core_clk ^ early]
            set core_late [arrival $core_pin core_clk ^ late]
            for {set lane 0} {$lane < 4} {incr lane} {
                set pin [get_pins -quiet "u_port$port/core_clk_tx_${lane}_buffer*/A"]
                if {[llength $pin] != 1} {
                    error "clock_report: u_port$port has [llength $pin] core_clk_tx\[$lane\] port buffers, not 1"
                }
                set early [expr {[arrival $pin core_clk ^ early] - $core_early}]
                set late [expr {[arrival $pin core_clk ^ late] - $core_late}]
                set low [dict get $bounds $lane early]
                set high [dict get $bounds $lane late]
                set margin [expr {min($early - $low, $high - $late)}]
                set worst [expr {min($worst, $margin)}]
                verdict [expr {$margin >= 0}] [format \
                    "u_port%d core_clk_tx\[%d\] %.1f ps (early) to %.1f ps (late) after core_clk, bounds %.1f to %.1f ps" \
                    $port $lane $early $late $low $high]
            }
        }
        dict set summary tx_latency_margin_ps [format %.1f $worst]
    }
    dict set summary clocks [expr {$clock_failures ? "FAIL" : "PASS"}]
    puts "clock_report: [dict get $summary clocks], $clock_failures items failed"
}

if {"lanes" in $reports} {
    # Read each forwarded clock's falling edge from the clock definitions
    with_output_to_variable properties {report_clock_properties}
    set fall_edges {}
    foreach line [split $properties \n] {
        if {[regexp {^\s*(tx_clk_\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $line -> name period rise fall]} {
            dict set fall_edges $name $fall
        }
    }
    if {[dict size $fall_edges] != $lane_count} {
        error "clock_report: found [dict size $fall_edges] forwarded clocks, not $lane_count"
    }

    set file [open $out/lanes.tsv w]
    puts $file "# level\t$level"
    puts $file "# corner\t$corner"
    foreach key {netlist spef port_netlist port_spef} {
        if {[dict exists $summary $key]} {
            puts $file "# $key\t[dict get $summary $key]"
        }
    }
    puts $file "lane\tdirection\tspread_ps\tskew_min_ps\tskew_max_ps\tsetup_slack_ps\thold_slack_ps"

    # Measure each receive lane against its window at the pins
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        set spread [lindex [capture_spread $lane] 2]
        set ports [lane_ports rx $lane]
        set slacks {}
        foreach side {max min} {
            set slack [lindex [worst_check -path_delay $side -from $ports -group_path_count 1] 0]
            if {$slack eq ""} {
                error "clock_report: receive lane $lane has no [dict get {max setup min hold} $side] check"
            }
            lappend slacks [format %.3f $slack]
        }
        puts $file [join [list $lane rx [format %.3f $spread] - - {*}$slacks] \t]
        puts [format "clock_report: receive lane %d spread %.1f ps, setup %.1f ps, hold %.1f ps" $lane $spread {*}$slacks]
    }

    # Measure each transmit lane's data pins against its forwarded clock's falling edge
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        set launch [expr {$level eq "xbar" ? "core_clk" : "core_clk_tx_$lane"}]
        set forwarded [get_ports "tx_clk\[$lane\]"]
        set fall [dict get $fall_edges tx_clk_$lane]
        set clock_early [arrival $forwarded tx_clk_$lane v early]
        set clock_late [arrival $forwarded tx_clk_$lane v late]
        if {$clock_early eq "" || $clock_late eq ""} {
            error "clock_report: tx_clk_$lane has no falling edge at its pin"
        }
        set clock_edge [expr {($clock_early + $clock_late) / 2 - $fall}]

        # Take each pin's skew midway between the early and late arrivals, with no derate on either side
        set skews {}
        foreach port [lane_ports tx $lane] {
            set data_early [arrival $port $launch ^ early]
            set data_late [arrival $port $launch ^ late]
            if {$data_early eq "" || $data_late eq ""} {
                error "clock_report: $launch launches nothing at [get_full_name $port]"
            }
            lappend skews [expr {($data_early + $data_late) / 2 - $clock_edge}]
        }
        lassign [spread_of $skews] skew_first skew_last
        if {abs($skew_first) > 250 || abs($skew_last) > 250} {
            error "clock_report: transmit lane $lane data lies far from its clock's falling edge"
        }
        set ports [lane_ports tx $lane]
        set slacks {}
        foreach side {max min} {
            set slack [lindex [worst_check -path_delay $side -to $ports -group_path_count 1] 0]
            if {$slack eq ""} {
                error "clock_report: transmit lane $lane has no [dict get {max setup min hold} $side] check"
            }
            lappend slacks [format %.3f $slack]
        }
        puts $file [join [list $lane tx - [format %.3f $skew_first] [format %.3f $skew_last] {*}$slacks] \t]
        puts [format "clock_report: transmit lane %d pin skew %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" $lane \
            $skew_first $skew_last {*}$slacks]
    }
    close $file
    puts "clock_report: lane figures in $out/lanes.tsv"
}
