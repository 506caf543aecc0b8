# Congestion of the placed design: a global route over the whole block, and RUDY wire demand in bins, which
# each level's congestion script sums over its own regions with region_usage

set here [file dirname [info script]]
source $here/setup.tcl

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
