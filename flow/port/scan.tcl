# Scan flop swap

source flow/common.tcl

read_db build/port/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every DFFHQN by its SDFH twin under the same name
# The twin takes scan_en on SE, and its own output on SI until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] {SDFH\1} twin]} {
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Check that no plain flop with a scan twin is left
set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFFHQN}]]
if {$left} {
    error "scan: $left DFFHQN flops left unswapped"
}

global_connect
write_db build/port/scan.odb
