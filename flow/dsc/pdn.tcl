# dsc power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SRAM band and the tag row at its top
set band_bottom [expr {[[$block getDieArea] yMax] / double($dbu)}]
set tag_bottom $band_bottom
set sram_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin] / double($dbu))}]
        lappend sram_masters [$master getName]
    }
    if {[$master getName] eq "fakeram7_128x64"} {
        set tag_bottom [expr {min($tag_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
set pitch 5.4
set strip_straps [expr {int(floor($band_bottom / $pitch))}]
set tag_first [expr {int(ceil(($tag_bottom - $::env(MACRO_HALO) - 0.513) / $pitch))}]
set data_straps [expr {($tag_first - $strip_straps) / 2}]

define_pdn_grid -name core -voltage_domains CORE

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 and M6 straps
# M5 runs over the whole block and meets the rails and the SRAMs' M4 supply pins.
# M6 is dense over the logic strip and half as dense over the data SRAMs, where the crossbar runs on it.
# Over the tag row it is dense again: each tag SRAM draws about 4.5 mW in the workload, and with M6 at the
# data SRAMs' pitch its current ran up to 20 um along the thin M5 straps, which gave most of the IR drop.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513 \
    -number_of_straps $strip_straps
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {2 * $pitch}] \
    -offset [expr {$strip_straps * $pitch + 0.513}] -number_of_straps $data_straps
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch \
    -offset [expr {$tag_first * $pitch + 0.513}]

# M7 posts under the mesh
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

# M8 and M9 mesh
# The SRAM band draws about 2.7 W/mm2 with its logic, so M8 there takes the layer's widest strap
# (2 um) at 0.6 times the pitch of the strip. Wide M8 and M9 wires need 1 um of spacing.
set band_straps [expr {int(ceil(($band_bottom - 2.0) / 10.8))}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -number_of_straps $band_straps
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.24 -pitch 6.48 -offset [expr {$band_straps * 10.8 + 2.0}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0

# Vias
# The cut pitches keep V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# M5 straps that only graze an SRAM's edge get no via to its M4 pins, and pdngen reports each one.
suppress_message PDN 110
pdngen
