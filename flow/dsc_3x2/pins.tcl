# dsc_3x2 pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc port_segment {p} {
    concat lkp${p}_valid lkp${p}_ready [bus lkp${p}_req 40] \
        ret${p}_valid ret${p}_err [bus ret${p}_tag 6] [bus ret${p}_data 256]
}

# Pins snap onto tracks and just inside the edge, which place_pin reports for every pin.
suppress_message PPL 70

# Hub order, west to east
# The front-end hub abuts the south edge with its ports already placed in this order.
set miss_fill [concat miss_valid [bus miss_req 34] miss_credit \
    fill_valid fill_ready [bus fill_id 4] fill_err [bus fill_data 256]]
set south [concat [port_segment 1] [port_segment 3] $miss_fill [port_segment 0] [port_segment 2]]

# The floorplan check reads the order from here and places nothing.
if {[info exists ::pin_order_only]} {
    return
}

# Vertical layers and their track grids
set layers {M5 M3 M7}
foreach layer $layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set track_origin($layer) [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
    set track_pitch($layer) [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
}

proc on_track {layer x} {
    global track_origin track_pitch
    expr {$track_origin($layer) + round(($x - $track_origin($layer)) / $track_pitch($layer)) * $track_pitch($layer)}
}

# Spreads pins evenly over x0..x1 on an edge, turning through the layers, and checks that
# neighbours on one layer stay two tracks apart.
proc place_row {names x0 x1 y} {
    global layers track_pitch
    set count [llength $names]
    set step [expr {($x1 - $x0) / $count}]
    set slowest [expr {2 * max($track_pitch(M3), $track_pitch(M5), $track_pitch(M7))}]
    if {$step * [llength $layers] < $slowest} {
        error "[llength $names] pins on [format %.1f [expr {$x1 - $x0}]] um need more than three layers"
    }
    set i 0
    foreach name $names {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set x [on_track $layer [expr {$x0 + ($i + 0.5) * $step}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr i
    }
}

# South edge
set corner 1.0
place_row $south $corner [expr {$die_width - $corner}] 0
puts "south edge: [llength $south] pins over [format %.1f [expr {$die_width - 2 * $corner}]] um, [format %.3f [expr {($die_width - 2 * $corner) / [llength $south]}]] um apart"
foreach layer {M3 M5 M7} {
    puts "  $layer holds [expr {int(($die_width - 2 * $corner) / (2 * $track_pitch($layer)))}] pins at two tracks"
}

# North edge
# Pins go into the gaps between the banks. The bridge gap between banks 1 and 2 takes the AHB-Lite
# slave, fab_clk and both resets, with core_clk alone at the middle of the edge. The notices use the
# gap between banks 2 and 3, and scan the one between banks 0 and 1.
proc gap_between {west_bank east_bank} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set west [[bank_sram $west_bank u_data_b] getBBox]
    set east [[bank_sram $east_bank u_data_a] getBBox]
    list [expr {[$west xMax] / double($dbu) + 0.5}] [expr {[$east xMin] / double($dbu) - 0.5}]
}

set ahb_in [concat ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] [bus ahb_hwdata 32] ahb_hready]
set ahb_out [concat ahb_hreadyout ahb_hresp [bus ahb_hrdata 32]]
set notices [concat ntc_cmd_valid ntc_cmd_ready [bus ntc_cmd_op 2] [bus ntc_cmd_arg 12] \
    ntc_done_valid ntc_done_ready [bus ntc_done_draw 4]]
set scan [concat scan_en [bus scan_in 8] [bus scan_out 8]]

lassign [gap_between 1 2] bridge_west bridge_east
set middle [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer M7 -location [list [on_track M7 $middle] $die_height] -force_to_die_boundary
place_row [concat fab_clk fab_rst_n $ahb_in] $bridge_west [expr {$middle - 0.5}] $die_height
place_row [concat $ahb_out core_rst_n] [expr {$middle + 0.5}] $bridge_east $die_height

lassign [gap_between 2 3] west east
place_row $notices $west $east $die_height

lassign [gap_between 0 1] west east
place_row $scan $west $east $die_height

# Every port has a place
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}
