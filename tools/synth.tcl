# Synthesis of a sign-off level

# Take the top, the output folder and any parameter overrides (NAME=VALUE) from the command line
lassign $argv top out_dir
set overrides [lrange $argv 2 end]
set level [dict get {xbar_port port fragaria_xbar xbar} $top]
file mkdir $out_dir
puts "synthesis: $top (level $level) into $out_dir"

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# Read the slow corner, LVT before RVT
# SLVT is left out here, so that it goes only where repair after the clock tree needs it.
foreach vt {LVT RVT} {
    foreach file [list \
        AO_${vt}_SS_nldm_211120.lib.gz \
        INVBUF_${vt}_SS_nldm_220122.lib.gz \
        OA_${vt}_SS_nldm_211120.lib.gz \
        SEQ_${vt}_SS_nldm_220123.lib \
        SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}

# Read the crosspoint macro last, because the first library sets the units
read_liberty $lib_dir/fakeregfile_128x64.lib

# Time the top against the hardened partition once its slow view exists
set partition_view build/port/views/xbar_port_slow.lib
if {$level eq "xbar" && [file exists $partition_view]} {
    puts "synthesis: partition timed by $partition_view"
    read_liberty $partition_view
}

# Read wires for the layout estimate
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Bar the cells that the layout cannot take or the scan swap cannot follow
# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must map to DFFHQN or DFFLQN.
set_dont_use {*xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# Read the RTL, package first and macro models left out
set sources [list rtl/xbar_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $sources} { lappend sources $file }
}
set rtl_options [list -top $top]
if {$level eq "xbar"} {
    lappend rtl_options -blackbox xbar_port
}
foreach override $overrides {
    puts "synthesis: parameter $override"
    lappend rtl_options -parameter $override
}
read_rtl {*}$rtl_options {*}$sources

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Rebuild the CRC networks as balanced XOR trees
# The CRC functions are written one bit at a time, and built as written they run 20 gates deep and
# miss the clock by some 60 ps.
set_design_rules -rebuild parities

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Drop core_clk_tx's source latency, since the core registers have no insertion before the tree either
if {$level eq "port"} {
    unset_clock_latency -source [get_clocks core_clk_tx_*]
}

# Leave the transmit lane outputs untimed
# Their window holds only with propagated clocks, once the forwarded clock's path is balanced against
# the lane flops' clock-to-output. With ideal clocks these flop-to-pin paths miss by over 100 ps, and
# the miss would relax the whole core clock.
if {$level eq "port"} {
    set_false_path -to [get_ports {tx_data[*] tx_ctl[*]}]
}

# Keep the ICG of every clock_gate wrapper, enabled or not
set clock_gates [get_cells -hierarchical *u_icg]
puts "synthesis: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build and write the netlist, with the stages for the equivalence checker
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# Report size and timing
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_results
