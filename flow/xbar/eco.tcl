# Top setup ECO on the routed database

# One corner a session. ECO_STEP decide times the routed top at the slow corner on sign-off's extraction
# of the routed DEF and lists Vt swaps on the paths that miss setup, apply makes them on the routed
# database, and check times the result at ECO_CORNER on the flow's own extraction.
# A twin of another Vt has the same footprint and pins, so a swap needs no new routing. The paths that
# the detailed routes left short are write and read buses, whose repeaters the repair on the global
# routes sized against estimates: in one run extraction read a write bus bit 3.8 ps short in sign-off
# and 15.8 ps in the flow, where the global routes had left it 10 ps over.
set step $::env(ECO_STEP)
set corner [expr {$step eq "check" ? $::env(ECO_CORNER) : "slow"}]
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

read_db [expr {$step eq "decide" ? "build/xbar/route.odb" : "build/xbar/eco.odb"}]
set block [ord::get_db_block]
set ::clock_tree_built 1
if {$step eq "decide"} {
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
