# Spare-cell pool
# A later functional change is to be made in the metal and via layers only, so the base layers carry a pool of
# spare gates. Each cluster holds one cell of each type in SPARE_CELLS and a tie-low cell (SPARE_TIE_CELL); every
# input of the cluster's gates is on its tie cell and every output is left open. The clusters stand on a grid
# over the placeable rows, so that no row site lies more than SPARE_PITCH um (Manhattan) from a cluster's centre.
# They are placed on rows and fixed (LOCKED, FIXED in the DEF) before global placement, so that the logic places
# around them, and set dont_touch, so that no repair sizes, buffers, moves or removes them or rewires their tie
# nets.
#
# place.tcl sources this after making the return fences. Names: spare_cNN_TYPE for the gates, spare_cNN_tielo
# for the tie cell and spare_cNN_tie for its net. The report goes to REPORTS_DIR/3_place_spares.rpt.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

proc spare_um {value} {
    format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Intervals {lo hi} less the span lo to hi
proc spare_subtract {intervals lo hi} {
    set result {}
    foreach interval $intervals {
        lassign $interval a b
        if {$hi <= $a || $lo >= $b} {
            lappend result $interval
            continue
        }
        if {$a < $lo} {
            lappend result [list $a $lo]
        }
        if {$hi < $b} {
            lappend result [list $hi $b]
        }
    }
    return $result
}

# Placeable area
# The placeable area is the rows: the floorplan removed those under the hub's pins and inside the SRAMs' halos.
# Each SRAM with its halo and each full placement blockage is taken off the rows again, so that the pool stays
# out of them whatever the floorplan left. The strip's partial blockage only thins the placement and stays.
# The return fences and the cells already placed (taps) are placeable area, but no spare may stand in them.
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set margin [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
        lassign $margin west south east north
        lappend keepouts [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
            [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        set box [$inst getBBox]
        lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Each row's placeable span (area) and the part of it where a spare may stand (free), and the spans of each
# row level for the zones below
set spare_rows {}
set level_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y0 < [$box yMax] && [$box yMin] < $y1} {
            set area [spare_subtract $area $x0 $x1]
        }
    }
    set free $area
    foreach obstacle [concat $fences $placed] {
        lassign $obstacle x0 y0 x1 y1
        if {$y0 < [$box yMax] && [$box yMin] < $y1} {
            set free [spare_subtract $free $x0 $x1]
        }
    }
    lassign [$row getOrigin] origin_x
    lappend spare_rows [dict create y0 [$box yMin] y1 [$box yMax] orient [$row getOrient] origin $origin_x \
        site [$row getSpacing] free $free]
    foreach span $area {
        dict lappend level_spans [$box yMin] [list $span [$box yMax]]
    }
}

# Zones
# A zone is a run of adjacent row levels with the same placeable span: the south strip, each bank channel and the
# space over each bank's data SRAM A with its channel (the bridge gap joins bank 2's).
set zones {}
set open {}
foreach y [lsort -integer [dict keys $level_spans]] {
    set still_open {}
    foreach item [lsort -index {0 0} -integer [dict get $level_spans $y]] {
        lassign $item span top
        if {[dict exists $open $span] && [lindex $zones [dict get $open $span] 3] == $y} {
            set index [dict get $open $span]
            lset zones $index 3 $top
        } else {
            set index [llength $zones]
            lappend zones [list {*}$span $y $top]
        }
        dict set still_open $span $index
    }
    set open $still_open
}

# Grid
# A grid of n columns by m rows over a zone of w by h puts each site within w/2n + h/2m of a cluster's centre.
# Each zone takes the fewest clusters with w/n + h/m at most twice the reach, the squarest grid among equals;
# each bank channel then takes one column. The reach is SPARE_PITCH, that of a square grid of that pitch, less
# half a row and half a site, by which a cluster may move from its aim onto the rows' sites. Zones are served
# from the largest down, and a zone that the clusters of larger ones already reach takes none.
proc spare_grid {width height reach} {
    set best {}
    for {set m 1} {$m <= $height / double($reach) + 1} {incr m} {
        set room [expr {2.0 * $reach - $height / double($m)}]
        if {$room <= 0} continue
        set n [expr {max(1, int(ceil($width / $room)))}]
        set shape [expr {abs(log(($width / double($n)) / ($height / double($m))))}]
        if {$best eq "" || $n * $m < [lindex $best 2] || ($n * $m == [lindex $best 2] && $shape < [lindex $best 3])} {
            set best [list $n $m [expr {$n * $m}] $shape]
        }
    }
    lrange $best 0 1
}

# Greatest Manhattan distance from the sites of a box, at every row's middle and every step along it, to the
# nearest of the points
proc spare_reach {box points row_height step} {
    lassign $box x0 y0 x1 y1
    set worst 0
    for {set y [expr {$y0 + $row_height / 2}]} {$y < $y1} {incr y $row_height} {
        set near [lsort -integer -index 0 [lmap point $points {list [expr {abs([lindex $point 1] - $y)}] [lindex $point 0]}]]
        for {set x $x0} {$x < $x1 + $step} {incr x $step} {
            set x [expr {min($x, $x1)}]
            set nearest ""
            foreach item $near {
                lassign $item dy cx
                if {$nearest ne "" && $dy >= $nearest} break
                set d [expr {$dy + abs($x - $cx)}]
                if {$nearest eq "" || $d < $nearest} {
                    set nearest $d
                }
            }
            set worst [expr {$nearest eq "" ? 1e12 : max($worst, $nearest)}]
        }
    }
    return $worst
}

set row_height [expr {[dict get [lindex $spare_rows 0] y1] - [dict get [lindex $spare_rows 0] y0]}]
set sample_step [expr {10 * [dict get [lindex $spare_rows 0] site]}]
set reach [expr {$spare_pitch - ($row_height + [dict get [lindex $spare_rows 0] site]) / 2}]
# Cells of a cluster, west to east, with the tie cell in the middle so that its net stays short, in
# SPARE_CLUSTER_ROWS rows stacked over each other of about equal width
set kinds {}
foreach {kind name} $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare cell $name is not in the libraries"
    }
    lappend kinds [list $kind $master]
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
    error "spare tie cell $::env(SPARE_TIE_CELL) is not in the libraries"
}
set total_width [$tie_master getWidth]
foreach item $kinds {
    incr total_width [[lindex $item 1] getWidth]
}
set order {}
set run 0
set tie_in 0
foreach item $kinds {
    if {!$tie_in && 2 * $run >= $total_width - [$tie_master getWidth]} {
        lappend order [list tielo $tie_master]
        set tie_in 1
    }
    lappend order $item
    incr run [[lindex $item 1] getWidth]
}
if {!$tie_in} {
    lappend order [list tielo $tie_master]
}
set cluster_rows $::env(SPARE_CLUSTER_ROWS)
set parts [lrepeat $cluster_rows {}]
set part_widths [lrepeat $cluster_rows 0]
set run 0
foreach item $order {
    set width [[lindex $item 1] getWidth]
    set part [expr {min($cluster_rows - 1, int(($run + $width / 2.0) * $cluster_rows / $total_width))}]
    lset parts $part [concat [lindex $parts $part] [list $item]]
    lset part_widths $part [expr {[lindex $part_widths $part] + $width}]
    incr run $width
}
set cluster_width [tcl::mathfunc::max {*}$part_widths]

