# Partition views against flat timing

source scripts/view_check_procs.tcl

set kind [setting VIEW_CHECK_KIND]
set mode [setting VIEW_CHECK_MODE]
set corner [setting VIEW_CHECK_CORNER]
set out [setting VIEW_CHECK_OUT]

if {$kind ni {view flat}} {
    error "view_check: unknown session kind $kind"
}
if {$mode ni {func shift}} {
    error "view_check: unknown mode $mode"
}
if {$corner ni {slow typical fast}} {
    error "view_check: unknown corner $corner"
}
set code [dict get {slow SS typical TT fast FF} $corner]

# Fill in the corner, its code and the mode in an input path
proc input_path {name} {
    string map [list \{corner\} $::corner \{code\} $::code \{mode\} $::mode] [setting $name]
}

set netlist [input_path VIEW_CHECK_NETLIST]
set spef [input_path VIEW_CHECK_SPEF]
set reference_sdc [input_path VIEW_CHECK_REFERENCE_SDC]
set inputs [list $netlist $spef $reference_sdc constraints/xbar.$mode.sdc]
if {$kind eq "view"} {
    set view_liberty [input_path VIEW_CHECK_LIBERTY]
    lappend inputs $view_liberty
} else {
    set port_netlist [input_path VIEW_CHECK_PORT_NETLIST]
    set port_spef [input_path VIEW_CHECK_PORT_SPEF]
    set ground [setting VIEW_CHECK_GROUND_COUPLING 1]
    lappend inputs $port_netlist $port_spef
}
foreach input $inputs {
    if {![file isfile $input] || [file size $input] == 0} {
        error "view_check: $input is missing or empty"
    }
}
file mkdir $out
set started [clock seconds]
puts "view_check: $kind session, $mode mode, $corner corner"

# Load one corner's cells and the crosspoint macro
read_corner_cells $corner $code

# Link the top over the partition's view or over its netlist
# A view of another corner would still link, so its library name, which the view script takes from the
# corner, must match this session's.
if {$kind eq "view"} {
    read_liberty -corner $corner $view_liberty
    set view_cell [get_lib_cells -quiet xbar_port_$corner/xbar_port]
    if {[llength $view_cell] != 1} {
        error "view_check: $view_liberty holds no cell xbar_port in a library xbar_port_$corner"
    }
    read_verilog $netlist
    link_design fragaria_xbar
} else {
    read_verilog $port_netlist
    read_verilog $netlist
    link_design fragaria_xbar
}
set partitions {}
for {set port 0} {$port < 8} {incr port} {
    set inst [get_cells -quiet u_port$port]
    if {[llength $inst] != 1 || ![string match xbar_port* [get_property $inst ref_name]]} {
        error "view_check: u_port$port is not a copy of xbar_port"
    }
    set hierarchical [get_property $inst is_hierarchical]
    if {$hierarchical != ($kind eq "flat")} {
        error "view_check: u_port$port is [expr {$hierarchical ? "a netlist" : "a view"}] in a $kind session"
    }
    lappend partitions u_port$port
}
puts "view_check: linked [llength [get_cells -hierarchical *]] instances, [llength $partitions] partitions"

# Read the parasitics, the partition's once for each copy
# Read with -path, the open timer drops the partition's coupling capacitors that sit on a boundary net's
# port node (10.9 of the 284.7 fF on a copy's boundary nets in release 1.1), while it grounds the others.
# The flat session therefore reads a copy with every coupling capacitor grounded, unless
# VIEW_CHECK_GROUND_COUPLING is 0.
read_spef $spef
if {$kind eq "flat"} {
    set partition_spef $port_spef
    if {$ground} {
        set partition_spef $out/port_grounded.spef
        ground_coupling $port_spef $partition_spef
        puts "view_check: coupling capacitors of $port_spef grounded in $partition_spef"
    }
    foreach inst $partitions {
        read_spef -path $inst $partition_spef
    }
    if {$ground} {
        file delete $partition_spef
    }
}

# Count the drivers of loaded nets that lack parasitics
check_annotation

# Take the registers that the port budgets count from out of sign-off's own timing run
# Both sessions then give the top's ports the same budgets as sign-off, whatever mean clock arrival
# the constraints' helper would find in each.
set file [open $reference_sdc]
set text [read $file]
close $file
set signoff_references [dict create]
foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]*)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    if {[dict exists $signoff_references $clock] && [dict get $signoff_references $clock] ne $pin} {
        error "view_check: sign-off counts $clock budgets from two registers, [dict get $signoff_references $clock] and $pin"
    }
    dict set signoff_references $clock $pin
}
dict for {clock pin} $signoff_references {
    puts "view_check: $clock budgets count from $pin, as in sign-off"
}

