# Congestion of the placed design: a global route over the whole block, RUDY over the tag row, the data
# SRAM band, the strip and the hub edge, and where each port's return registers stand against its pins

set here [file dirname [info script]]
source $here/../lib/setup.tcl

global_route -allow_congestion -verbose -congestion_iterations 30

# RUDY
# Each net spreads its bounding box's half perimeter evenly over the box: horizontal wire
# 1/height and vertical wire 1/width per um2. Nets of the clocks and of scan_en, which
# get trees of their own, are left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin 5.0
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / ($bin * $dbu)))}]
set rows [expr {int(ceil([$die dy] / ($bin * $dbu)))}]

set band_bottom [expr {[$die yMax] / double($dbu)}]
set band_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin] / double($dbu))}]
        set band_top [expr {max($band_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 100} continue
    set box [$net getTermBBox]
    if {[$box dx] == 0 && [$box dy] == 0} continue
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set width [expr {max([$box dx] / double($dbu), 1.0)}]
    set height [expr {max([$box dy] / double($dbu), 1.0)}]
    for {set column [expr {int($x0 / $bin)}]} {$column <= int(($x0 + $width) / $bin) && $column < $columns} {incr column} {
        set overlap_x [expr {min(($column + 1) * $bin, $x0 + $width) - max($column * $bin, $x0)}]
        for {set row [expr {int($y0 / $bin)}]} {$row <= int(($y0 + $height) / $bin) && $row < $rows} {incr row} {
            set overlap_y [expr {min(($row + 1) * $bin, $y0 + $height) - max($row * $bin, $y0)}]
            set share [expr {$overlap_x * $overlap_y / ($bin * $bin)}]
            set horizontal($column,$row) [expr {[info exists horizontal($column,$row)] ? $horizontal($column,$row) : 0.0}]
            set horizontal($column,$row) [expr {$horizontal($column,$row) + $share / $height}]
            set vertical($column,$row) [expr {[info exists vertical($column,$row)] ? $vertical($column,$row) : 0.0}]
            set vertical($column,$row) [expr {$vertical($column,$row) + $share / $width}]
        }
    }
}

# Tracks per um: over the SRAMs only M5 to M7 are free, and the M6 straps there take 0.384 um in 21.6.
set strip_horizontal [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]
set strip_vertical [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]
set band_horizontal [expr {(1 - 0.384 / 21.6) / 0.064}]
set band_vertical [expr {1 / 0.048 + 1 / 0.064}]

proc region_usage {name bottom top horizontal_tracks vertical_tracks} {
    global horizontal vertical bin rows columns
    set cells 0
    set sum_h 0.0
    set sum_v 0.0
    set max_h 0.0
    set max_v 0.0
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {($row + 0.5) * $bin}]
        if {$y < $bottom || $y > $top} continue
        for {set column 0} {$column < $columns} {incr column} {
            set h [expr {[info exists horizontal($column,$row)] ? $horizontal($column,$row) / $horizontal_tracks : 0}]
            set v [expr {[info exists vertical($column,$row)] ? $vertical($column,$row) / $vertical_tracks : 0}]
            incr cells
            set sum_h [expr {$sum_h + $h}]
            set sum_v [expr {$sum_v + $v}]
            set max_h [expr {max($max_h, $h)}]
            set max_v [expr {max($max_v, $v)}]
        }
    }
    format "%-10s horizontal %5.1f%% mean %5.1f%% worst, vertical %5.1f%% mean %5.1f%% worst (of free tracks, %.0f um bins)" \
        $name [expr {100 * $sum_h / $cells}] [expr {100 * $max_h}] [expr {100 * $sum_v / $cells}] [expr {100 * $max_v}] $bin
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
