# Libraries and parasitics

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# Read the technology, the three Vt flavours and the crosspoint macro
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef

# Define the corners, slow for setup and fast for hold, unless the stage names its own
if {![info exists flow_corners]} {
    set flow_corners {slow fast}
}
define_corners {*}$flow_corners

# Read the cells of each corner, and the macro's typical view in every corner
foreach corner $flow_corners {
    set code [dict get {slow SS typical TT fast FF} $corner]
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

# Bar cells that the layout cannot take or the scan swap cannot follow
# SLVT is barred as well and freed only where repair after the tree needs it.
set_dont_use {*xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

# Estimate wires by the platform's figures, clock wires on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