# Copy the mode's constraints with the helper's pick replaced by sign-off's
set file [open constraints/xbar.$mode.sdc]
set text [read $file]
close $file
set override {proc at_mean_arrival {clock} {
    if {![dict exists $::signoff_references $clock]} {
        error "view_check: sign-off's constraints name no reference register for $clock"
    }
    set pin [get_pins -quiet [dict get $::signoff_references $clock]]
    if {[llength $pin] != 1} {
        error "view_check: sign-off's reference register [dict get $::signoff_references $clock] is not in this netlist"
    }
    list -clock $clock -reference_pin $pin
}}
if {![regsub -line {^source \S*sdc\.tcl$} $text "&\n$override" text]} {
    error "view_check: constraints/xbar.$mode.sdc sources no constraints helper"
}
set sdc_copy $out/constraints.sdc
set file [open $sdc_copy w]
puts $file $text
close $file

# Read the mode's constraints against the built trees
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# Hold the scan flops' SE pins in shift instead of the scan_en port, as flat timing does
# The timer passes no rising edge through a clock gate whose SE pin is held at 1, so with the port held
# every register behind a gate would go untimed, the last flop of chain 2 of each partition among them.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    set enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
        -filter "lib_pin_name == SE"]
    if {![llength $enables]} {
        error "view_check: no scan flop's SE pin found"
    }
    set_case_analysis 1 $enables
    puts "view_check: [llength $enables] scan flops held on their scan inputs, clock gates left free"
}

# Bound each receive lane's crossing into core_clk as flat timing does
# Flat, the lane FIFOs' Gray pointers reach their synchronizers on core_clk, which the top's constraints
# leave to the partition's own.
if {$kind eq "flat" && $mode eq "func"} {
    for {set lane 0} {$lane < 32} {incr lane} {
        set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
        set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
    }
}
puts "view_check: loaded in [expr {[clock seconds] - $started}] s"

# Time the whole plane before any query
# Queries made before a full update ran far slower: a flat session in shift had not measured its 64 scan
# pins after 27 minutes, where the update takes under four.
with_output_to_variable text {report_checks -path_delay min_max -group_path_count 1 -format end}
puts "view_check: timed in [expr {[clock seconds] - $started}] s"

# Boundary pins of each class, by mode
# The lane class is timed at the top's ports, where the transmit windows are checked.
set classes [dict get {
    func {
        core {
            outputs {xw_data* xw_addr* xw_en* xr_addr* xr_en* cm_out_* dq_out_* lk_req_* lk_rel_*}
            inputs {xr_data* cm_in_* dq_in_* lk_grant lk_deny lk_busy*}
            clocks {core_clk}
        }
        lane {
            outputs {tx_data* tx_ctl*}
            clocks {core_clk_tx*}
        }
        ring {
            outputs {ring_out_* fm_link_up fm_error}
            inputs {ring_in_* fm_enable}
            clocks {ring_clk core_clk}
        }
    }
    shift {
        scan {
            outputs {scan_out*}
            inputs {scan_in*}
            clocks {test_clk core_clk}
        }
    }
} $mode]

# Convert a figure of the timer to ps text
proc ps {value} {
    format %.3f $value
}

# Find the leaf pins of the partition that the net behind one of its pins reaches
# In a view session the view's pin is itself that leaf.
proc inside_pins {pin} {
    global kind
    if {$kind eq "view"} {
        return [list [get_full_name $pin]]
    }
    set net [get_nets -quiet [get_full_name $pin]]
    if {[llength $net] != 1} {
        error "view_check: no net [get_full_name $pin] inside the partition"
    }
    set leaves {}
    foreach leaf [get_pins -quiet -of_objects $net] {
        if {![get_property $leaf is_hierarchical]} {
            lappend leaves [get_full_name $leaf]
        }
    }
    return $leaves
}

# Find the top's leaf pins on the net outside one partition pin, as drivers or loads
proc top_pins {pin direction} {
    set found {}
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        if {[regexp {^u_port[0-7]/} [get_full_name $other]]} {
            continue
        }
        if {[get_property $other direction] eq $direction} {
            lappend found $other
        }
    }
    return $found
}

