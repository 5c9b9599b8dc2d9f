# Flat timing across the hierarchy

# Read the session's settings
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "flat_timing: $name is not set"
    }
    return $default
}

set level [setting FLAT_LEVEL]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
set netlist [setting FLAT_NETLIST]
set spef [setting FLAT_SPEF]
set reports [setting FLAT_REPORTS timing]
set strict [setting FLAT_STRICT 1]
set setup_margin [setting FLAT_SETUP_MARGIN 0]
set hold_margin [setting FLAT_HOLD_MARGIN 0]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 0]
set path_count [setting FLAT_PATH_COUNT 10]

if {$level ni {port xbar}} {
    error "flat_timing: unknown level $level"
}
if {$mode ni {func shift}} {
    error "flat_timing: unknown mode $mode"
}
if {$corner ni {slow typical fast}} {
    error "flat_timing: unknown corner $corner"
}
foreach report $reports {
    if {$report ni {timing clocks lanes quiet scan}} {
        error "flat_timing: unknown report $report"
    }
}
if {$mode ne "func" && ("clocks" in $reports || "lanes" in $reports)} {
    error "flat_timing: clock and lane reports are made in the functional mode only"
}
if {"scan" in $reports && ($level ne "xbar" || $mode ne "shift")} {
    error "flat_timing: the scan input report is made at the top in shift only"
}

# Take the partitions as timing views instead of netlists where FLAT_VIEW names one, for a comparison
# with the flat session on the same constraints and reference registers
set view [setting FLAT_VIEW none]
if {$view ne "none" && ($level ne "xbar" || $reports ne "scan")} {
    error "flat_timing: a session on the partitions' views makes the scan input report at the top only"
}
set inputs [list $netlist $spef constraints/$level.$mode.sdc]
if {$level eq "xbar" && $view ne "none"} {
    lappend inputs $view
} elseif {$level eq "xbar"} {
    set port_netlist [setting FLAT_PORT_NETLIST]
    set port_spef [setting FLAT_PORT_SPEF]
    lappend inputs $port_netlist $port_spef
}
foreach input $inputs {
    if {![file isfile $input] || [file size $input] == 0} {
        error "flat_timing: $input is missing or empty"
    }
}
file mkdir $out
set started [clock seconds]
puts "flat_timing: $level, $mode mode, $corner corner, reports: $reports"

