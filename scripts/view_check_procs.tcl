# Shared steps of the view checks

# Name the check in messages
if {![info exists ::check_name]} {
    set ::check_name view_check
}

# Read one of the session's settings
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$::check_name: $name is not set"
    }
    return $default
}

# Load one corner's cells and the crosspoint macro
proc read_corner_cells {corner code} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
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
}

# Copy a SPEF with each coupling capacitor grounded on its node of the net being described
proc ground_coupling {source target} {
    set in [open $source]
    set out [open $target w]
    set net ""
    set section ""
    set pins {}
    while {[gets $in line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set word [lindex [split $line] 0]
            switch -- $word {
                *D_NET {
                    set net [lindex [split $line] 1]
                    set section ""
                    set pins [dict create]
                }
                *CONN - *CAP {
                    set section [string tolower [string range $word 1 end]]
                }
                *RES - *INDUC - *END {
                    set section ""
                }
                *P - *I {
                    if {$section eq "conn"} {
                        dict set pins [lindex [split $line] 1] 1
                    }
                }
            }
            puts $out $line
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {$section eq "cap" && [llength $fields] == 4} {
            lassign $fields id first second value
            set prefix [string length $net:]
            if {[string equal -length $prefix $net: $first] || [dict exists $pins $first]} {
                puts $out "$id $first $value"
            } elseif {[string equal -length $prefix $net: $second] || [dict exists $pins $second]} {
                puts $out "$id $second $value"
            } else {
                error "$::check_name: neither node of '$line' in $source lies on net $net"
            }
            continue
        }
        puts $out $line
    }
    close $in
    close $out
}

# Count the drivers of loaded nets that lack parasitics, since outputs that drive nothing have none
proc check_annotation {} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "$::check_name: cannot read the parasitic annotation report"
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
    puts "$::check_name: $unannotated drivers without parasitics, [llength $bare] of them loaded"
    if {[llength $bare]} {
        error "$::check_name: [llength $bare] loaded drivers lack parasitics, such as [lrange $bare 0 4]"
    }
}
