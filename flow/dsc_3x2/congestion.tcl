# Congestion of the placed design: a global route over the whole block, RUDY over the tag row, the data
# SRAM band, the strip and the hub edge, and where each port's return registers stand against its pins

source [file dirname [info script]]/../lib/congestion.tcl

set band_bottom [expr {[$die yMax] / double($dbu)}]
set band_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin] / double($dbu))}]
        set band_top [expr {max($band_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}

set report [open $::env(REPORTS_DIR)/3_place_congestion_region.rpt w]
puts $report "RUDY wire demand against routing tracks"
puts $report [region_usage "tag row" $band_top [expr {[$die yMax] / double($dbu)}] $strip_horizontal $strip_vertical]
puts $report [region_usage "data band" $band_bottom $band_top $band_horizontal $band_vertical]
puts $report [region_usage "strip" 0 $band_bottom $strip_horizontal $strip_vertical]
puts $report [region_usage "hub edge" 0 $bin $strip_horizontal $strip_vertical]

# Return banding
# Each return data bit's driver against its pin: the share that stands above the port's own pin segment,
# the mean distance along the edge, and the share of neighbouring bits whose drivers keep the bit order.
puts $report "Return data drivers against their pin segments"
proc centre_x {box} {
    expr {([$box xMin] + [$box xMax]) / 2}
}
for {set port 0} {$port < 4} {incr port} {
    set places {}
    for {set bit 0} {$bit < 256} {incr bit} {
        set bterm [$block findBTerm "ret${port}_data\[$bit\]"]
        set pin_x [centre_x [[lindex [$bterm getBPins] 0] getBBox]]
        set driver_x ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_x [centre_x [[$iterm getInst] getBBox]]
            }
        }
        if {$driver_x eq ""} {
            error "ret${port}_data\[$bit\] has no driver"
        }
        lappend places [list $pin_x $driver_x]
    }
    set segment_west [tcl::mathfunc::min {*}[lmap place $places {lindex $place 0}]]
    set segment_east [tcl::mathfunc::max {*}[lmap place $places {lindex $place 0}]]
    set above 0
    set distance 0.0
    set in_order 0
    set previous ""
    foreach place $places {
        lassign $place pin_x driver_x
        if {$driver_x >= $segment_west && $driver_x <= $segment_east} {
            incr above
        }
        set distance [expr {$distance + abs($driver_x - $pin_x) / double($dbu)}]
        if {$previous ne "" && $driver_x >= $previous} {
            incr in_order
        }
        set previous $driver_x
    }
    puts $report [format "port %d: segment %.1f to %.1f um, %.0f%% of drivers above it, %.1f um mean distance along the edge, %.0f%% of neighbours in bit order" \
        $port [expr {$segment_west / double($dbu)}] [expr {$segment_east / double($dbu)}] [expr {100.0 * $above / 256}] \
        [expr {$distance / 256}] [expr {100.0 * $in_order / 255}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_congestion_region.rpt]
