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
source $::env(BLOCK_DIR)/bank_row.tcl
foreach place [bank_row] {
    lassign $place inst x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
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
