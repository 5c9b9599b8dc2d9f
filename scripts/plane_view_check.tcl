# Plane views against flat timing

set check_name plane_view_check
source scripts/view_check_procs.tcl

set kind [setting PLANE_VIEW_CHECK_KIND]
set mode [setting PLANE_VIEW_CHECK_MODE]
set corner [setting PLANE_VIEW_CHECK_CORNER]
set out [setting PLANE_VIEW_CHECK_OUT]
set slew [setting PLANE_VIEW_CHECK_SLEW]
set loads [setting PLANE_VIEW_CHECK_LOADS]

if {$kind ni {view flat parts handoff}} {
    error "plane_view_check: unknown session kind $kind"
}
if {$mode ni {func shift}} {
    error "plane_view_check: unknown mode $mode"
}
if {$corner ni {slow typical fast}} {
    error "plane_view_check: unknown corner $corner"
}
foreach value [list $slew {*}$loads] {
    if {![string is double -strict $value] || $value < 0} {
        error "plane_view_check: '$value' is not a slew or load"
    }
}
set code [dict get {slow SS typical TT fast FF} $corner]

# Fill in the corner and its code in an input path
proc input_path {name} {
    string map [list \{corner\} $::corner \{code\} $::code] [setting $name]
}

set netlist [input_path PLANE_VIEW_CHECK_NETLIST]
set inputs [list $netlist constraints/xbar.$mode.sdc]
if {$kind eq "view"} {
    set view_liberty [input_path PLANE_VIEW_CHECK_LIBERTY]
    lappend inputs $view_liberty
} elseif {$kind in {parts handoff}} {
    set spef [input_path [expr {$kind eq "parts" ? "PLANE_VIEW_CHECK_SPEF" : "PLANE_VIEW_CHECK_HANDOFF_SPEF"}]]
    set port_liberty [input_path PLANE_VIEW_CHECK_PORT_LIBERTY]
    lappend inputs $spef $port_liberty
} else {
    set spef [input_path PLANE_VIEW_CHECK_SPEF]
    set port_netlist [input_path PLANE_VIEW_CHECK_PORT_NETLIST]
    set port_spef [input_path PLANE_VIEW_CHECK_PORT_SPEF]
    set ground [setting PLANE_VIEW_CHECK_GROUND_COUPLING 1]
    lappend inputs $spef $port_netlist $port_spef
}
foreach input $inputs {
    if {![file isfile $input] || [file size $input] == 0} {
        error "plane_view_check: $input is missing or empty"
    }
}
file mkdir $out
set started [clock seconds]
puts "plane_view_check: $kind session, $mode mode, $corner corner, input slew $slew ps, loads $loads fF"

read_corner_cells $corner $code

# Link the plane's view inside a shell with the plane's own ports, the top's netlist over the partition's
# views as the view script does, or both netlists
# The top over the partition's views is timed with sign-off's parasitics (parts) and with the hand-off's
# own extraction (handoff), which the view script times when it writes the view.
# The shell takes its ports from the netlist's module header, so that every session sees the same port
# names. A view of another corner would still link, so its library name must match this session's.
if {$kind eq "view"} {
    read_liberty -corner $corner $view_liberty
    if {[llength [get_lib_cells -quiet fragaria_xbar_$corner/fragaria_xbar]] != 1} {
        error "plane_view_check: $view_liberty holds no cell fragaria_xbar in a library fragaria_xbar_$corner"
    }
    set file [open $netlist]
    set text [read $file 200000]
    close $file
    if {![regexp {module fragaria_xbar \(([^;]*)\);(.*?)\n\s*wire } $text -> header declarations]} {
        error "plane_view_check: cannot read the ports of fragaria_xbar in $netlist"
    }
    set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $header]
    set shell [open $out/shell.v w]
    puts $shell "module fragaria_xbar_shell ([join $names {, }]);"
    foreach line [split $declarations \n] {
        if {[regexp {^\s*(input|output)\s} $line]} {
            puts $shell $line
        }
    }
    set connections {}
    foreach name $names {
        lappend connections ".$name\($name\)"
    }
    puts $shell "  fragaria_xbar u_plane ([join $connections {, }]);"
    puts $shell "endmodule"
    close $shell
    read_verilog $out/shell.v
    link_design fragaria_xbar_shell
    if {[get_property [get_cells u_plane] is_hierarchical]} {
        error "plane_view_check: u_plane did not link to the view"
    }
} else {
    if {$kind in {parts handoff}} {
        read_liberty -corner $corner $port_liberty
        if {[llength [get_lib_cells -quiet xbar_port_$corner/xbar_port]] != 1} {
            error "plane_view_check: $port_liberty holds no cell xbar_port in a library xbar_port_$corner"
        }
    } else {
        read_verilog $port_netlist
    }
    read_verilog $netlist
    link_design fragaria_xbar
    set partitions {}
    for {set port 0} {$port < 8} {incr port} {
        set inst [get_cells -quiet u_port$port]
        if {[llength $inst] != 1 || [get_property $inst is_hierarchical] != ($kind eq "flat")} {
            error "plane_view_check: u_port$port is not [expr {$kind eq "flat" ? "a netlist" : "a view"}] of xbar_port"
        }
        lappend partitions u_port$port
    }
}
puts "plane_view_check: linked [llength [get_cells -hierarchical *]] instances"