# Copy a SPEF with the coupling of each boundary net grounded on the net's own node
# Read with -path, a boundary net's parasitics join the top's net. The open timer grounds a coupling
# capacitor only where its node lies on the net being read, and the port's own node lies on the top's
# net, so the coupling at every partition port was dropped (the router's timer keeps it). The boundary
# nets' coupling is grounded in the copy, and interior nets are copied as they are, since the timer
# grounds theirs in just this way. Returns each boundary net's ports, ground and coupling in fF, and
# the coupling at its ports.
proc ground_boundary_coupling {source target} {
    set in [open $source]
    set out [open $target w]
    set scale ""
    set names [dict create]
    set boundary [dict create]
    set net ""
    set ports {}
    set section ""
    while {[gets $in line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set fields [regexp -all -inline {\S+} $line]
            set word [lindex $fields 0]
            switch -- $word {
                *C_UNIT {
                    set units {PF 1e3 FF 1.0}
                    if {![dict exists $units [string toupper [lindex $fields 2]]]} {
                        error "flat_timing: unknown capacitance unit in '$line' of $source"
                    }
                    set scale [expr {[lindex $fields 1] * [dict get $units [string toupper [lindex $fields 2]]]}]
                }
                *NAME_MAP {
                    set section names
                }
                *PORTS - *POWER_NETS - *GROUND_NETS {
                    set section ""
                }
                *D_NET {
                    set net [lindex $fields 1]
                    set section ""
                    set ports {}
                    set pins [dict create]
                    set port_nodes [dict create]
                    set ground 0.0
                    set coupling 0.0
                    set at_port 0.0
                    set count 0
                }
                *CONN - *CAP {
                    set section [string tolower [string range $word 1 end]]
                }
                *RES - *INDUC {
                    set section ""
                }
                *END {
                    if {[llength $ports]} {
                        dict set boundary $net [dict create ports $ports ground $ground coupling $coupling \
                            at_port $at_port count $count]
                    }
                    set section ""
                }
                *P - *I {
                    if {$section eq "conn"} {
                        set name [lindex $fields 1]
                        dict set pins $name 1
                        if {$word eq "*P"} {
                            dict set port_nodes $name 1
                            lappend ports [expr {[dict exists $names $name] ? [dict get $names $name] : $name}]
                        }
                    }
                }
                default {
                    if {$section eq "names" && [regexp {^\*[0-9]+$} $word] && [llength $fields] == 2} {
                        dict set names $word [lindex $fields 1]
                    }
                }
            }
            puts $out $line
            continue
        }
        if {$section ne "cap" || ![llength $ports]} {
            puts $out $line
            continue
        }
        if {$scale eq ""} {
            error "flat_timing: $source gives no capacitance unit before its nets"
        }
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields]} {
            puts $out $line
        } elseif {[llength $fields] == 3} {
            set ground [expr {$ground + [lindex $fields 2] * $scale}]
            puts $out $line
        } elseif {[llength $fields] == 4} {
            lassign $fields id first second value
            set prefix [string length $net:]
            if {[string equal -length $prefix $net: $first] || [dict exists $pins $first]} {
                set node $first
            } elseif {[string equal -length $prefix $net: $second] || [dict exists $pins $second]} {
                set node $second
            } else {
                error "flat_timing: neither node of '$line' in $source lies on net $net"
            }
            puts $out "$id $node $value"
            set coupling [expr {$coupling + $value * $scale}]
            if {[dict exists $port_nodes $node]} {
                set at_port [expr {$at_port + $value * $scale}]
            }
            incr count
        } else {
            error "flat_timing: cannot read the capacitor '$line' of net $net in $source"
        }
    }
    close $in
    close $out
    return $boundary
}

# Ground the partition's boundary coupling once for all copies
if {$level eq "xbar" && $view eq "none"} {
    set partition_spef $out/port_grounded.spef
    set boundary_nets [ground_boundary_coupling $port_spef $partition_spef]
    set coupling_count 0
    set coupling_total 0.0
    set coupling_at_ports 0.0
    dict for {net figures} $boundary_nets {
        incr coupling_count [dict get $figures count]
        set coupling_total [expr {$coupling_total + [dict get $figures coupling]}]
        set coupling_at_ports [expr {$coupling_at_ports + [dict get $figures at_port]}]
    }
    if {![dict size $boundary_nets]} {
        error "flat_timing: $port_spef names no port on any net"
    }
    if {!$coupling_count || $coupling_total <= 0} {
        error "flat_timing: FAIL coupling: none on the [dict size $boundary_nets] boundary nets of $port_spef, so none was grounded"
    }
    puts [format "flat_timing: %d coupling capacitors of %.1f fF grounded on %d boundary nets of %s, %.1f fF of them at the ports" \
        $coupling_count $coupling_total [dict size $boundary_nets] $port_spef $coupling_at_ports]
}

# Load one corner's cells and the crosspoint macro
# The layout's own library script also bars cells and sets wire estimates, which a timing session of
# routed netlists does not need, and which the timer refuses before a netlist is linked.
# The router's timer also needs the technology and the cells' LEF to link a netlist.
set router_timer [expr {[info commands ord::get_db] ne ""}]
if {$router_timer} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeregfile_128x64.lef
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set code [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
    foreach file [list \
        AO_${vt}_${code}_nldm_211120.lib.gz \
        INVBUF_${vt}_${code}_nldm_220122.lib.gz \
        OA_${vt}_${code}_nldm_211120.lib.gz \
        SEQ_${vt}_${code}_nldm_220123.lib \
        SIMPLE_${vt}_${code}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
    }
}
read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
if {$view ne "none"} {
    read_liberty -corner $corner $view
}