# Read one path of report_checks into its figures
# The text report is read, since the JSON one rounds every time to four digits. Each point is kept as
# {pin time}, the data points up to the data arrival and the clock points of the required side after it.
proc path_figures {args} {
    with_output_to_variable text [list report_checks {*}$args -fields {input_pin} -format full_clock_expanded -digits 3]
    set figures [dict create slack "" crpr 0 check "" data {} clock {} start "" end ""]
    set side data
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            dict set figures start $name
        } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set figures end $name
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v]) (\S+) \(} $line -> delay time edge name]} {
            dict lappend figures $side [list $name $time [expr {$edge eq "^" ? "rise" : "fall"}]]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time] && $side eq "data"} {
            dict set figures arrival $time
            set side clock
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
            dict set figures crpr [expr {abs($value)}]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(library setup time|library hold time|output external delay)} $line -> value]} {
            dict set figures check $value
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
            dict set figures slack $value
        }
    }
    if {[dict get $figures slack] eq ""} {
        if {[string match "*No paths found*" $text]} {
            return ""
        }
        error "view_check: cannot read the path of report_checks $args"
    }
    if {![dict exists $figures arrival] || ![llength [dict get $figures data]]} {
        error "view_check: the path of report_checks $args has no data arrival"
    }
    return $figures
}

# Split a path's points at the first of the given leaf pins, as {pin before it, time there, its edge, time at it}
proc crossing {points leaves} {
    set before {"" "" ""}
    foreach point $points {
        lassign $point name time
        if {$name in $leaves} {
            return [list {*}$before $time]
        }
        set before $point
    }
    return ""
}

set figures_file [open $out/figures.tsv w]
puts $figures_file "# kind\t$kind"
puts $figures_file "# mode\t$mode"
puts $figures_file "# corner\t$corner"
puts $figures_file "# netlist\t$netlist"
puts $figures_file "# spef\t$spef"
if {$kind eq "view"} {
    puts $figures_file "# liberty\t$view_liberty"
} else {
    puts $figures_file "# port_netlist\t$port_netlist"
    puts $figures_file "# port_spef\t$port_spef"
    puts $figures_file "# coupling\t[expr {$ground ? "grounded" : "as read"}]"
}
set columns {class pin measure value crpr data_from data_edge data_top clock_from clock_edge clock_top data_inside
    clock_inside check slew load startpoint endpoint}
puts $figures_file [join $columns \t]

# Write one figure line
proc figure {class pin measure value args} {
    global figures_file columns
    set line [dict create class $class pin $pin measure $measure value $value]
    foreach name [lrange $columns 4 end] {
        dict set line $name "-"
    }
    foreach {name text} $args {
        if {$name ni $columns} {
            error "view_check: no column $name"
        }
        dict set line $name $text
    }
    puts $figures_file [join [dict values $line] \t]
}

# Record a check at a partition input or a lane port, with the parts of its path
# Flat, the data and clock paths cross into the partition at the leaf pins of the pin's own net, and
# the delays after that crossing are the partition's share, which the view's check arc holds without
# the top's derates.
proc check_figures {class name measure side target load data_leaves clock_leaves} {
    set figures [path_figures {*}$target -path_delay $side]
    if {$figures eq ""} {
        return ""
    }
    set data [dict get $figures data]
    set clock [dict get $figures clock]
    lassign [lindex $data end] data_from data_top data_edge
    lassign [lindex $clock end] clock_from clock_top clock_edge
    set data_inside -
    set clock_inside -
    if {[llength $data_leaves]} {
        set split [crossing $data $data_leaves]
        if {$split eq ""} {
            error "view_check: the $side path of $name misses the pin's own net"
        }
        lassign $split data_from data_top data_edge at
        set data_inside [ps [expr {[dict get $figures arrival] - $at}]]
    }
    if {[llength $clock_leaves]} {
        set split [crossing $clock $clock_leaves]
        if {$split eq ""} {
            error "view_check: the capture clock of the $side path of $name misses the partition's clock pins"
        }
        lassign $split clock_from clock_top clock_edge at
        set clock_inside [ps [expr {[lindex $clock end 1] - $at}]]
    }
    figure $class $name $measure [dict get $figures slack] crpr [dict get $figures crpr] data_from $data_from \
        data_edge $data_edge data_top $data_top clock_from $clock_from clock_edge $clock_edge clock_top $clock_top \
        data_inside $data_inside clock_inside $clock_inside \
        check [dict get $figures check] load $load startpoint [dict get $figures start] endpoint [dict get $figures end]
    return $figures
}

# Read the capacitance of the net outside one partition pin, in fF, which flat runs on into the partition
proc boundary_load {pin} {
    set net [get_full_name [get_nets -of_objects $pin]]
    with_output_to_variable text [list report_net -digits 3 $net]
    if {![regexp {Total capacitance: (?:[-0-9.]+-)?([-0-9.]+)} $text -> total]} {
        error "view_check: cannot read the capacitance of net $net"
    }
    return $total
}