# Read the parasitics, the partition's once for each copy, with its coupling capacitors grounded
# Read with -path, the timer loses the partition's coupling capacitors on the nets that cross its
# boundary, so the copy grounds every one of them, as the partition view check does.
if {$kind eq "flat"} {
    read_spef $spef
    set partition_spef $port_spef
    if {$ground} {
        set partition_spef $out/port_grounded.spef
        ground_coupling $port_spef $partition_spef
        puts "plane_view_check: coupling capacitors of $port_spef grounded in $partition_spef"
    }
    foreach inst $partitions {
        read_spef -path $inst $partition_spef
    }
    if {$ground} {
        file delete $partition_spef
    }
    check_annotation
} elseif {$kind in {parts handoff}} {
    read_spef $spef
    check_annotation
}

# Copy the mode's clocks, uncertainties, case analysis and derates
# Port drivers, loads, budgets and path exceptions are left out, because every arc is timed from an
# ideal clock edge at the port with this session's own slew and load. Shift's false path from the
# receive lanes goes with them, so that their check arcs against test_clk are compared too. The forwarded
# transmit clocks are left out, so that tx_clk is timed as an output that core_clk reaches, as the view's
# arcs show it.
set file [open constraints/xbar.$mode.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept {}
set dropped 0
foreach line [split $text \n] {
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$command in {set_driving_cell set_load set_input_delay set_output_delay set_multicycle_path
            set_false_path set_max_delay set_min_delay source create_generated_clock}
        || [string match *at_mean_arrival* $line]
        || [regexp {^\s*set_clock_uncertainty .*tx_clk_} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
set sdc_copy $out/constraints.sdc
set file [open $sdc_copy w]
puts $file [join $kept \n]
close $file
puts "plane_view_check: $dropped lines of constraints/xbar.$mode.sdc left out"
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
set_input_transition $slew [all_inputs]

# Hold the scan flops' SE pins in shift instead of the scan_en port, as flat timing does
# The timer passes no rising edge through a clock gate whose SE pin is held at 1, so with the port held
# every register behind a gate would go untimed.
if {$kind ne "view" && $mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
        -filter "lib_pin_name == SE"]
    if {![llength $enables]} {
        error "plane_view_check: no scan flop's SE pin found"
    }
    set_case_analysis 1 $enables
    puts "plane_view_check: [llength $enables] scan flops held on their scan inputs, clock gates left free"
}

# Ports of each class, with the clock of each input's checks
proc lane_clock {port} {
    regexp {\[(\d+)\]$} $port -> bit
    if {[string match rx_data* $port]} {
        return rx_clk_[expr {$bit / 16}]
    }
    return rx_clk_$bit
}
set classes [dict create \
    lane {inputs {rx_data[*] rx_ctl[*]} outputs {tx_data[*] tx_ctl[*] tx_clk[*]} clock lane_clock launch core_clk} \
    ring {inputs {ring_in_data[*] ring_in_valid} outputs {ring_out_data[*] ring_out_valid} clock ring_clk \
        launch ring_clk} \
    fm {inputs {fm_enable[*]} outputs {fm_link_up[*] fm_error[*]} clock core_clk launch core_clk}]
if {$mode eq "shift"} {
    dict set classes scan {inputs {scan_in[*]} outputs {scan_out[*]}}
    dict for {class groups} $classes {
        dict set classes $class clock test_clk
        dict set classes $class launch test_clk
    }
}

# Give each input a zero budget from the ideal edge of its clock at the port
set checked {}
dict for {class groups} $classes {
    foreach pattern [dict get $groups inputs] {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            error "plane_view_check: no port $pattern"
        }
        foreach port $ports {
            set name [get_full_name $port]
            set clock [dict get $groups clock]
            if {[llength [info procs $clock]]} {
                set clock [$clock $name]
            }
            if {![llength [get_clocks -quiet $clock]]} {
                error "plane_view_check: no clock $clock for $name"
            }
            set_input_delay 0 -clock $clock $port
            lappend checked $class $name $clock
        }
    }
}
puts "plane_view_check: loaded in [expr {[clock seconds] - $started}] s"

# Time the whole plane before any query
with_output_to_variable text {report_checks -path_delay min_max -group_path_count 1 -format end}
puts "plane_view_check: timed in [expr {[clock seconds] - $started}] s"

set figures_file [open $out/figures.tsv w]
puts $figures_file "# kind\t$kind"
puts $figures_file "# mode\t$mode"
puts $figures_file "# corner\t$corner"
puts $figures_file "# slew\t$slew"
puts $figures_file "# netlist\t$netlist"
if {$kind eq "view"} {
    puts $figures_file "# liberty\t$view_liberty"
} elseif {$kind in {parts handoff}} {
    puts $figures_file "# spef\t$spef"
    puts $figures_file "# port_liberty\t$port_liberty"
} else {
    puts $figures_file "# spef\t$spef"
    puts $figures_file "# port_netlist\t$port_netlist"
    puts $figures_file "# port_spef\t$port_spef"
    puts $figures_file "# coupling\t[expr {$ground ? "grounded" : "as read"}]"
}
set columns {class pin measure clock load value check crpr arrival latency startpoint endpoint}
puts $figures_file [join $columns \t]

# Write one figure line
proc figure {class pin measure clock value args} {
    global figures_file columns
    set line [dict create]
    foreach name $columns {
        dict set line $name "-"
    }
    dict set line class $class
    dict set line pin $pin
    dict set line measure $measure
    dict set line clock $clock
    dict set line value $value
    foreach {name text} $args {
        if {$name ni $columns} {
            error "plane_view_check: no column $name"
        }
        dict set line $name $text
    }
    puts $figures_file [join [dict values $line] \t]
}

# Read the worst check from one input edge into its clock
# The text report is read, since the JSON one rounds every time to four digits. The capture latency is
# the clock's arrival at the register less its edge, and the check is the library's setup or hold time,
# which through the view is the view's own check arc.
proc check_path {port edge side clock} {
    with_output_to_variable text [list report_checks -${edge}_from $port -to [get_clocks $clock] \
        -path_delay $side -format full_clock_expanded -digits 3]
    if {[string match "*No paths found*" $text]} {
        return ""
    }
    set figures [dict create crpr 0]
    set capture 0
    set last ""
    foreach line [split $text \n] {
        if {[regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set figures endpoint $name
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time] && !$capture} {
            dict set figures arrival $time
            set capture 1
        } elseif {$capture && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
            dict set figures edge $time
        } elseif {$capture && [regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+clock uncertainty} $line]} {
            dict set figures latency [expr {$last - [dict get $figures edge]}]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
            dict set figures crpr [expr {abs($value)}]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold) time} $line -> value]} {
            dict set figures check $value
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
            dict set figures slack $value
        }
        if {$capture && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s} $line -> time]} {
            set last $time
        }
    }
    foreach name {endpoint arrival edge latency check slack} {
        if {![dict exists $figures $name]} {
            error "plane_view_check: cannot read the $side path from $edge edges at $port to $clock, no $name"
        }
    }
    return $figures
}