# Link the top over the partition's own netlist, so that every copy is timed cell by cell
if {$level eq "xbar" && $view ne "none"} {
    read_verilog $netlist
    link_design fragaria_xbar
    set partitions {}
    for {set port 0} {$port < 8} {incr port} {
        set inst [get_cells -quiet u_port$port]
        if {[llength $inst] != 1 || [get_property $inst ref_name] ne "xbar_port"} {
            error "flat_timing: u_port$port is not an instance of the view xbar_port"
        }
    }
    set view_partitions [lmap port {0 1 2 3 4 5 6 7} { string cat u_port $port }]
} elseif {$level eq "xbar"} {
    read_verilog $port_netlist
    read_verilog $netlist
    link_design {*}[expr {$router_timer ? "-hier" : ""}] fragaria_xbar
    set partitions {}
    for {set port 0} {$port < 8} {incr port} {
        set inst [get_cells -quiet u_port$port]
        # Linking gives each copy after the first a module name of its own, xbar_port_u_port<p>
        if {[llength $inst] != 1 || ![get_property $inst is_hierarchical] ||
            ![string match xbar_port* [get_property $inst ref_name]]} {
            error "flat_timing: u_port$port is not a linked copy of xbar_port"
        }
        lappend partitions u_port$port
    }
} else {
    read_verilog $netlist
    link_design xbar_port
    set partitions {}
}
puts "flat_timing: linked [llength [get_cells -hierarchical *]] instances, [llength $partitions] partitions"

# Read the parasitics, the partition's grounded copy once for each copy
read_spef $spef
foreach inst $partitions {
    read_spef -path $inst $partition_spef
}
if {[llength $partitions]} {
    file delete $partition_spef
}

# Count the drivers of loaded nets that lack parasitics, since outputs that drive nothing have none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat_timing: cannot read the parasitic annotation report"
}
set bare {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend bare $name
    }
}
puts "flat_timing: $unannotated drivers without parasitics, $partial partly without, [llength $bare] of them loaded"
if {[llength $bare] > $unannotated_limit} {
    error "flat_timing: [llength $bare] loaded drivers lack parasitics, such as [lrange $bare 0 4]"
}

# Take the registers that the port budgets count from out of sign-off's own timing run
# The constraints' helper picks the register nearest the mean clock arrival, and a session that loads
# the netlists otherwise than sign-off may count other registers into that mean: the router's timer
# left the lockup latches out and picked a register 17 ps away for the partition's shift budgets. This
# session takes sign-off's pick for each clock, from its effective constraints of the same mode and
# corner. It runs in the open timer, which counts a budget from the reference register's early
# arrival in hold checks, as sign-off does.
set reference_sdc [setting FLAT_REFERENCE_SDC]
if {![file isfile $reference_sdc]} {
    error "flat_timing: sign-off's effective constraints $reference_sdc are missing"
}
set file [open $reference_sdc]
set text [read $file]
close $file
set signoff_references [dict create]
foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]*)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    if {[dict exists $signoff_references $clock] && [dict get $signoff_references $clock] ne $pin} {
        error "flat_timing: sign-off counts $clock budgets from two registers, [dict get $signoff_references $clock] and $pin"
    }
    dict set signoff_references $clock $pin
}
dict for {clock pin} $signoff_references {
    puts "flat_timing: $clock budgets count from $pin, as in sign-off"
}

# Copy the mode's constraints with the helper's pick replaced by sign-off's
set file [open constraints/$level.$mode.sdc]
set text [read $file]
close $file
set override {proc at_mean_arrival {clock} {
    if {![dict exists $::signoff_references $clock]} {
        error "flat_timing: sign-off's constraints name no reference register for $clock"
    }
    set pin [get_pins -quiet [dict get $::signoff_references $clock]]
    if {[llength $pin] != 1} {
        error "flat_timing: sign-off's reference register [dict get $::signoff_references $clock] is not in this netlist"
    }
    list -clock $clock -reference_pin $pin
}}
if {![regsub -line {^source \S*sdc\.tcl$} $text "&\n$override" text]} {
    error "flat_timing: constraints/$level.$mode.sdc sources no constraints helper"
}
set sdc_copy $out/constraints.sdc
set file [open $sdc_copy w]
puts $file $text
close $file

