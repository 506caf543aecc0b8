# dsc_3x2 floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# As on the 2:1 block, the die snaps to the site width and to 2.16 um in height, the core stands two
# rows inside the die on the south, west and east, and it reaches the north edge, where the tag SRAMs
# sit flush.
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
# The eight data SRAMs stand side by side, since two of them stacked are taller than the core. Each
# bank is data SRAM A (pins east), a channel and data SRAM B (pins west), as on the 2:1 block. The
# channel is too narrow for the tag SRAM, which stands on the north edge over data SRAM B with its
# pins west. Its read data then leaves beside the data SRAMs' address pins, which sit at their top
# edge, and the bank logic fills the channel and the space over data SRAM A. The middle gap takes
# the north edge's clock, reset and AHB-Lite pins, the two side gaps the notice and scan pins.
set channel $::env(BANK_CHANNEL)
set bridge_gap $::env(BRIDGE_GAP)
set data_width [width_um [bank_sram 0 u_data_a]]
set data_height [height_um [bank_sram 0 u_data_a]]
set bank_width [expr {2 * $data_width + $channel}]
set spare [expr {$die_width - 2 * $margin - 4 * $bank_width}]
set side_gap [expr {($spare - $bridge_gap) / 2}]
if {$side_gap < 2 * $::env(MACRO_HALO)} {
    error "the die is [format %.2f $die_width] um wide and the bank row needs [format %.2f [expr {4 * $bank_width + $bridge_gap + 4 * $::env(MACRO_HALO) + 2 * $margin}]] um"
}
set gaps [list 0 $side_gap $bridge_gap $side_gap]

# The tag row (ten height steps) and the gap under it (one) keep the data SRAMs' pins on M4 tracks.
set tag_height [height_um [bank_sram 0 u_tag]]
set data_bottom [expr {$die_height - $tag_height - $::env(TAG_GAP) - $data_height}]
set x $margin
for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {$x + [lindex $gaps $bank]}]
    set data_a [bank_sram $bank u_data_a]
    set data_b [bank_sram $bank u_data_b]
    set tag [bank_sram $bank u_tag]

    set a_x [expr {round($x / $site_width) * $site_width}]
    set b_x [expr {round(($x + $data_width + $channel) / $site_width) * $site_width}]
    set tag_y [expr {$die_height - $tag_height}]

    place_macro -macro_name [$data_a getName] -location [list $a_x $data_bottom] -orientation MY -exact
    place_macro -macro_name [$data_b getName] -location [list $b_x $data_bottom] -orientation R0 -exact
    place_macro -macro_name [$tag getName] -location [list $b_x $tag_y] -orientation R0 -exact
    foreach inst [list $data_a $data_b $tag] {
        $inst setPlacementStatus FIRM
    }
    set x [expr {$x + $bank_width}]
}

# Rows and taps
# The top row would put its rail across the north edge, so it goes. The rows right under the hub's pins
# go too, so that the pins' first wires don't compete with cell pins there.
set keepout_top [expr {round(($margin + $::env(HUB_KEEPOUT)) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] >= [[$block getDieArea] yMax] || [$box yMax] <= $keepout_top} {
        odb::dbRow_destroy $row
    }
}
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
# Below the data SRAMs, the return, fill and request buses run to the hub edge. A partial blockage holds
# the cells there at the strip's density while global placement spreads them.
set macro_bottom $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
create_blockage -region [list $margin [expr {$margin + $::env(HUB_KEEPOUT)}] [expr {$die_width - $margin}] [expr {$macro_bottom - $halo}]] \
    -max_density $::env(STRIP_DENSITY)
