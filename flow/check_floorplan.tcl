# Floorplan and scan targets on a placed database (ODB_FILE) or DEF (CHECK_DEF)

if {$::env(CHECK_DEF) ne ""} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
} else {
    read_db $::env(ODB_FILE)
    set source $::env(ODB_FILE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc verdict {name faults {figure ""}} {
    global failures
    if {[llength $faults]} {
        incr failures
        puts "FAIL $name: [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? " and [expr {[llength $faults] - 10}] more" : ""}]"
    } else {
        puts "PASS $name$figure"
    }
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Utilization: cells, taps and SRAMs over the core. On a level with a spare pool (SPARE_CELLS), both with the
# pool and without it.
set pool [expr {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""}]
set used 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
set core [$block getCoreArea]
set utilization [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]
set without_pool [expr {100 * ($used - $spare_area) / ([um [$core dx]] * [um [$core dy]])}]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set lowest [expr {$::env(UTILIZATION) - $::env(UTILIZATION_TOLERANCE) - ($routed ? 0 : $::env(UTILIZATION_GROWTH))}]
set highest [expr {$::env(UTILIZATION) + $::env(UTILIZATION_TOLERANCE)}]
set faults {}
if {$utilization < $lowest || $utilization > $highest} {
    lappend faults [format "%.1f%% against %s%% to %s%%%s" $utilization $lowest $highest [expr {$routed ? "" : " before routing"}]]
}
if {$pool && ($without_pool < $lowest || $without_pool > $highest)} {
    lappend faults [format "%.1f%% without the spare pool against %s%% to %s%%%s" $without_pool $lowest $highest \
        [expr {$routed ? "" : " before routing"}]]
}
verdict utilization $faults [format " (%.1f%%%s%s)" $utilization \
    [expr {$pool ? [format " with the spare pool, %.1f%% without" $without_pool] : ""}] [expr {$routed ? "" : ", not yet routed"}]]

# SRAMs of a bank row from BLOCK_DIR/bank_row.tcl (the derivative with 256-bit data SRAMs): count, and each at
# the place and in the orientation that its arrangement gives
set bank_row_level [expr {[info exists ::env(SRAM_ARRANGEMENT)] && $::env(SRAM_ARRANGEMENT) ne ""}]
if {$bank_row_level} {
    source [file dirname [info script]]/lib/srams.tcl
    source $::env(BLOCK_DIR)/bank_row.tcl
    set faults {}
    set orient_faults {}
    set counted {}
    foreach inst $macros {
        dict incr counted [[$inst getMaster] getName]
    }
    foreach {master count} {fakeram7_256x256 4 fakeram7_128x64 4} {
        if {![dict exists $counted $master] || [dict get $counted $master] != $count} {
            lappend faults "[expr {[dict exists $counted $master] ? [dict get $counted $master] : 0}] of $master, not $count"
        }
    }
    if {[llength $macros] != 8} {
        lappend faults "[llength $macros] SRAMs, not 8"
    }
    if {[catch {bank_row} places]} {
        lappend faults $places
        set places {}
    }
    foreach place $places {
        lassign $place inst x y orient
        set box [$inst getBBox]
        if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
            lappend faults [format "%s at (%.3f, %.3f), not at (%.3f, %.3f)" [$inst getName] [um [$box xMin]] [um [$box yMin]] $x $y]
        }
        if {[$inst getOrient] ne $orient} {
            lappend orient_faults "[$inst getName] is [$inst getOrient], not $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus]"
        }
    }
    verdict "macro placement" $faults " ([llength $macros] SRAMs, $::env(SRAM_ARRANGEMENT) channels)"
    verdict "macro orientation" $orient_faults
}

if {!$bank_row_level} {
    # SRAMs: count, die, grid, overlap, north edge, bank order
    set faults {}
    set grid [$tech getManufacturingGrid]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set m4_pitch [[$tech findLayer M4] getPitchY]
    set expected {fakeram_256x128 8 fakeram7_128x64 4}
    # On the 3:2 derivative each tag SRAM stands on the north edge over its bank's data SRAM B, TAG_GAP above it.
    set tags_over_data_b [expr {[info exists ::env(TAG_GAP)] && $::env(TAG_GAP) ne ""}]
    set counted {}
    foreach inst $macros {
        dict incr counted [[$inst getMaster] getName]
    }
    foreach {master count} $expected {
        if {![dict exists $counted $master] || [dict get $counted $master] != $count} {
            lappend faults "[expr {[dict exists $counted $master] ? [dict get $counted $master] : 0}] of $master, not $count"
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name lies outside the die"
        }
        set x [$box xMin]
        set y [$box yMin]
        if {$x % $grid || $y % $grid || $x % $site_width || $y % $m4_pitch} {
            lappend faults "$name at ([um $x], [um $y]) is off the site or M4 track grid"
        }
        if {[$box yMax] != [$die yMax] && !($tags_over_data_b && [regexp {[./]u_data_[ab][./]} $name])} {
            lappend faults "$name is not flush with the north edge"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    for {set bank 0} {$bank < 4} {incr bank} {
        foreach inst $macros {
            if {[regexp "^u_bank${bank}\[./\](u_data_a|u_data_b|u_tag)\[./\]" [$inst getName] -> role]} {
                set place($bank,$role) [[$inst getBBox] xMin]
                set sram_box($bank,$role) [$inst getBBox]
            }
        }
    }
    for {set bank 0} {$bank < 4} {incr bank} {
        foreach role {u_data_a u_data_b u_tag} {
            if {![info exists place($bank,$role)]} {
                lappend faults "no SRAM u_bank$bank/$role"
            }
        }
        if {[info exists place($bank,u_data_a)] && [info exists place($bank,u_tag)] && [info exists place($bank,u_data_b)]} {
            if {$tags_over_data_b} {
                foreach role {u_data_a u_data_b} {
                    if {[$sram_box($bank,u_tag) yMin] - [$sram_box($bank,$role) yMax] != round($::env(TAG_GAP) * $dbu)} {
                        lappend faults "data SRAM $role of bank $bank does not stand $::env(TAG_GAP) um under the tag row"
                    }
                }
                if {$place($bank,u_tag) != $place($bank,u_data_b)} {
                    lappend faults "the tag SRAM of bank $bank is not over data SRAM B"
                }
                if {!($place($bank,u_data_a) < $place($bank,u_data_b))} {
                    lappend faults "bank $bank is not data A, data B from west to east"
                }
            } elseif {!($place($bank,u_data_a) < $place($bank,u_tag) && $place($bank,u_tag) < $place($bank,u_data_b))} {
                lappend faults "bank $bank is not data A, tag, data B from west to east"
            }
            if {$bank > 0 && [info exists place([expr {$bank - 1}],u_data_b)] && $place([expr {$bank - 1}],u_data_b) > $place($bank,u_data_a)} {
                lappend faults "bank $bank lies west of bank [expr {$bank - 1}]"
            }
        }
    }
    verdict "macro placement" $faults " ([llength $macros] SRAMs)"

    # SRAM orientation: data A mirrored (pins east), data B and tag upright (pins west)
    set faults {}
    foreach inst $macros {
        set wanted [expr {[regexp {[./]u_data_a[./]} [$inst getName]] ? "MY" : "R0"}]
        if {[$inst getOrient] ne $wanted} {
            lappend faults "[$inst getName] is [$inst getOrient], not $wanted"
        }
    }
    verdict "macro orientation" $faults
}

# Keep-outs: a halo on every SRAM, and no row inside one
set faults {}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $macros {
    set margins [$inst getHalo]
    if {$margins eq "NULL" || [$margins xMin] < $halo || [$margins yMin] < $halo || [$margins xMax] < $halo || [$margins yMax] < $halo} {
        lappend faults "[$inst getName] has no halo of $::env(MACRO_HALO) um"
        continue
    }
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set piece [$row getBBox]
        if {[$piece xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$piece xMax] &&
            [$piece yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$piece yMax]} {
            lappend faults "row [$row getName] enters the halo of [$inst getName]"
        }
    }
}

# Hub edge: on the 3:2 derivative no row lies within HUB_KEEPOUT of the core's south edge, which stands
# 0.54 um inside the die. The core is taken from the die, since a DEF gives it only by its rows.
if {[info exists ::env(HUB_KEEPOUT)] && $::env(HUB_KEEPOUT) ne ""} {
    set keepout_top [expr {[$die yMin] + round((0.54 + $::env(HUB_KEEPOUT)) * $dbu)}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] < $keepout_top} {
            lappend faults "row [$row getName] lies within $::env(HUB_KEEPOUT) um of the hub edge"
        }
    }
}

# Port bands: on a level with BLOCK_DIR/port_bands.tcl, a fence port_band_NAME for each interface that it names,
# at the interface's pins: along the edge the fence overlaps the pins' span, across it no more than PORT_BAND_REACH
# from the die's edge that the pins stand on. Every cell that the band's pattern matches is in the fence's group
# and, once placed, inside the fence.
if {[file exists $::env(BLOCK_DIR)/port_bands.tcl]} {
    source $::env(BLOCK_DIR)/port_bands.tcl
    set band_faults {}
    set cell_count 0
    set farthest 0.0
    set bands [port_bands]
    foreach band $bands {
        lassign $band name pin_pattern cell_pattern
        set region [$block findRegion port_band_$name]
        if {$region eq "NULL"} {
            lappend band_faults "no fence port_band_$name"
            continue
        }
        set boxes [$region getBoundaries]
        if {[llength $boxes] != 1} {
            lappend band_faults "fence port_band_$name has [llength $boxes] boxes, not one"
            continue
        }
        set box [lindex $boxes 0]
        set west 1e12
        set east -1e12
        set sides {}
        foreach bterm [$block getBTerms] {
            if {![regexp $pin_pattern [$bterm getName]]} continue
            set pin [[lindex [$bterm getBPins] 0] getBBox]
            set west [expr {min($west, [$pin xMin])}]
            set east [expr {max($east, [$pin xMax])}]
            lappend sides [expr {[$pin yMin] <= [$die yMin] ? "south" : ([$pin yMax] >= [$die yMax] ? "north" : "other")}]
        }
        set sides [lsort -unique $sides]
        if {[llength $sides] != 1 || $sides eq "other"} {
            lappend band_faults "the pins of $name are not on the south or north edge alone"
            continue
        }
        if {[$box xMax] <= $west || [$box xMin] >= $east} {
            lappend band_faults [format "port_band_%s spans %.2f to %.2f um, off its pins at %.2f to %.2f um" $name \
                [um [$box xMin]] [um [$box xMax]] [um $west] [um $east]]
        }
        set reach [expr {$sides eq "south" ? [um [expr {[$box yMax] - [$die yMin]}]] : [um [expr {[$die yMax] - [$box yMin]}]]}]
        set farthest [expr {max($farthest, $reach)}]
        if {$reach > $::env(PORT_BAND_REACH)} {
            lappend band_faults [format "port_band_%s reaches %.2f um from the %s edge, more than %s um" $name $reach $sides \
                $::env(PORT_BAND_REACH)]
        }
        set group [$block findGroup port_band_$name]
        set members {}
        if {$group ne "NULL"} {
            foreach inst [$group getInsts] {
                dict set members [$inst getName] 1
            }
        }
        foreach inst [$block getInsts] {
            if {![regexp $cell_pattern [string map {\\ ""} [$inst getName]]]} continue
            incr cell_count
            if {![dict exists $members [$inst getName]]} {
                lappend band_faults "[$inst getName] is not in the group port_band_$name"
            }
            if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
                set cell [$inst getBBox]
                if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] \
                    || [$cell yMax] > [$box yMax]} {
                    lappend band_faults "[$inst getName] stands outside port_band_$name"
                }
            }
        }
    }
    verdict "port bands" $band_faults [format " (%d fences, %d cells, the farthest reaching %.2f um from its edge)" \
        [llength $bands] $cell_count $farthest]
}