# Read the mode's constraints against the built trees
# The constraints set the 5% derates and the port budgets from the mean clock arrival, which needs the
# parasitics in place first.
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# Hold the scan flops' SE pins in shift instead of the scan_en port
# The timer passes no rising edge through a clock gate whose SE pin is held at 1, so with the port held
# every register behind a clock gate was left untimed in shift, the first register of chain 1 of each
# partition among them. scan_en stays constant through the shift, so its own paths are left out.
if {$mode eq "shift" && [setting FLAT_SHIFT_GATES 1]} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    set enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
    if {![llength $enables]} {
        error "flat_timing: no scan flop's SE pin found"
    }
    set_case_analysis 1 $enables
    puts "flat_timing: [llength $enables] scan flops held on their scan inputs, clock gates left free"
}

# Bound each receive lane's crossing into core_clk as the partition's own constraints do
# The top's constraints see a partition through its timing view, which holds no path from a lane clock
# to core_clk, so they carry no exception for the lane FIFOs. Flat, the Gray write pointer reaches its
# two-flop synchronizer on core_clk, and without these lines it would be timed as a synchronous path.
if {$level eq "xbar" && $mode eq "func"} {
    for {set lane 0} {$lane < 32} {incr lane} {
        set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
        set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
    }
    puts "flat_timing: the partitions' lane crossings bounded to one core period, as in the partition's constraints"
}

# Keep the constraints as read, and name the registers that the port budgets count from
# The constraints' helper picks the register nearest the mean clock arrival in each session, so the pin
# may differ from the one that another timer picks for the same layout.
write_sdc -no_timestamp $out/effective.sdc
set file [open $out/effective.sdc]
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} [read $file]]]
close $file
foreach reference $references {
    regexp {\{(.*)\}} $reference -> pin
    puts "flat_timing: port budgets count from $pin"
}
puts "flat_timing: loaded in [expr {[clock seconds] - $started}] s"

# Convert a time of the JSON reports, in seconds, to ps
proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Find the worst of the checks that report_checks gives, as {slack start end count}
proc worst_check {args} {
    with_output_to_variable text [list report_checks {*}$args -format json -digits 3]
    set slacks [regexp -all -inline {"slack": ([-+0-9.eE]+)} $text]
    set points [regexp -all -inline {"startpoint": "((?:[^"\\]|\\.)*)",\s*"endpoint": "((?:[^"\\]|\\.)*)"} $text]
    set checks [regexp -all {"type": "} $text]
    if {[llength $slacks] / 2 != $checks || [llength $points] / 3 != $checks} {
        error "flat_timing: cannot read the JSON of report_checks $args"
    }
    if {!$checks} {
        return [list "" "" "" 0]
    }
    set worst ""
    foreach {match slack} $slacks {match start end} $points {
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $start $end]
        }
    }
    list [ps [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2] $checks
}

# Count the endpoints whose slack lies below a margin
proc endpoints_below {side margin args} {
    with_output_to_variable text [list report_checks -path_delay $side -slack_max $margin -group_path_count 1000000 \
        -endpoint_path_count 1 -format end -digits 3 {*}$args]
    set count 0
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$slack < $margin} {
                incr count
            }
        } elseif {[regexp {\((MET|VIOLATED)\)} $line]} {
            error "flat_timing: cannot read the endpoint line '$line'"
        }
    }
    return $count
}

# Sum the negative slacks on one side
proc total_negative {side} {
    with_output_to_variable text [list report_tns -$side -digits 3]
    if {![regexp "tns $side (\\S+)" $text -> total]} {
        error "flat_timing: cannot read report_tns -$side: $text"
    }
    return $total
}

set summary [dict create level $level mode $mode corner $corner netlist $netlist spef $spef]
if {$level eq "xbar" && $view eq "none"} {
    dict set summary port_netlist $port_netlist
    dict set summary port_spef $port_spef
}
dict set summary loaded_drivers_without_parasitics [llength $bare]
set violations 0

