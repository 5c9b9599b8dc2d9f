# Partition floorplan

source flow/common.tcl

read_verilog build/port/synth/xbar_port.v
link_design xbar_port
read_sdc constraints/port.func.sdc

# Sum the cell area as it will stand after the scan swap, each flop at its scan twin's size
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} twin]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: %d cells, %.1f um2 with scan flops" [llength [$block getInsts]] $cell_area]

# Size a 2:1 die whose core holds that area at 58 % utilization
# The core sits one margin inside the die, and the die height is rounded up to whole rows.
set utilization 0.58
set row_height 0.27
set margin [expr {4 * $row_height}]
set core_area [expr {$cell_area / $utilization}]
set height [expr {(6 * $margin + sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $core_area))) / 4}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
set width [expr {2 * $height}]
set die [lmap value [list 0 0 $width $height] { format %.3f $value }]
set core [lmap value [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] { format %.3f $value }]
puts "floorplan: die $die, core $core"
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

# Route signals on M2 to M5 only, since the top passes over the partition on M6 and M7
set_routing_layers -signal M2-M5 -clock M2-M5

# Insert well taps
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R

# Place each lane on the north edge in lane order, on M5
# Lane l takes the l-th quarter of the edge: its receive pins, its clocks and the transmit pins that
# core_clk_tx[l] times, spread evenly so that the lane flops can sit right behind them.
set lanes 4
set quarter [expr {$width / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_ports {}
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend lane_ports rx_data\[$bit\]
    }
    lappend lane_ports rx_ctl\[$lane\] rx_clk\[$lane\] tx_clk\[$lane\] core_clk_tx\[$lane\] tx_ctl\[$lane\]
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend lane_ports tx_data\[$bit\]
    }
    set pitch [expr {$quarter / ([llength $lane_ports] + 1)}]
    set index 0
    foreach port $lane_ports {
        incr index
        set x [expr {$lane * $quarter + $index * $pitch}]
        place_pin -pin_name $port -layer M5 -location [list $x $height] -force_to_die_boundary
    }
}

# Keep clocks, resets, scan, ring and status pins on the west edge
set west_ports [get_ports {core_clk core_rst_n ring_* test_clk test_mode scan_* fm_*}]
set_io_pin_constraint -pin_names $west_ports -region left:*

# Keep the crosspoint, notice and lock buses on the south edge, grouped by interface
# Each row's 64 bits of read data form a group of their own, in bit order.
set south_ports [get_ports {xw_* xr_* cm_* dq_* lk_* port_id[*]}]
set_io_pin_constraint -pin_names $south_ports -region bottom:*
for {set row 0} {$row < 8} {incr row} {
    set row_ports {}
    for {set bit [expr {64 * $row}]} {$bit < 64 * $row + 64} {incr bit} {
        lappend row_ports xr_data\[$bit\]
    }
    set_io_pin_constraint -pin_names [get_ports $row_ports] -group -order
}
foreach interface {{xw_*} {xr_addr[*] xr_en[*]} {cm_out_*} {cm_in_*} {dq_out_*} {dq_in_*} {lk_*}} {
    set_io_pin_constraint -pin_names [get_ports $interface] -group -order
}
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

write_db build/port/floorplan.odb
write_def build/port/floorplan.def
