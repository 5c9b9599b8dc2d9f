# Hold slack through the top's hold cells, flat

# Read the chains that scripts/hold_cells.py traced, before the plane is loaded
foreach name {HOLD_CELLS_CHAINS HOLD_CELLS_SLACKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold_cells: $name is not set"
    }
}
set chains_file $::env(HOLD_CELLS_CHAINS)
set slacks_file $::env(HOLD_CELLS_SLACKS)
if {![file isfile $chains_file]} {
    error "hold_cells: the chain table $chains_file is missing"
}
set file [open $chains_file]
set lines [split [string trimright [read $file] \n] \n]
close $file
set hold_chains {}
set columns_seen 0
foreach line $lines {
    set fields [split $line \t]
    if {[string match "# *" $line]} {
        continue
    }
    if {[lindex $fields 0] eq "chain"} {
        set columns_seen 1
        continue
    }
    if {!$columns_seen || [llength $fields] != 5} {
        error "hold_cells: cannot read the chain line '$line' of $chains_file"
    }
    lappend hold_chains [lindex $fields 0] [lindex $fields 3]
}
if {![llength $hold_chains]} {
    error "hold_cells: $chains_file lists no chain"
}
puts "hold_cells: [expr {[llength $hold_chains] / 2}] chains of hold cells from $chains_file"

# Load and constrain the plane as flat timing does, then time each chain of hold cells
# HOLD_CELLS_FLAT_SCRIPT names another copy of the flat timing script, such as that of a release.
set flat_script scripts/flat_timing.tcl
if {[info exists ::env(HOLD_CELLS_FLAT_SCRIPT)] && $::env(HOLD_CELLS_FLAT_SCRIPT) ne ""} {
    set flat_script $::env(HOLD_CELLS_FLAT_SCRIPT)
}
if {![file isfile $flat_script]} {
    error "hold_cells: the flat timing script $flat_script is missing"
}
source $flat_script

# Time the worst hold path through each chain, and sum the delays of the chain's own cells on it
# A cell's delay is the arrival at its output less the arrival at its input, so the wires between
# the cells stay in the slack.
set file [open $slacks_file.partial w]
puts $file "# mode\t$mode"
puts $file "# corner\t$corner"
puts $file "# netlist\t$netlist"
puts $file "# spef\t$spef"
puts $file "# flat_script\t$flat_script"
puts $file "# chains\t$chains_file"
puts $file "# worst_hold_ps\t[dict get $summary hold_slack_ps]"
puts $file "chain\tchecks\tslack_ps\tdelay_ps\tstartpoint\tendpoint"
set timed 0
foreach {chain cells} $hold_chains {
    set inputs {}
    foreach cell $cells {
        set inst [get_cells -quiet $cell]
        if {[llength $inst] != 1} {
            error "hold_cells: the hold cell $cell of chain $chain is not in this netlist"
        }
        lappend inputs {*}[get_pins -of_objects $inst -filter "direction == input"]
    }
    with_output_to_variable text [list report_checks -path_delay min -through $inputs -format json -digits 3]
    # The report's errors are caught with its output, so an empty or partial report stops the session
    if {![regexp {^\{"checks": \[.*\]\s*\}\s*$} $text]} {
        error "hold_cells: the hold report through chain $chain was not written: [string range $text 0 200]"
    }
    set checks [regexp -all {"type": "check"} $text]
    if {!$checks} {
        puts $file [join [list $chain 0 none none - -] \t]
        continue
    }

    # Take the worst of the path groups' checks
    set worst ""
    foreach part [lrange [split [string map [list {"type": "check"} \x01] $text] \x01] 1 end] {
        if {![regexp {"slack": ([-+0-9.eE]+)} $part -> slack] ||
            ![regexp {"startpoint": "((?:[^"\\]|\\.)*)",\s*"endpoint": "((?:[^"\\]|\\.)*)"} $part -> start end]} {
            error "hold_cells: cannot read the JSON of the checks through chain $chain"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $start $end $part]
        }
    }
    lassign $worst slack start end part
    set first [string first {"source_path": [} $part]
    set last [string first {"target_clock"} $part]
    if {$first < 0 || $last < $first} {
        error "hold_cells: no data path in the JSON of the checks through chain $chain"
    }
    set points [regexp -all -inline {"pin": "([^"]*)"[^\}]*"arrival": ([-+0-9.eE]+)} [string range $part $first $last]]
    set delay 0.0
    set previous ""
    foreach {match pin arrival} $points {
        if {[regexp {^([^/]+)/[^/]+$} $pin -> inst] && $inst in $cells && $previous ne ""} {
            lassign $previous previous_pin previous_arrival
            if {[string match $inst/* $previous_pin] && $previous_pin ne $pin} {
                set delay [expr {$delay + $arrival - $previous_arrival}]
            }
        }
        set previous [list $pin $arrival]
    }
    puts $file [join [list $chain $checks [format %.2f [ps $slack]] [format %.2f [ps $delay]] $start $end] \t]
    incr timed
}
close $file
file rename -force $slacks_file.partial $slacks_file
puts "hold_cells: $timed of [expr {[llength $hold_chains] / 2}] chains timed in $mode at $corner, written to $slacks_file"
