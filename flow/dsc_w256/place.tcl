# dsc_w256 global placement

source [file dirname [info script]]/../lib/srams.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SRAMs and pins stay where the floorplan put them.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Bank output bands
# All 256 read data pins of a data SRAM leave its pin edge in the lowest 37 um, so each bank's output register
# stands in a fence along that stretch, as deep as the registers need at BANK_BAND_DENSITY.
set halo $::env(MACRO_HALO)
set read_span 37.0
for {set bank 0} {$bank < 4} {incr bank} {
    set sram [bank_sram $bank u_data]
    set box [$sram getBBox]
    set band_cells {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[regexp "^u_bank${bank}\\.res_data\\\[" [string map {\\ ""} [$inst getName]]]} {
            lappend band_cells $inst
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        }
    }
    set width [expr {ceil($area / $read_span / $::env(BANK_BAND_DENSITY) / 0.054) * 0.054}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    if {[$sram getOrient] eq "MY"} {
        set west [expr {[$box xMax] / double($dbu) + $halo}]
        set east [expr {$west + $width}]
    } else {
        set east [expr {[$box xMin] / double($dbu) - $halo}]
        set west [expr {$east - $width}]
    }
    set region [odb::dbRegion_create $block bank_band_$bank]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round(($bottom + $read_span) * $dbu)}]
    set group [odb::dbGroup_create $region bank_band_$bank]
    foreach inst $band_cells {
        $group addInst $inst
    }
    puts [format "bank band %d: %d registers in %.2f to %.2f um, %.1f to %.1f um" $bank [llength $band_cells] \
        $west $east $bottom [expr {$bottom + $read_span}]]
}

# Port bands
# The port registers of each interface stand in a fence at its own pins, as the 3:2 derivative's return registers
# do along its south edge: in W6, without fences, ret1_data[31] left its register 707 ps after the clock edge
# against R15's 428 ps, across 110 um of wire. A band is as wide as its interface's pins, at least
# PORT_BAND_MIN_WIDTH, and as deep as its registers need
# at PORT_BAND_DENSITY, in whole rows from the edge inwards. port_bands.tcl names the interfaces.
source [file dirname [info script]]/port_bands.tcl
set rows [lsort -real -index 1 [lmap row [$block getRows] {list $row [expr {[[$row getBBox] yMin] / double($dbu)}]}]]
set row_height [expr {[[[lindex $rows 0 0] getSite] getHeight] / double($dbu)}]
foreach band [port_bands] {
    lassign $band name pin_pattern cell_pattern least_width
    set west 1e9
    set east -1e9
    set edges {}
    foreach bterm [$block getBTerms] {
        if {[regexp $pin_pattern [$bterm getName]]} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set west [expr {min($west, [$box xMin] / double($dbu))}]
            set east [expr {max($east, [$box xMax] / double($dbu))}]
            lappend edges [expr {[$box yMin] == 0 ? "south" : "north"}]
        }
    }
    if {[llength [lsort -unique $edges]] != 1} {
        error "port band $name: its pins are not on one edge"
    }
    set edge [lindex $edges 0]
    set cells {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[regexp $cell_pattern [string map {\\ ""} [$inst getName]]]} {
            lappend cells $inst
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        }
    }
    if {![llength $cells]} {
        error "port band $name: no cell matches $cell_pattern"
    }
    # The band is centred on its pins' middle and starts at the row nearest to its edge whose stretch holds it;
    # where the SRAMs cut that row short, the band moves along it into the stretch.
    set middle [expr {($west + $east) / 2}]
    set width [expr {max($east - $west, $::env(PORT_BAND_MIN_WIDTH), $least_width eq "" ? 0 : $least_width)}]
    set start ""
    foreach row [expr {$edge eq "south" ? $rows : [lreverse $rows]}] {
        lassign $row row_object y
        set box [$row_object getBBox]
        set row_west [expr {[$box xMin] / double($dbu)}]
        set row_east [expr {[$box xMax] / double($dbu)}]
        if {$row_east - $row_west < $width || $row_east < $middle - $width || $row_west > $middle + $width} continue
        set centre [expr {min(max($middle, $row_west + $width / 2), $row_east - $width / 2)}]
        set west [expr {ceil(($centre - $width / 2) / 0.054) * 0.054}]
        set east [expr {floor(($centre + $width / 2) / 0.054) * 0.054}]
        set start $y
        break
    }
    if {$start eq ""} {
        error "port band $name: no row near its pins holds $width um"
    }
    set depth [expr {ceil($area / ($east - $west) / $::env(PORT_BAND_DENSITY) / $row_height) * $row_height}]
    set bottom [expr {$edge eq "south" ? $start : $start + $row_height - $depth}]
    set region [odb::dbRegion_create $block port_band_$name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round(($bottom + $depth) * $dbu)}]
    set group [odb::dbGroup_create $region port_band_$name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "port band %s: %d cells in %.2f to %.2f um, %.2f to %.2f um (%s edge)" $name [llength $cells] \
        $west $east $bottom [expr {$bottom + $depth}] $edge]
}

# Spare-cell pool, placed and fixed before the logic
source [file dirname [info script]]/../lib/spares.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Slew, load and fanout
estimate_parasitics -placement
repair_design