# South strip: the partial blockage at the strip's density while it stands, and the placed cells within
# the strip. Placement removes the blockage before legalization, so a placed design is judged by its cells
# under the SRAM row, fillers and decaps left out.
set strip_blockage ""
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        set strip_blockage $blockage
    }
}
set figure ""
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        set placed 1
        break
    }
}
if {$strip_blockage ne ""} {
    set area [[$strip_blockage getBBox] getBox]
} else {
    set macro_bottom [[$block getDieArea] yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
        }
    }
    set area [odb::Rect]
    set core [$block getCoreArea]
    $area init [$core xMin] [$core yMin] [$core xMax] $macro_bottom
}
if {$strip_blockage ne "" && [$strip_blockage getMaxDensity] > $::env(STRIP_DENSITY)} {
    lappend faults "the south strip's partial blockage allows more than $::env(STRIP_DENSITY)%"
} elseif {$strip_blockage eq "" && !$placed} {
    lappend faults "no partial blockage of $::env(STRIP_DENSITY)% over the south strip"
} else {
    set cells 0.0
    set rows 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
        lassign [$inst getLocation] x y
        if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
            set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
            set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
        }
    }
    set density [expr {100 * $cells / $rows}]
    set figure [format " (strip %.1f%% full)" $density]
    if {$density > $::env(STRIP_DENSITY)} {
        lappend faults [format "the south strip is %.1f%% full" $density]
    }
}
verdict "keep-outs" $faults $figure

