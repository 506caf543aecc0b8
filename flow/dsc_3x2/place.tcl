# dsc_3x2 global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SRAMs and pins stay where the floorplan put them.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Return bands
# Each port's return registers stand in a fence right over its own return pins, so that the crossbar turns
# into the hub's order above them and no return bit runs along the edge. On trial F2 the placer spread port
# 1's registers from 21.5 to 187 um against pins from 1 to 50 um. A fence is as wide as the port's return
# pins and as deep as the registers need at RETURN_BAND_DENSITY, in whole rows from the lowest row up.
set lowest_row [lindex [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]] 0 0]
set row_height [expr {[[$lowest_row getSite] getHeight] / double($dbu)}]
set band_bottom [expr {[[$lowest_row getBBox] yMin] / double($dbu)}]
for {set port 0} {$port < 4} {incr port} {
    set west 1e9
    set east -1e9
    foreach bterm [$block getBTerms] {
        if {[regexp "^ret${port}_" [$bterm getName]]} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set west [expr {min($west, [$box xMin] / double($dbu))}]
            set east [expr {max($east, [$box xMax] / double($dbu))}]
        }
    }
    set band_cells {}
    set area 0.0
    set pattern [format {^u_return_xbar\.(g_port\[%d\]\.(data|tag)_q|ret_(valid|err)\[%d\])} $port $port]
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend band_cells $inst
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        }
    }
    set depth [expr {ceil($area / ($east - $west) / $::env(RETURN_BAND_DENSITY) / $row_height) * $row_height}]
    set region [odb::dbRegion_create $block return_band_$port]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($band_bottom * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round(($band_bottom + $depth) * $dbu)}]
    set group [odb::dbGroup_create $region return_band_$port]
    foreach inst $band_cells {
        $group addInst $inst
    }
    puts [format "return band %d: %d registers in %.1f to %.1f um, %.2f um deep" $port [llength $band_cells] $west $east $depth]
}

# Spare-cell pool, placed and fixed before the logic
source [file dirname [info script]]/../lib/spares.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Slew, load and fanout
estimate_parasitics -placement
repair_design