# Record the setup and hold slack of each input, for each edge
# The slack is the timer's worst at the port over every path that starts there. A report of each path
# takes half a second flat, so only the first port of each group has its path read, in the view session
# every port, and there the path's slack must equal the port's own.
set class_started [clock seconds]
set count 0
set detailed {}
dict for {class groups} $classes {
    foreach pattern [dict get $groups inputs] {
        lappend detailed [get_full_name [lindex [get_ports $pattern] 0]]
    }
}
foreach {class name clock} $checked {
    set pin [sta::find_pin $name]
    foreach {side measure} {max setup min hold} {
        foreach edge {rise fall} {
            set slack [get_property $pin slack_${side}_$edge]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                set slack none
            }
            set details {}
            if {$kind eq "view" || $name in $detailed} {
                set figures [check_path [get_ports $name] $edge $side $clock]
                if {($figures eq "") != ($slack eq "none")} {
                    error "plane_view_check: the $side path from $edge edges at $name to $clock and the port's slack disagree"
                }
                if {$figures ne ""} {
                    if {abs([dict get $figures slack] - $slack) > 0.01} {
                        if {$kind eq "view"} {
                            error "plane_view_check: the $side path from $edge edges at $name to $clock has slack\
                                [dict get $figures slack], the port $slack"
                        }
                        puts "plane_view_check: the $side path from $edge edges at $name to $clock has slack\
                            [dict get $figures slack], the port $slack, from another clock"
                    }
                    set details [list check [dict get $figures check] crpr [format %.3f [dict get $figures crpr]] \
                        arrival [dict get $figures arrival] latency [format %.3f [dict get $figures latency]] \
                        endpoint [dict get $figures endpoint]]
                }
            }
            if {$slack ne "none"} {
                set slack [format %.3f $slack]
            }
            figure $class $name ${measure}_$edge $clock $slack startpoint $name {*}$details
        }
    }
    incr count
    if {$count % 100 == 0} {
        puts "plane_view_check: $count inputs checked in [expr {[clock seconds] - $class_started}] s"
    }
}
puts "plane_view_check: $count inputs checked in [expr {[clock seconds] - $class_started}] s"