if {"timing" in $reports} {
    # Report the worst setup and hold of the whole plane
    foreach {side label margin} [list max setup $setup_margin min hold $hold_margin] {
        lassign [worst_check -path_delay $side -group_path_count 1] slack start end checks
        if {!$checks} {
            error "flat_timing: no $label check found"
        }
        set total [total_negative $side]
        set below [endpoints_below $side $margin]
        dict set summary ${label}_slack_ps [format %.1f $slack]
        dict set summary ${label}_tns_ps [format %.1f $total]
        dict set summary ${label}_endpoints_below_margin $below
        dict set summary ${label}_worst_path "$start -> $end"
        puts [format "flat_timing: %s worst %.1f ps (%s to %s), TNS %.1f ps, %d endpoints below %s ps" \
            $label $slack $start $end $total $below $margin]
        if {$slack < $margin} {
            incr violations
        }
        report_checks -path_delay $side -group_path_count $path_count -sort_by_slack -format full_clock -digits 1 \
            > $out/${label}_paths.txt
        report_checks -path_delay $side -slack_max $margin -group_path_count 1000 -sort_by_slack -format end \
            -digits 1 > $out/${label}_endpoints.txt
    }

    # Report the paths through the partitions' pins on their own
    if {[llength $partitions]} {
        set boundary [get_pins [lmap inst $partitions { string cat $inst /* }]]
        puts "flat_timing: [llength $boundary] partition pins"
        foreach {side label margin} [list max setup $setup_margin min hold $hold_margin] {
            lassign [worst_check -path_delay $side -through $boundary -group_path_count 1] slack start end checks
            if {!$checks} {
                error "flat_timing: no $label check crosses a partition's boundary"
            }
            dict set summary crossing_${label}_slack_ps [format %.1f $slack]
            dict set summary crossing_${label}_worst_path "$start -> $end"
            puts [format "flat_timing: crossing %s worst %.1f ps (%s to %s)" $label $slack $start $end]
            if {$slack < $margin} {
                incr violations
            }
            report_checks -path_delay $side -through $boundary -group_path_count $path_count -sort_by_slack \
                -format full_clock -digits 1 > $out/crossing_${label}_paths.txt
        }
    }
}

if {"clocks" in $reports || "lanes" in $reports} {
    source scripts/clock_report.tcl
}

# Check that the named input ports are sampled by no register in this mode
# The top's shift constraints set the receive lane inputs false, since in shift every register of the
# partition takes its scan input. The timer still times the data pin of a scan flop whose scan enable
# is held, because the cells' checks carry no condition on it, so every check that these ports reach
# must be the D pin of a scan flop whose SE pin the mode holds at 1. FLAT_FREE_SCAN_EN=1 frees scan_en,
# the failing case.
set quiet_failures 0
if {"quiet" in $reports} {
    if {[setting FLAT_FREE_SCAN_EN 0]} {
        unset_case_analysis [get_ports scan_en]
        if {[info exists enables]} {
            unset_case_analysis $enables
        }
        puts "flat_timing: scan_en freed"
    }
    set quiet_ports [get_ports [setting FLAT_QUIET_PORTS]]
    if {[llength $quiet_ports] == 0} {
        error "flat_timing: no port matches [setting FLAT_QUIET_PORTS]"
    }
    sta::find_logic_constants
    set endpoints [dict create]
    set quiet_text ""
    foreach side {min max} {
        with_output_to_variable text [list report_checks -from $quiet_ports -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1 -format end -digits 1]
        append quiet_text $text
        foreach line [split $text \n] {
            if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \((MET|VIOLATED)\)\s*$} $line -> name]} {
                dict set endpoints $name 1
            } elseif {[regexp {\((MET|VIOLATED)\)\s*$} $line]} {
                error "flat_timing: the report line '$line' was not understood"
            }
        }
    }
    set file [open $out/quiet_paths.txt w]
    puts $file $quiet_text
    close $file
    set sampled {}
    dict for {name unused} $endpoints {
        set held 0
        if {[regexp {^(.*)/D$} $name -> inst]} {
            set cell [get_cells -quiet $inst]
            set enable [get_pins -quiet $inst/SE]
            if {[llength $cell] == 1 && [string match SDFH* [get_property [get_property $cell liberty_cell] name]] \
                    && [llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "1"} {
                set held 1
            }
        }
        if {!$held} {
            lappend sampled $name
        }
    }
    dict set summary quiet_checks [dict size $endpoints]
    if {[llength $sampled] == 0} {
        puts "flat_timing: PASS quiet: [dict size $endpoints] checks reached from [llength $quiet_ports] ports in $mode at $corner, each at the D pin of a scan flop held on its scan input"
        dict set summary quiet PASS
    } else {
        puts "flat_timing: FAIL quiet: [llength $sampled] of [dict size $endpoints] checks reached from [llength $quiet_ports] ports in $mode at $corner are sampled, such as [lindex $sampled 0]; see $out/quiet_paths.txt"
        dict set summary quiet FAIL
        set quiet_failures 1
    }
}

# Follow a net through buffers to the data and scan pins of the registers it reaches
proc scan_ends {nets} {
    set ends {}
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [get_pins -quiet -of_objects $net] {
                if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} {
                    continue
                }
                set output [get_pins -quiet [get_full_name [get_cells -of_objects $load]]/Y]
                if {[get_property $load lib_pin_name] in {D SI}} {
                    lappend ends $load
                } elseif {[llength $output] == 1} {
                    lappend next [get_nets -of_objects $output]
                } else {
                    error "flat_timing: [get_full_name $load] is neither a register's data pin nor a buffer's input"
                }
            }
        }
        set nets $next
    }
    return $ends
}

# Report the worst shift checks from each partition's scan inputs
# A view session ends each path at the view's input pin, and a flat one at the register inside.
if {"scan" in $reports} {
    set scan_partitions [expr {$view ne "none" ? $view_partitions : $partitions}]
    set file [open $out/scan_inputs.tsv w]
    puts $file "pin\thold_ps\thold_endpoint\tsetup_ps\tsetup_endpoint"
    foreach inst $scan_partitions {
        foreach pin [get_pins $inst/scan_in*] {
            set name [get_full_name $pin]
            set row [list $name]
            # End flat paths at the registers that the pin's net reaches through buffers inside the
            # partition, since the timer did not end a report through a hierarchical pin, or from an input
            # whose budget counts from a register behind a clock multiplexer, in ten minutes
            if {![regexp {^u_port(\d)/scan_in\[(\d)\]$} $name -> port chain]} {
                error "flat_timing: $name is not a partition's scan input"
            }
            set through [list -to $pin]
            if {$view eq "none"} {
                set ends [scan_ends [get_nets -quiet "u_port$port/scan_in?$chain?"]]
                if {![llength $ends]} {
                    error "flat_timing: $name reaches no register inside u_port$port"
                }
                set through [list -to $ends]
            }
            foreach side {min max} {
                lassign [worst_check -path_delay $side {*}$through] slack start end checks
                if {!$checks || ![string match u_port$port* $end]} {
                    error "flat_timing: no shift check to $name, ending at [lmap end [lindex $through 1] { get_full_name $end }]"
                }
                lappend row [format %.1f $slack] $end
            }
            puts $file [join $row \t]
            puts [format "flat_timing: %s hold %s ps, setup %s ps" $name [lindex $row 1] [lindex $row 3]]
        }
    }
    close $file
    dict set summary view $view
}

# Check that every copy holds the coupling grounded on its boundary nets
# The timer's wire load on a top net that meets a partition's pin, less the top's own parasitics and
# the ground capacitance of the partition's side, is the coupling that reached the net. The loads are
# asked for only after the reports, because asking makes the timer reduce a net's parasitics.
set coupling_failures 0
if {[llength $partitions]} {
    set file [open $spef]
    set scale ""
    set top_names [dict create]
    set top_caps [dict create]
    while {[gets $file line] >= 0} {
        if {[string index $line 0] ne "*"} {
            continue
        }
        if {[regexp {^\*D_NET (\S+) (\S+)} $line -> name total]} {
            if {[dict exists $top_names $name]} {
                set name [dict get $top_names $name]
            }
            dict set top_caps [string map {\\ ""} $name] [expr {$total * $scale}]
        } elseif {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
            dict set top_names *$index $name
        } elseif {[regexp {^\*C_UNIT (\S+) (PF|FF)} [string toupper $line] -> number unit]} {
            set scale [expr {$number * ($unit eq "PF" ? 1e3 : 1.0)}]
        }
    }
    close $file
    if {![dict size $top_caps] || $scale eq ""} {
        error "flat_timing: cannot read the nets' capacitance in $spef"
    }

    # Find the top net at each boundary pin of each copy
    set attached [dict create]
    set top_nets [dict create]
    set unconnected 0
    foreach inst $partitions {
        dict for {net figures} $boundary_nets {
            foreach port [dict get $figures ports] {
                set pin [sta::find_pin $inst/$port]
                if {$pin eq "NULL"} {
                    error "flat_timing: $port of the partition's parasitics is no pin of $inst"
                }
                set top_net [$pin net]
                if {$top_net eq "NULL"} {
                    incr unconnected
                    continue
                }
                set top_net [$top_net highest_connected_net]
                set name [get_full_name $top_net]
                dict set top_nets $name $top_net
                dict lappend attached $name [list $inst $net]
            }
        }
    }

    # Share out each net's coupling among the copies that meet it
    set coupling_held [dict create]
    set coupling_grounded [dict create]
    set coupling_at_pins [dict create]
    set coupling_nets [dict create]
    foreach inst $partitions {
        dict set coupling_held $inst 0.0
        dict set coupling_grounded $inst 0.0
        dict set coupling_at_pins $inst 0.0
        dict set coupling_nets $inst 0
    }
    set missing 0
    set scene [sta::cmd_scene]
    dict for {name attachments} $attached {
        set key [string map {\\ ""} $name]
        if {![dict exists $top_caps $key]} {
            incr missing
            continue
        }
        set load [expr {[[dict get $top_nets $name] wire_capacitance $scene max] * 1e15}]
        set excess [expr {$load - [dict get $top_caps $key]}]
        set coupling 0.0
        foreach attachment $attachments {
            set figures [dict get $boundary_nets [lindex $attachment 1]]
            set excess [expr {$excess - [dict get $figures ground]}]
            set coupling [expr {$coupling + [dict get $figures coupling]}]
        }
        foreach attachment $attachments {
            lassign $attachment inst net
            set figures [dict get $boundary_nets $net]
            if {$coupling > 0} {
                dict set coupling_held $inst [expr {[dict get $coupling_held $inst] + $excess * [dict get $figures coupling] / $coupling}]
            }
            dict set coupling_grounded $inst [expr {[dict get $coupling_grounded $inst] + [dict get $figures coupling]}]
            dict set coupling_at_pins $inst [expr {[dict get $coupling_at_pins $inst] + [dict get $figures at_port]}]
            dict incr coupling_nets $inst
        }
    }
    puts "flat_timing: [dict size $attached] top nets meet the partitions' boundary nets, $missing of them without the top's parasitics, $unconnected pins unconnected"

    # Fail a copy that falls short by over a tenth of the coupling at its pins, which a plain read drops
    foreach inst $partitions {
        set held [dict get $coupling_held $inst]
        set grounded [dict get $coupling_grounded $inst]
        set at_pins [dict get $coupling_at_pins $inst]
        set verdict PASS
        if {![dict get $coupling_nets $inst] || $grounded - $held > max(0.01, 0.1 * $at_pins)} {
            set verdict FAIL
            incr coupling_failures
        }
        puts [format "flat_timing: %s coupling: %s holds %.2f fF on %d boundary nets, of %.2f fF grounded, %.2f fF of them at its pins" \
            $verdict $inst $held [dict get $coupling_nets $inst] $grounded $at_pins]
        dict set summary ${inst}_boundary_coupling_fF [format "%.2f of %.2f, %.2f at its pins" $held $grounded $at_pins]
    }
}

# Write the summary, whatever the verdict
if {"timing" in $reports} {
    dict set summary setup_margin_ps $setup_margin
    dict set summary hold_margin_ps $hold_margin
    dict set summary timing [expr {$violations ? "FAIL" : "PASS"}]
}
set file [open $out/summary.txt w]
dict for {key value} $summary {
    puts $file "$key\t$value"
}
close $file
puts "flat_timing: summary in $out/summary.txt, [expr {[clock seconds] - $started}] s in all"

if {"timing" in $reports} {
    puts "flat_timing: [dict get $summary timing] $level $mode $corner, $violations of the worst slacks below margin"
    if {$violations && $strict} {
        exit 1
    }
}
if {[info exists clock_failures] && $clock_failures} {
    exit 1
}
if {$quiet_failures || $coupling_failures} {
    exit 1
}