# Legal places
# Each cluster takes the same free span of SPARE_CLUSTER_ROWS rows over each other, on the rows' sites, nearest
# its aim (Manhattan distance of the cluster's centre).
set rows_at {}
for {set index 0} {$index < [llength $spare_rows]} {incr index} {
    dict lappend rows_at [dict get [lindex $spare_rows $index] y0] $index
}
# Spans common to intervals a and b
proc spare_common {a b} {
    set result {}
    foreach first $a {
        foreach second $b {
            set lo [expr {max([lindex $first 0], [lindex $second 0])}]
            set hi [expr {min([lindex $first 1], [lindex $second 1])}]
            if {$lo < $hi} {
                lappend result [list $lo $hi]
            }
        }
    }
    return $result
}
# Each try takes a smaller reach for the grid by what the last one missed, since a cluster that moves
# further than half a row and half a site from its aim, off a fence or a tap, can leave a site beyond the bound.
set base_rows $spare_rows
set grid_reach $reach
for {set try 1} {$try <= 6} {incr try} {
    set spare_rows $base_rows
    set aims {}
    set zone_lines {}
    set by_area [lmap zone $zones {
        lassign $zone x0 x1 y0 y1
        list [expr {($x1 - $x0) * double($y1 - $y0)}] [list $x0 $y0 $x1 $y1]
    }]
    foreach item [lsort -real -decreasing -index 0 $by_area] {
        set zone [lindex $item 1]
        lassign $zone x0 y0 x1 y1
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        set label "zone [spare_um $x0] to [spare_um $x1] by [spare_um $y0] to [spare_um $y1] um"
        if {[llength $aims] && [spare_reach $zone $aims $row_height $sample_step] <= $grid_reach} {
            lappend zone_lines "$label: reached by the clusters of larger zones"
            continue
        }
        lassign [spare_grid $width $height $grid_reach] columns rows
        for {set j 0} {$j < $rows} {incr j} {
            for {set i 0} {$i < $columns} {incr i} {
                lappend aims [list [expr {round($x0 + ($i + 0.5) * $width / $columns)}] \
                    [expr {round($y0 + ($j + 0.5) * $height / $rows)}]]
            }
        }
        lappend zone_lines [format "%s: %d by %d clusters, %.1f by %.1f um apart" $label $columns $rows \
            [expr {$width / double($columns) / $dbu}] [expr {$height / double($rows) / $dbu}]]
    }

    set clusters {}
    foreach aim $aims {
        lassign $aim aim_x aim_y
        set best ""
        for {set index 0} {$index < [llength $spare_rows]} {incr index} {
            set row [lindex $spare_rows $index]
            set dy [expr {abs([dict get $row y0] + $cluster_rows * $row_height / 2.0 - $aim_y)}]
            if {$best ne "" && $dy >= [lindex $best 0]} continue
            set site [dict get $row site]
            set origin [dict get $row origin]
            set spans [dict get $row free]
            for {set level 1} {$level < $cluster_rows} {incr level} {
                set y [expr {[dict get $row y0] + $level * $row_height}]
                set above {}
                if {[dict exists $rows_at $y]} {
                    foreach other [dict get $rows_at $y] {
                        lappend above {*}[dict get [lindex $spare_rows $other] free]
                    }
                }
                set spans [spare_common $spans $above]
            }
            foreach span $spans {
                lassign $span lo hi
                set first [expr {$origin + int(ceil(($lo - $origin) / double($site))) * $site}]
                set last [expr {$origin + int(floor(($hi - $cluster_width - $origin) / double($site))) * $site}]
                if {$last < $first} continue
                set x [expr {$origin + round(($aim_x - $cluster_width / 2.0 - $origin) / $site) * $site}]
                set x [expr {min(max($x, $first), $last)}]
                set cost [expr {$dy + abs($x + $cluster_width / 2.0 - $aim_x)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $index $x]
                }
            }
        }
        if {$best eq ""} {
            error "no $cluster_rows rows have [spare_um $cluster_width] um free for a spare cluster"
        }
        lassign $best cost index x
        set places {}
        for {set level 0} {$level < $cluster_rows} {incr level} {
            set y [expr {[dict get [lindex $spare_rows $index] y0] + $level * $row_height}]
            foreach other [dict get $rows_at $y] {
                set row [lindex $spare_rows $other]
                foreach span [dict get $row free] {
                    if {[lindex $span 0] <= $x && $x + $cluster_width <= [lindex $span 1]} {
                        lset spare_rows $other [dict replace $row free [spare_subtract [dict get $row free] $x [expr {$x + $cluster_width}]]]
                        lappend places [list $x $y [dict get $row orient]]
                        break
                    }
                }
            }
        }
        if {[llength $places] != $cluster_rows} {
            error "a spare cluster found [llength $places] of its $cluster_rows rows"
        }
        lappend clusters [list $places $cost]
    }

    set centres {}
    foreach cluster $clusters {
        lassign [lindex $cluster 0 0] x y
        lappend centres [list [expr {$x + $cluster_width / 2}] [expr {$y + $cluster_rows * $row_height / 2}]]
    }
    set spacings {}
    foreach centre $centres {
        set nearest ""
        foreach other $centres {
            if {$other eq $centre} continue
            set d [expr {abs([lindex $other 0] - [lindex $centre 0]) + abs([lindex $other 1] - [lindex $centre 1])}]
            if {$nearest eq "" || $d < $nearest} {
                set nearest $d
            }
        }
        lappend spacings $nearest
    }
    set worst 0
    foreach zone $zones {
        lassign $zone x0 x1 y0 y1
        set worst [expr {max($worst, [spare_reach [list $x0 $y0 $x1 $y1] $centres $row_height $sample_step])}]
    }
    if {$worst <= $spare_pitch} break
    set grid_reach [expr {$grid_reach - ($worst - $spare_pitch) - [dict get [lindex $spare_rows 0] site]}]
}

