# Top floorplan

source flow/common.tcl

# Read the partition's abstract and views, then the netlist
set port_views $::env(PORT_VIEWS)
read_lef $port_views/xbar_port.lef
read_liberty -corner slow $port_views/xbar_port_slow.lib
read_liberty -corner fast $port_views/xbar_port_fast.lib
read_verilog build/xbar/synth/fragaria_xbar.v
link_design fragaria_xbar
read_sdc constraints/xbar.func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the partition and the crosspoint macro from their abstracts
set port_master [$db findMaster xbar_port]
set macro_master [$db findMaster fakeregfile_128x64]
set port_width [expr {double([$port_master getWidth]) / $dbu}]
set port_height [expr {double([$port_master getHeight]) / $dbu}]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
puts [format "floorplan: partition %.3f x %.3f um, crosspoint macro %.3f x %.3f um" \
    $port_width $port_height $macro_width $macro_height]

# Size the die from the partition
# Four partitions span the die, 2 um inside its edge for the port buffers. The height stacks the two
# partition rows, the two macro rows with their keep-outs and the spine, which holds the lock arbiter,
# the clock trunk and the write bus repeaters. Each column's eight macros spread over its partition's
# width with a pin gap west of each, and the channel between partitions is kept 1 um short of what the
# 12 um limit leaves beside one such gap, since the two together part two macro columns.
set edge 2.0
set keepout 1.0
set spine 10.0
set gap [expr {($port_width - 8 * $macro_width) / 8}]
set channel [expr {min(6.0, 11.0 - $gap)}]
if {$channel < 2.0} {
    error [format "floorplan: a %.2f um macro gap leaves no channel between partitions" $gap]
}
puts [format "floorplan: %.3f um west of each macro, %.3f um between partitions" $gap $channel]
set site_width 0.054
set row_height 0.27
set width [expr {2 * $edge + 4 * $port_width + 3 * $channel}]
set height [expr {2 * $edge + 2 * $port_height + 2 * ($keepout + $macro_height) + $spine}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
set die [lmap value [list 0 0 $width $height] { format %.3f $value }]
puts "floorplan: die $die"
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $die
source $platform/openRoad/make_tracks.tcl

# Route signals on M2 to M7, and leave M8 and M9 to the power mesh
set_routing_layers -signal M2-M7 -clock M2-M7

# Place the partitions, ports 0 to 3 along the north edge and ports 4 to 7 mirrored along the south
# Each partition's lane pins then face the nearest die edge, and its inner edge faces the macros.
set partitions {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "xbar_port" && [regexp {u_port(\d+)} [$inst getName] -> port]} {
        dict set partitions $port $inst
    }
}
if {[dict size $partitions] != 8} {
    error "floorplan: found [dict size $partitions] partitions, not 8"
}
dict for {port inst} $partitions {
    set column [expr {$port % 4}]
    set x [expr {$edge + $column * ($port_width + $channel)}]
    if {$port < 4} {
        set y [expr {$height - $edge - $port_height}]
        set orientation R0
    } else {
        set y $edge
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Order the crosspoint rows as the partition's read data pins run, west to east
# Row i's macro then stands right below or above the xr_data bits that it drives.
set row_centres {}
for {set row 0} {$row < 8} {incr row} {
    set sum 0.0
    for {set bit [expr {64 * $row}]} {$bit < 64 * $row + 64} {incr bit} {
        set mterm [$port_master findMTerm "xr_data\[$bit\]"]
        if {$mterm eq "NULL"} {
            error "floorplan: the partition has no pin xr_data\[$bit\]"
        }
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    lappend row_centres [list $row [expr {$sum / 64}]]
}
set row_slots {}
foreach entry [lsort -real -index 1 $row_centres] {
    lappend row_slots [lindex $entry 0]
}
puts "floorplan: crosspoint rows west to east: $row_slots"

# Stand column j's macros upright against the inner edge of partition j, evenly spread
# The macros' pins are on their west edge, so each macro keeps a gap on its west side for the pin
# wiring and its hold buffers. The read data pins lie at the lower end of that edge, so the north
# columns are mirrored to bring them next to the reading partition above.
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    if {![regexp {u_xpoint_(\d+)_(\d+)} [$inst getName] -> row column]} {
        error "floorplan: cannot tell the row and column of [$inst getName]"
    }
    set partition [[dict get $partitions $column] getBBox]
    set slot [lsearch -exact $row_slots $row]
    set x [expr {double([$partition xMin]) / $dbu + $gap + $slot * ($macro_width + $gap)}]
    if {$column < 4} {
        set y [expr {double([$partition yMin]) / $dbu - $keepout - $macro_height}]
        set orientation MX
    } else {
        set y [expr {double([$partition yMax]) / $dbu + $keepout}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    incr macros
}
if {$macros != 64} {
    error "floorplan: placed $macros crosspoint macros, not 64"
}

# Size the pin access strip west of each macro from its pin count and the vertical layers' pitches
# Every signal pin leaves on its M4 track to the west and turns onto a vertical track of its own on M5
# or M7, so the strip holds one track per pin net. The write mask pins share one tie net. A tenth is
# added for the M5 straps that cross the strip.
set tech [$db getTech]
set vertical_tracks 0.0
foreach layer {M5 M7} {
    set vertical_tracks [expr {$vertical_tracks + 1.0 / ([[$tech findLayer $layer] getPitchX] / double($dbu))}]
}
set pin_nets 1
foreach mterm [$macro_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && ![string match wmask_in* [$mterm getName]]} {
        incr pin_nets
    }
}
set access_width [expr {ceil(1.1 * $pin_nets / $vertical_tracks / $site_width) * $site_width}]
if {$access_width > $gap - 1.0} {
    error [format "floorplan: %d pin nets need a %.2f um access strip in a %.2f um gap" $pin_nets $access_width $gap]
}
puts [format "floorplan: %d pin nets a macro, %.1f vertical tracks a um on M5 and M7, %.3f um pin access strip" \
    $pin_nets $vertical_tracks $access_width]

# Find the span of the macro's signal pins across its edge
set pin_left 1e9
set pin_right -1e9
foreach mterm [$macro_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$mterm getBBox]
    set pin_left [expr {min($pin_left, [$box xMin])}]
    set pin_right [expr {max($pin_right, [$box xMax])}]
}

# Keep cells out of each access strip, and keep M5 off the pin column itself
# The pins are 24 nm squares next to the macro's M4 supply rails. An M5 via landed on a pin takes an
# M4 patch that reaches the rails, which left about 130 router violations at every macro in the first
# routed top, so each pin is reached along its M4 track from the strip instead.
set m5 [$tech findLayer M5]
set m5_pitch [$m5 getPitchX]
set access_strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box [$inst getBBox]
    lappend access_strips [list [expr {[$box xMin] - round($access_width * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] + $pin_left - $m5_pitch}] [$box yMin] \
        [expr {[$box xMin] + $pin_right + 2 * $m5_pitch}] [$box yMax]
}

# Set each lane pin on the die edge right outside the partition pin that it feeds
# Lane n is lane n % 4 of port n / 4, and a data bit keeps its place within the lane.
set lane_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(rx|tx)_(data|ctl|clk)\[(\d+)\]$} $name -> direction kind index]} {
        continue
    }
    set lane_bits [expr {$kind eq "data" ? 16 : 1}]
    set port [expr {$index / $lane_bits / 4}]
    set inner_index [expr {$index - 4 * $lane_bits * $port}]
    set iterm [[dict get $partitions $port] findITerm "${direction}_$kind\[$inner_index\]"]
    if {$iterm eq "NULL"} {
        error "floorplan: the partition has no pin for $name"
    }
    set box [$iterm getBBox]
    set pin_shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$pin_shape getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$port < 4 ? $height : 0}]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
    incr lane_pins
}
puts "floorplan: $lane_pins lane pins placed"