# Spare pool: on a level with SPARE_CELLS, SPARE_CLUSTERS clusters spare_cNN, each of one cell of every type in
# SPARE_CELLS (spare_cNN_TYPE) and the tie cell SPARE_TIE_CELL (spare_cNN_tielo) on its net spare_cNN_tie, which
# carries every input of the cluster's gates and nothing else; every output open. Each cell fixed, on a row's
# sites, outside the rows kept out under the hub's pins, the fences, the SRAMs' halos and the taps, no type
# sequential, and in a database each cell and tie net dont_touch (a DEF does not carry it). Every row site lies
# within SPARE_PITCH um (Manhattan) of a cluster's centre, the reach of a square grid of that pitch, sampled every
# ten sites along every row, so the figure is within half that step of the exact greatest distance.
if {!$pool} {
    puts "SKIP spare pool: [$block getName] has no spare pool (SPARE_CELLS is not set for this level)"
} else {
    set faults {}
    set types [dict create {*}$::env(SPARE_CELLS) tielo $::env(SPARE_TIE_CELL)]
    dict for {kind master} $types {
        if {[regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL|ICG)} $master]} {
            lappend faults "type $kind is the sequential cell $master"
        }
    }
    set sequential 0
    foreach master [lsort -unique [dict values $types]] {
        if {[[ord::get_db] findMaster $master] eq "NULL"} {
            lappend faults "type $master is not in the libraries"
        } elseif {[[[ord::get_db] findMaster $master] isSequential]} {
            set sequential 1
        }
    }
    # Rows by height, taps by row, fences and halos
    set rows_at {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] [$row getSpacing] [$box yMax]]
    }
    set taps_at {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} {
            set box [$inst getBBox]
            dict lappend taps_at [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set fence_boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fence_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set halo_boxes {}
    foreach inst $macros {
        set box [$inst getBBox]
        set margins [$inst getHalo]
        set grow [expr {$margins eq "NULL" ? {0 0 0 0} : [list [$margins xMin] [$margins yMin] [$margins xMax] [$margins yMax]]}]
        lappend halo_boxes [list [$inst getName] [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
            [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
    }
    set keepout_top [expr {[$die yMin] + round((0.54 + $::env(HUB_KEEPOUT)) * $dbu)}]
    proc overlaps {box x0 y0 x1 y1} {
        lassign $box name a b c d
        expr {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1}
    }

    # Cells of the pool, by cluster
    set clusters {}
    set cells 0
    set dont_touch_faults 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        incr cells
        set master [[$inst getMaster] getName]
        if {![regexp {^spare_(c[0-9]+)_([a-z0-9]+)$} $name -> cluster kind] || ![dict exists $types $kind]} {
            lappend faults "$name ($master) is no cell of a cluster"
            continue
        }
        if {$master ne [dict get $types $kind]} {
            lappend faults "$name is $master, not [dict get $types $kind]"
        }
        if {[dict exists $clusters $cluster $kind]} {
            lappend faults "cluster $cluster has two cells $kind"
        }
        dict set clusters $cluster $kind $inst
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {$::env(CHECK_DEF) eq "" && ![$inst isDoNotTouch]} {
            incr dont_touch_faults
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$y0 < $keepout_top} {
            lappend faults "$name stands in the rows kept out under the hub's pins ([um $y0] um)"
        }
        set on_row 0
        if {[dict exists $rows_at $y0]} {
            foreach row [dict get $rows_at $y0] {
                lassign $row row_x0 row_x1 origin spacing row_y1
                if {$x0 >= $row_x0 && $x1 <= $row_x1 && $y1 <= $row_y1 && ($x0 - $origin) % $spacing == 0} {
                    set on_row 1
                }
            }
        }
        if {!$on_row} {
            lappend faults "$name at ([um $x0], [um $y0]) is on no row's sites"
        }
        foreach fence $fence_boxes {
            if {[overlaps $fence $x0 $y0 $x1 $y1]} {
                lappend faults "$name stands in the fence [lindex $fence 0]"
            }
        }
        foreach halo $halo_boxes {
            if {[overlaps $halo $x0 $y0 $x1 $y1]} {
                lappend faults "$name stands in the halo of [lindex $halo 0]"
            }
        }
        if {[dict exists $taps_at $y0]} {
            foreach tap [dict get $taps_at $y0] {
                if {$x0 < [lindex $tap 1] && [lindex $tap 0] < $x1} {
                    lappend faults "$name stands on a tap"
                }
            }
        }
    }
    if {$sequential} {
        lappend faults "a type of the pool is sequential in the libraries"
    }
    if {[dict size $clusters] != $::env(SPARE_CLUSTERS)} {
        lappend faults "[dict size $clusters] clusters, not $::env(SPARE_CLUSTERS)"
    }

    # Each cluster: every type, its tie net on every input of its unused gates and on nothing else, outputs open
    set centres {}
    set spares_in_use 0
    dict for {cluster members} $clusters {
        foreach kind [dict keys $types] {
            if {![dict exists $members $kind]} {
                lappend faults "cluster $cluster has no $kind"
            }
        }
        set x0 1e12
        set y0 1e12
        set x1 -1e12
        set y1 -1e12
        dict for {kind inst} $members {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        if {![dict exists $members tielo]} continue
        set tie_output ""
        foreach iterm [[dict get $members tielo] getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie_output $iterm
            }
        }
        set tie_net [expr {$tie_output eq "" ? "NULL" : [$tie_output getNet]}]
        if {$tie_net eq "NULL" || [$tie_net getName] ne "spare_${cluster}_tie"} {
            lappend faults "the tie cell of cluster $cluster does not drive spare_${cluster}_tie"
            continue
        }
        # A spare whose output drives a net has been wired in by a metal revision, and its inputs may leave the tie
        # net, which then keeps the other spares' inputs.
        set wanted 1
        dict for {kind inst} $members {
            if {$kind eq "tielo"} continue
            set in_use 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
                    [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
                    set in_use 1
                }
            }
            if {$in_use} {
                incr spares_in_use
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[$iterm getNet] eq $tie_net} {
                    incr wanted
                } elseif {!$in_use} {
                    lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on spare_${cluster}_tie"
                }
            }
        }
        if {[llength [$tie_net getITerms]] != $wanted || [llength [$tie_net getBTerms]]} {
            lappend faults "spare_${cluster}_tie reaches [expr {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]]}] pins, not the cluster's $wanted"
        } elseif {$::env(CHECK_DEF) eq "" && ![$tie_net isDoNotTouch]} {
            incr dont_touch_faults
        }
    }
    if {$dont_touch_faults} {
        lappend faults "$dont_touch_faults spare cells or tie nets are not dont_touch"
    }

    # Reach: the greatest distance of a row site from the nearest cluster's centre
    set step [expr {10 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set worst 0
    set worst_at ""
    if {[llength $centres]} {
        dict for {y pieces} $rows_at {
            set middle [expr {$y + ([lindex $pieces 0 4] - $y) / 2.0}]
            set near [lsort -real -index 0 [lmap centre $centres {list [expr {abs([lindex $centre 1] - $middle)}] [lindex $centre 0]}]]
            foreach piece $pieces {
                lassign $piece row_x0 row_x1
                for {set x $row_x0} {$x < $row_x1 + $step} {incr x $step} {
                    set x [expr {min($x, $row_x1)}]
                    set nearest 1e12
                    foreach item $near {
                        if {[lindex $item 0] >= $nearest} break
                        set nearest [expr {min($nearest, [lindex $item 0] + abs($x - [lindex $item 1]))}]
                    }
                    if {$nearest > $worst} {
                        set worst $nearest
                        set worst_at [list $x $middle]
                    }
                }
            }
        }
    }
    set bound [expr {$::env(SPARE_PITCH) * $dbu}]
    if {![llength $centres]} {
        lappend faults "no cluster"
    } elseif {$worst > $bound} {
        lappend faults [format "the row site at (%.2f, %.2f) um lies %.2f um from the nearest cluster's centre, more than %s um" \
            [um [lindex $worst_at 0]] [um [lindex $worst_at 1]] [um $worst] $::env(SPARE_PITCH)]
    }
    verdict "spare pool" $faults [format " (%d clusters of %d types, %d cells, %d in use, every row site within %.1f um of a cluster's centre, bound %s um%s)" \
        [dict size $clusters] [dict size $types] $cells $spares_in_use [um $worst] $::env(SPARE_PITCH) \
        [expr {$::env(CHECK_DEF) eq "" ? "" : "; dont_touch not in a DEF"}]]
}

# Supplies: every cell's supply pins on VDD or VSS, and each grid whole
set faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
# Cells are not on their rows yet after global placement, so the grid is checked as at the floorplan.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -dont_require_terminals} message]} {
        lappend faults "$net grid: $message"
    }
}

# Each SRAM's M4 supply pins take vias from the M5 straps.
foreach net {VDD VSS} {
    set vias {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] && [$box getTechVia] ne "NULL" && [[[$box getTechVia] getBottomLayer] getName] eq "M4"} {
                lappend vias $box
            } elseif {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M4"} {
                lappend vias $box
            }
        }
    }
    foreach inst $macros {
        set outline [$inst getBBox]
        set count 0
        foreach via $vias {
            if {[$via xMin] >= [$outline xMin] && [$via xMax] <= [$outline xMax] &&
                [$via yMin] >= [$outline yMin] && [$via yMax] <= [$outline yMax]} {
                incr count
            }
        }
        if {!$count} {
            lappend faults "[$inst getName] has no via to its $net pins"
        }
    }
}
verdict "supply pins" $faults