# Record each output's early and late arrival, for each clock edge and output edge, at each load
# An arrival is counted from the ideal clock edge at the clock port, through the clock's tree, so an
# arrival from a falling clock edge includes the edge's own time.
set outputs {}
set output_ports {}
dict for {class groups} $classes {
    foreach pattern [dict get $groups outputs] {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            error "plane_view_check: no port $pattern"
        }
        foreach port $ports {
            lappend outputs $class [get_full_name $port] [dict get $groups launch]
            lappend output_ports $port
        }
    }
}
foreach load $loads {
    set_load $load $output_ports
    set load_started [clock seconds]
    foreach {class name launch} $outputs {
        with_output_to_variable text [list report_arrival -digits 3 [sta::find_pin $name]]
        set found 0
        foreach line [split [string trim $text] \n] {
            if {![regexp {^\((\S*) ?([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge \
                    early_rise late_rise early_fall late_fall]} {
                error "plane_view_check: cannot read the arrival line '$line' of $name"
            }
            set clock $clock/[expr {$edge eq "^" ? "rise" : "fall"}]
            foreach measure {late_rise late_fall early_rise early_fall} {
                set value [set $measure]
                if {$value eq "---"} {
                    continue
                }
                if {![string is double -strict $value]} {
                    error "plane_view_check: cannot read the arrival '$value' of $name"
                }
                figure $class $name $measure $clock $value load $load endpoint $name
                incr found
            }
        }
        if {!$found} {
            foreach measure {late_rise late_fall early_rise early_fall} {
                figure $class $name $measure $launch none load $load endpoint $name
            }
        }
    }
    puts "plane_view_check: [llength $output_ports] outputs at $load fF in [expr {[clock seconds] - $load_started}] s"
}
close $figures_file
puts "plane_view_check: figures in $out/figures.tsv, [expr {[clock seconds] - $started}] s in all"