# Set the clock, reset, test, ring and status pins on the west edge, within the macro rows
# core_clk enters at the spine, the ring leaves and returns at the ends where it meets
# u_port0 and u_port4, and the status and scan pins fill the space between.
set south_limit [expr {$edge + $port_height + 1.0}]
set north_limit [expr {$height - $edge - $port_height - 1.0}]
set middle [expr {$height / 2.0}]
set north_pins [list ring_in_valid]
for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend north_pins "ring_in_data\[$bit\]"
}
lappend north_pins ring_clk ring_rst_n
foreach status {fm_enable fm_link_up fm_error} {
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend north_pins "$status\[$bit\]"
    }
}
lappend north_pins core_rst_n
set south_pins [list test_clk test_mode scan_en]
for {set chain 0} {$chain < 36} {incr chain} {
    lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend south_pins "ring_out_data\[$bit\]"
}
lappend south_pins ring_out_valid
place_pin -pin_name core_clk -layer M4 -location [list 0 $middle] -force_to_die_boundary
set pitch [expr {($north_limit - $middle) / [llength $north_pins]}]
set y $middle
foreach name $north_pins {
    set y [expr {$y + $pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
}
set pitch [expr {($middle - $south_limit) / [llength $south_pins]}]
set y $middle
foreach name $south_pins {
    set y [expr {$y - $pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
}

# Check that every port has a place
set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] ports left unplaced, such as [lindex $unplaced 0]"
}

# Insert well taps, and keep the rows one keep-out away from every macro and partition
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $keepout -halo_width_y $keepout

# Block the access strips for cells, and take out the taps that fell into them
foreach strip $access_strips {
    odb::dbBlockage_create $block {*}$strip
}

# Block the middle of each band between the die's north and south edges and a partition's outer edge
# for cells, and take out its taps, which no cell there needs
# The grid leaves M5 and M6 out of these bands for the lane wires, so their rails are fed only from the
# ends. Cells that the repairs and the lane clock pins' buffers put 47 to 75 um from the ends read up to
# 3.7% of static drop in the own grid model, against the top's 2%. The 20 um at each end stay open.
set die_box [$block getDieArea]
set band_end [expr {round(20.0 * $dbu)}]
set bands {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xbar_port"} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] + $band_end}]
    set right [expr {[$box xMax] - $band_end}]
    if {[$box yMin] - [$die_box yMin] < [$die_box yMax] - [$box yMax]} {
        lappend bands [list $left [$die_box yMin] $right [$box yMin]]
    } else {
        lappend bands [list $left [$box yMax] $right [$die_box yMax]]
    }
}
set band_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    foreach band $bands {
        lassign $band left bottom right top
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
            odb::dbInst_destroy $inst
            incr band_taps
            break
        }
    }
}
foreach band $bands {
    odb::dbBlockage_create $block {*}$band
}
puts "floorplan: cells kept out of the middle of the [llength $bands] bands beyond the partitions' outer edges, $band_taps taps taken out"
# Each row piece that loses its tap there gets a new one right outside the strip, so that the cells
# west of the strip keep a tapped well.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set site_dbu [expr {round($site_width * $dbu)}]
set moved_taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    foreach strip $access_strips {
        lassign $strip left bottom right top
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
            set x [expr {($left / $site_dbu) * $site_dbu - [$tap_master getWidth]}]
            lappend moved_taps [list $x [$box yMin] [$inst getOrient]]
            odb::dbInst_destroy $inst
            break
        }
    }
}
set index 0
foreach tap $moved_taps {
    lassign $tap x y orient
    set inst [odb::dbInst_create $block $tap_master "TAP_ACCESS_STRIP_[incr index]"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}
puts "floorplan: [llength $moved_taps] taps moved from the pin access strips to their west edges"

write_db build/xbar/floorplan.odb
write_def build/xbar/floorplan.def
