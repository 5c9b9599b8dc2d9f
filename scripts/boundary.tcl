# Partition pin slews and loads at the top

# Read the session's settings
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "boundary: $name is not set"
    }
    return $default
}

set level [setting BOUNDARY_LEVEL xbar]
set mode [setting BOUNDARY_MODE]
set corner [setting BOUNDARY_CORNER]
set out [setting BOUNDARY_OUT]
if {$mode ni {func shift}} {
    error "boundary: unknown mode $mode"
}
if {$corner ni {slow typical fast}} {
    error "boundary: unknown corner $corner"
}
if {$level ni {xbar port}} {
    error "boundary: unknown level $level"
}
set code [dict get {slow SS typical TT fast FF} $corner]
set netlist [setting BOUNDARY_NETLIST build/signoff/$level/layout/final.v]
set spef [setting BOUNDARY_SPEF build/signoff/$level/parasitics/$code.spef]
set view [setting BOUNDARY_VIEW build/port/views/xbar_port_$corner.lib]
set sdc [setting BOUNDARY_SDC constraints/$level.$mode.sdc]
set lib_dir [setting BOUNDARY_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set macro [setting BOUNDARY_MACRO $lib_dir/fakeregfile_128x64.lib]
foreach input [list $netlist $spef $view $sdc $macro] {
    if {![file isfile $input] || [file size $input] == 0} {
        error "boundary: $input is missing or empty"
    }
}

# Note the inputs' times before reading them, so that a rebuild during the session is seen
set inputs [dict create]
foreach {key path} [list netlist $netlist spef $spef view $view sdc $sdc] {
    dict set inputs $key [list $path [file mtime $path]]
}
file mkdir $out
set started [clock seconds]
puts "boundary: $mode mode, $corner corner, top $netlist, view $view"

# Load one corner's cells, the crosspoint macro and the partition's view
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
read_liberty -corner $corner $macro

# Time the partition alone on its own constraints, whose drivers and loads set what it assumes at its pins
if {$level eq "port"} {
    read_verilog $netlist
    link_design xbar_port
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set table $out/assumed.tsv
    set file [open $table.part w]
    puts $file "# level\tport"
    puts $file "# mode\t$mode"
    puts $file "# corner\t$corner"
    dict for {key input} $inputs {
        puts $file "# $key\t[lindex $input 0]"
        puts $file "# ${key}_time\t[lindex $input 1]"
    }
    puts $file "port\tdirection\tslew_max\tslew_min"
    set count 0
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ne "input"} {
            continue
        }
        puts $file [join [list [get_full_name $port] $direction [get_property $port slew_max] [get_property $port slew_min]] \t]
        incr count
    }
    close $file
    file rename -force $table.part $table
    puts "boundary: $count input ports of the partition in $table, [expr {[clock seconds] - $started}] s"
    exit
}
read_liberty -corner $corner $view

# Link the top over the partition's view
read_verilog $netlist
link_design fragaria_xbar
set partitions {}
for {set port 0} {$port < 8} {incr port} {
    set inst [get_cells -quiet u_port$port]
    if {[llength $inst] != 1 || [get_property $inst ref_name] ne "xbar_port"} {
        error "boundary: u_port$port is not a copy of the xbar_port view"
    }
    lappend partitions $inst
}

# Read the parasitics and the top's constraints
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write each partition pin's slews, its net's capacitance and its own capacitance
# The net report gives one figure where minimum and maximum agree, and counts the top's port loads.
# A pin without a net gets empty capacitances, which the comparison refuses.
set table $out/pins.tsv
set file [open $table.part w]
puts $file "# mode\t$mode"
puts $file "# corner\t$corner"
dict for {key input} $inputs {
    puts $file "# $key\t[lindex $input 0]"
    puts $file "# ${key}_time\t[lindex $input 1]"
}
puts $file "pin\tdirection\tslew_max\tslew_min\tcap_min\tcap_max\tpin_cap_min\tpin_cap_max"
set count 0
foreach inst $partitions {
    foreach pin [get_pins -of_objects $inst] {
        set name [get_full_name $pin]
        set caps {"" "" "" ""}
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            set net_name [get_full_name $net]
            with_output_to_variable report [list report_net -digits 3 $net_name]
            if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?\n} $report -> cap_min cap_max]} {
                error "boundary: no total capacitance in the net report of $net_name"
            }
            set pin_cap_min ""
            foreach line [split $report \n] {
                if {[regexp {^ *(\S+) +\S+ +\(\S+\) +([0-9.]+)(?:-([0-9.]+))?$} $line -> who low high] && $who eq $name} {
                    set pin_cap_min $low
                    set pin_cap_max [expr {$high eq "" ? $low : $high}]
                }
            }
            if {$pin_cap_min eq ""} {
                error "boundary: the net report of $net_name gives no capacitance of $name"
            }
            set caps [list $cap_min [expr {$cap_max eq "" ? $cap_min : $cap_max}] $pin_cap_min $pin_cap_max]
        }
        puts $file [join [list $name [get_property $pin direction] \
            [get_property $pin slew_max] [get_property $pin slew_min] {*}$caps] \t]
        incr count
    }
}
close $file
file rename -force $table.part $table
puts "boundary: $count pins of [llength $partitions] partitions in $table, [expr {[clock seconds] - $started}] s"
