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

# Spare-cell pool, placed and fixed before the logic
source [file dirname [info script]]/../lib/spares.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Slew, load and fanout
estimate_parasitics -placement
repair_design