# Pins: sides, the hub's order on the south edge, layers
set ::pin_order_only 1
source $::env(BLOCK_DIR)/pins.tcl
set faults {}
set south_pins {}
set layer_faults {}
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend faults "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level < $min_level || $level > $max_level} {
        lappend layer_faults "$name on [[$box getTechLayer] getName]"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] == [$die yMin]} {
        lappend south_pins [list $x $name]
        if {$name ni $south} {
            lappend faults "$name is on the south edge"
        }
    } elseif {[$box yMax] == [$die yMax]} {
        if {$name in $south} {
            lappend faults "$name is not on the south edge"
        }
        if {$name eq "core_clk" && abs($x - ([$die xMin] + [$die xMax]) / 2) > $dbu} {
            lappend faults "core_clk is [um [expr {abs($x - ([$die xMin] + [$die xMax]) / 2)}]] um from the middle of the north edge"
        }
    } else {
        lappend faults "$name is on the west or east edge"
    }
}
set placed_order [lmap item [lsort -integer -index 0 $south_pins] { lindex $item 1 }]
if {$placed_order ne $south} {
    foreach wanted $south placed $placed_order {
        if {$wanted ne $placed} {
            lappend faults "south edge has $placed where the hub order has $wanted"
            break
        }
    }
}
verdict "pin sides and order" $faults " ([llength $south_pins] on the south edge)"