# Cells, tie nets and supplies
set number 0
set cells {}
set nets {}
set moves {}
foreach cluster $clusters {
    lassign $cluster places cost
    set prefix [format spare_c%02d $number]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    lappend nets $tie_net
    foreach place $places part $parts {
        lassign $place x y orient
        foreach item $part {
            lassign $item kind master
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            foreach iterm [$inst getITerms] {
                if {$kind eq "tielo" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend cells $inst
            incr x [$master getWidth]
        }
    }
    lappend moves $cost
    incr number
}
global_connect
set_dont_touch [get_cells [lmap inst $cells {$inst getName}]]
set_dont_touch [get_nets [lmap net $nets {$net getName}]]

# Report
# Cluster count, cells by type, spacing of each cluster to its nearest neighbour, and the greatest distance of a
# row site from a cluster's centre, sampled every ten sites along every row
set area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set report [open $::env(REPORTS_DIR)/3_place_spares.rpt w]
puts $report [format "spare pool: %d clusters of %d cells, %d cells, %.1f um2, each %s um wide in %d rows" [llength $clusters] \
    [llength $order] [llength $cells] $area [spare_um $cluster_width] $cluster_rows]
set counts {}
foreach inst $cells {
    dict incr counts [[$inst getMaster] getName]
}
puts $report "cells by type: [join [lmap {name count} $counts {format "%s %d" $name $count}] {, }]"
puts $report [format "nearest cluster: %s to %s um apart (centres, Manhattan); moved %s um at most from the grid" \
    [spare_um [tcl::mathfunc::min {*}$spacings]] [spare_um [tcl::mathfunc::max {*}$spacings]] \
    [spare_um [tcl::mathfunc::max {*}$moves]]]
puts $report [format "reach: every row site within %s um of a cluster's centre (sampled every %s um), bound %s um" \
    [spare_um $worst] [spare_um $sample_step] $::env(SPARE_PITCH)]
if {$try > 1} {
    puts $report [format "grid reach %s um in try %d, against %s um in the first" [spare_um $grid_reach] $try [spare_um $reach]]
}
foreach line $zone_lines {
    puts $report $line
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_spares.rpt]
if {$worst > $spare_pitch} {
    error "a row site lies [spare_um $worst] um from the nearest spare cluster, more than $::env(SPARE_PITCH) um"
}