# Read a pin's worst arrival on one side over both transitions
proc pin_arrival {pin side} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$values]
}

set counts [dict create]
dict for {class groups} $classes {
    set class_started [clock seconds]
    set count 0
    foreach inst $partitions {
        # Take the arrival of the clock at the top's driver of each clock pin
        # The view's pin capacitance and the partition's own clock net load that driver differently.
        set clock_leaves {}
        foreach pattern [dict get $groups clocks] {
            foreach pin [get_pins -quiet $inst/$pattern] {
                set name [get_full_name $pin]
                set drivers [top_pins $pin output]
                if {[llength $drivers] != 1} {
                    error "view_check: $name has [llength $drivers] drivers at the top"
                }
                set driver [lindex $drivers 0]
                foreach side {max min} {
                    set value [get_property $driver arrival_${side}_rise]
                    if {[string is double -strict $value] && abs($value) < 1e6} {
                        figure $class $name clock_driver_$side [ps $value] endpoint [get_full_name $driver] \
                            slew [ps [get_property $driver slew_$side]]
                    }
                }
                lappend clock_leaves {*}[inside_pins $pin]
            }
        }

        # Record the arrival at the top's loads of each output, over all of them
        foreach pattern [dict get $groups outputs] {
            foreach pin [get_pins -quiet $inst/$pattern] {
                set name [get_full_name $pin]
                if {$class eq "lane"} {
                    set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
                    if {[llength $ports] != 1} {
                        error "view_check: $name reaches [llength $ports] top ports"
                    }
                    foreach {measure side} {setup_slack max hold_slack min} {
                        set figures [check_figures $class $name $measure $side [list -to $ports] [boundary_load $pin] {} {}]
                        if {$figures eq ""} {
                            error "view_check: no window check at [get_full_name $ports]"
                        }
                        figure $class $name arrival_$side [dict get $figures arrival] endpoint [get_full_name $ports]
                        # Take the forwarded clock's arrival at its port from the lane's control bit
                        if {[regexp {tx_ctl\[([0-3])\]$} $name -> lane]} {
                            lassign [lindex [dict get $figures clock] end] port time
                            if {![string match {tx_clk\[*\]} $port]} {
                                error "view_check: the window check at [get_full_name $ports] ends its clock at $port"
                            }
                            figure $class $inst/tx_clk\[$lane\] clock_arrival_[expr {$side eq "max" ? "min" : "max"}] \
                                $time endpoint $port
                        }
                    }
                    incr count
                    continue
                }
                set loads [top_pins $pin input]
                if {![llength $loads]} {
                    figure $class $name arrival_max none
                    figure $class $name arrival_min none
                    continue
                }
                foreach side {max min} {
                    set worst ""
                    foreach load $loads {
                        set value [pin_arrival $load $side]
                        if {$value ne "" && ($worst eq "" || ($side eq "max" ? $value > [lindex $worst 0] : $value < [lindex $worst 0]))} {
                            set worst [list $value $load]
                        }
                    }
                    if {$worst eq ""} {
                        error "view_check: no arrival at the loads of $name"
                    }
                    lassign $worst value load
                    figure $class $name arrival_$side [ps $value] slew [ps [get_property $load slew_$side]] \
                        load [boundary_load $pin] endpoint [get_full_name $load]
                }
                incr count
            }
        }

        # Record the worst setup and hold check behind each input
        if {[dict exists $groups inputs]} {
            foreach pattern [dict get $groups inputs] {
                foreach pin [get_pins -quiet $inst/$pattern] {
                    set name [get_full_name $pin]
                    set leaves [inside_pins $pin]
                    set target [list -to $pin]
                    set searched 1
                    # Bound a flat search by the pin's own start and end points
                    # A search with -through alone goes over the whole plane, about 0.6 s for each pin.
                    if {$kind eq "flat"} {
                        set starts [get_fanin -to $pin -startpoints_only -flat]
                        set ends [get_fanout -from $pin -endpoints_only -flat]
                        set target [list -from $starts -through $pin -to $ends]
                        set searched [expr {[llength $starts] && [llength $ends]}]
                    }
                    foreach {measure side} {setup_slack max hold_slack min} {
                        if {!$searched || [check_figures $class $name $measure $side $target [boundary_load $pin] $leaves \
                                $clock_leaves] eq ""} {
                            figure $class $name $measure none
                        }
                    }
                    incr count
                }
            }
        }
    }
    dict set counts $class $count
    puts "view_check: $class, $count pins in [expr {[clock seconds] - $class_started}] s"
}
close $figures_file
puts "view_check: figures in $out/figures.tsv, [expr {[clock seconds] - $started}] s in all"