# Routing layers: signals on M2 to M7, the grid up to M9
set faults $layer_faults
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
    lappend faults "the flow routes on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set top_supply [[$tech findLayer $::env(TOP_SUPPLY_LAYER)] getRoutingLevel]
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_supply} {
                lappend faults "[$net getName] has a wire on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict "routing layers" $faults

# Scan: every flop on one of the chains, chains balanced
set faults {}
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^DFF} $master]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    lappend faults "$plain_flops flops have no scan"
}
# The next stage of a chain from a net: the scan flop whose SI it reaches, the lockup latch, or the chain's
# scan_out, looking through the cells with one input and one output that repairs put on the chain's nets. Those are
# the kit's buffers, inverters and delay cells, and setup repair also used a clock inverter (layout R15).
proc chain_step {net chain scan_flops} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                return [list out "" ""]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI" && [dict exists $scan_flops [$inst getName]]} {
                return [list flop [$inst getName] [[$inst findITerm QN] getNet]]
            }
            if {$pin eq "D" && [string match {D[LH]L*} $master]} {
                return [list latch [$inst getName] [[$inst findITerm Q] getNet]]
            }
            set inputs [lmap term [$inst getITerms] {if {[$term isInputSignal]} {set term} else continue}]
            set outputs [lmap term [$inst getITerms] {if {[$term isOutputSignal]} {set term} else continue}]
            if {[$iterm isInputSignal] && [llength $inputs] == 1 && [llength $outputs] == 1} {
                set out [[lindex $outputs 0] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out
                }
            }
        }
    }
    return [list "" "" ""]
}

set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend faults "chain $chain has no scan ports"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    while {1} {
        lassign [chain_step $net $chain $scan_flops] kind inst next
        if {$kind eq "out"} {
            break
        }
        if {$kind eq "flop"} {
            dict incr scan_flops $inst
            incr length
        }
        if {$kind eq "" || $next eq "NULL" || $length > [dict size $scan_flops]} {
            lappend faults "chain $chain breaks after $length flops"
            break
        }
        set net $next
    }
    lappend lengths $length
}
set loose [llength [lmap {name count} $scan_flops { if {$count != 1} { set name } else continue }]]
if {$loose} {
    lappend faults "$loose scan flops are on no chain or on several"
}
if {[llength $lengths] != $::env(SCAN_CHAINS)} {
    lappend faults "[llength $lengths] chains, not $::env(SCAN_CHAINS)"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.01 * [tcl::mathfunc::max {*}$lengths]} {
    lappend faults "chains of $lengths flops differ by more than 1%"
}
verdict "scan chains" $faults " ([llength $lengths] chains of [join [lsort -integer -unique $lengths] { to }] flops)"

puts "check of $source: $failures failed"
if {$failures} {
    exit 1
}
