# Top scan flop swap

source flow/common.tcl

read_db build/xbar/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every DFFHQN for the SDFH of the same drive and Vt, keeping its name
# SE takes scan_en, and SI takes the flop's own output until placement stitches the chains.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $plain {SDFH\1} twin]} {
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    if {[dict get $nets QN] eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan"]
        [$flop findITerm QN] connect $output
        dict set nets QN $output
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: $swapped flops swapped"

# Stop if a flop with a scan twin is left
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] is still a [[$inst getMaster] getName]"
    }
}

global_connect
write_db build/xbar/scan.odb
