# dsc floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The die is snapped to the site width and to 2.16 um in height (eight rows, 45 M4 tracks),
# so that SRAMs flush with the north edge keep their M4 pins on tracks. The core stands two rows
# inside the die on the south, west and east, which keeps the outer rails inside it. It reaches the
# north edge because the SRAMs sit flush with it.
set site_width 0.054
set height_step 2.16
set margin 0.54
set die_width [expr {round($::env(DIE_WIDTH) / $site_width) * $site_width}]
set die_height [expr {round($::env(DIE_HEIGHT) / $height_step) * $height_step}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] $die_height] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAMs
source [file dirname [info script]]/../lib/srams.tcl

# Bank row
# Each bank is data SRAM A (pins east), a channel, and data SRAM B (pins west). The gap between
# banks 1 and 2 holds the register bridge and needs rows of 16 um between the halos, so it takes
# 20 um; the rest of the spare width goes in equal parts to the gaps between banks 0 and 1 and
# between banks 2 and 3, which carry routes only.
set channel $::env(BANK_CHANNEL)
set data_width [width_um [bank_sram 0 u_data_a]]
set bank_width [expr {2 * $data_width + $channel}]
set spare [expr {$die_width - 2 * $margin - 4 * $bank_width}]
set bridge_gap 20.0
set side_gap [expr {($spare - $bridge_gap) / 2}]
if {$side_gap < 2 * $::env(MACRO_HALO)} {
    error "the die is [format %.2f $die_width] um wide and the bank row needs [format %.2f [expr {4 * $bank_width + $bridge_gap + 4 * $::env(MACRO_HALO) + 2 * $margin}]] um"
}
set gaps [list 0 $side_gap $bridge_gap $side_gap]

set x $margin
for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {$x + [lindex $gaps $bank]}]
    set data_a [bank_sram $bank u_data_a]
    set data_b [bank_sram $bank u_data_b]
    set tag [bank_sram $bank u_tag]

    set a_x [expr {round($x / $site_width) * $site_width}]
    set b_x [expr {round(($x + $data_width + $channel) / $site_width) * $site_width}]
    set tag_x [expr {round(($x + $data_width + ($channel - [width_um $tag]) / 2) / $site_width) * $site_width}]

    place_macro -macro_name [$data_a getName] -location [list $a_x [expr {$die_height - [height_um $data_a]}]] \
        -orientation MY -exact
    place_macro -macro_name [$data_b getName] -location [list $b_x [expr {$die_height - [height_um $data_b]}]] \
        -orientation R0 -exact
    place_macro -macro_name [$tag getName] -location [list $tag_x [expr {$die_height - [height_um $tag]}]] \
        -orientation R0 -exact
    foreach inst [list $data_a $data_b $tag] {
        $inst setPlacementStatus FIRM
    }
    set x [expr {$x + $bank_width}]
}

# Rows and taps
# The top row would put its rail across the north edge, so it goes.
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] >= [[$block getDieArea] yMax]} {
        odb::dbRow_destroy $row
    }
}
# Row pieces narrower than 14 um beside a macro would get no tap, so they are dropped.
set halo $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Halos
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    }
}

# South strip
# The crossbar, fill and request buses cross the strip under the SRAMs. A partial blockage
# holds the cells there below 60% so that the buses find tracks on M4 and M6.
set macro_bottom $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
create_blockage -region [list $margin $margin [expr {$die_width - $margin}] [expr {$macro_bottom - $halo}]] \
    -max_density $::env(STRIP_DENSITY)
