# Partition budget edges at one corner

# Time the routed partition on sign-off's extraction and its own constraints in the open timer, as
# sign-off does, since the router's timer gave a BUFx4 driver with 60 fF on the port 191 ps at SS
# where the open timer gives 132 ps
set corner $::env(VIEW_CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners $corner
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
        OA_${vt}_${code}_nldm_211120.lib.gz SEQ_${vt}_${code}_nldm_220123.lib SIMPLE_${vt}_${code}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
    }
}
read_verilog build/port/final.v
link_design xbar_port
read_spef $::env(VIEW_PARASITICS)/$code.spef
set ::clock_tree_built 1
read_sdc constraints/port.func.sdc
set_propagated_clock [all_clocks]

# Write each input's edge under the partition's own drivers and loads
# The mode pins are held by case analysis in every mode and take no budget.
file mkdir build/port/views
set file [open build/port/views/xbar_port_$corner.limits w]
set count 0
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [get_full_name $port] ni {scan_en test_mode}} {
        puts $file [format "%s %.2f" [get_full_name $port] [get_property $port slew_max]]
        incr count
    }
}
close $file
puts "budgets: $count input edges at $corner in build/port/views/xbar_port_$corner.limits"
