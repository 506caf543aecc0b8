# dsc bank row: the place and orientation of each SRAM, which the floorplan applies
# Each bank is data SRAM A (pins east), a channel, and data SRAM B (pins west). The gap between
# banks 1 and 2 holds the register bridge and needs rows of 16 um between the halos, so it takes
# 20 um; the rest of the spare width goes in equal parts to the gaps between banks 0 and 1 and
# between banks 2 and 3, which carry routes only.

proc bank_row {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set site_width 0.054
    set margin 0.54
    set places {}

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

        lappend places [list $data_a $a_x [expr {$die_height - [height_um $data_a]}] MY] \
            [list $data_b $b_x [expr {$die_height - [height_um $data_b]}] R0] \
            [list $tag $tag_x [expr {$die_height - [height_um $tag]}] R0]
        set x [expr {$x + $bank_width}]
    }
    return $places
}
