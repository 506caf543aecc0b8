# dsc_w256 bank row: the place and orientation of each SRAM, which the floorplan applies and the floorplan check
# compares. SRAM_ARRANGEMENT single gives each bank a channel of its own in R15's bank span, so the north pins
# keep the gaps that they had there. SRAM_ARRANGEMENT shared mirrors banks 0 and 1, and 2 and 3, about one wide
# channel each, with both tags at its top, beside the bridge gap and side gaps of twice the halo.

proc bank_row {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_width [expr {[$die xMax] / double($dbu)}]
    set die_height [expr {[$die yMax] / double($dbu)}]
    set site_width 0.054
    set margin 0.54
    set halo $::env(MACRO_HALO)
    set bridge_gap 20.0
    set data_width [width_um [bank_sram 0 u_data]]
    set tag_width [width_um [bank_sram 0 u_tag]]
    set core_width [expr {$die_width - 2 * $margin}]
    set places {}

    switch $::env(SRAM_ARRANGEMENT) {
        single {
            # R15's banks: two 256x128 and a 30 um channel each
            set r15_bank [expr {2 * 16.72 + 30.0}]
            set side_gap [expr {($core_width - 4 * $r15_bank - $bridge_gap) / 2}]
            set channel [expr {$r15_bank - $data_width}]
            set x $margin
            foreach bank {0 1 2 3} gap [list 0 $side_gap $bridge_gap $side_gap] {
                set x [expr {$x + $gap}]
                set tag_x [expr {$x + $data_width + ($channel - $tag_width) / 2}]
                if {$bank < 2} {
                    lappend places [list $bank u_data $x MY] [list $bank u_tag $tag_x R0]
                } else {
                    set tag_x [expr {$x + ($channel - $tag_width) / 2}]
                    lappend places [list $bank u_data [expr {$x + $channel}] R0] [list $bank u_tag $tag_x MY]
                }
                set x [expr {$x + $r15_bank}]
            }
        }
        shared {
            set side_gap [expr {2 * $halo}]
            set channel [expr {($core_width - 4 * $data_width - $bridge_gap - 2 * $side_gap) / 2}]
            # Each tag stands as far from its data SRAM as on R15, which leaves the channel's middle, where R15's
            # scan and notice pins come down, free.
            set tag_gap [expr {(30.0 - $tag_width) / 2}]
            set x [expr {$margin + $side_gap}]
            foreach pair {0 1} {
                set west [expr {2 * $pair}]
                set east [expr {$west + 1}]
                lappend places [list $west u_data $x MY] \
                    [list $west u_tag [expr {$x + $data_width + $tag_gap}] R0] \
                    [list $east u_tag [expr {$x + $data_width + $channel - $tag_gap - $tag_width}] MY] \
                    [list $east u_data [expr {$x + $data_width + $channel}] R0]
                set x [expr {$x + 2 * $data_width + $channel + $bridge_gap}]
            }
        }
        default {
            error "SRAM_ARRANGEMENT is $::env(SRAM_ARRANGEMENT), not single or shared"
        }
    }

    set result {}
    foreach place $places {
        lassign $place bank role x orient
        set inst [bank_sram $bank $role]
        set x [expr {round($x / $site_width) * $site_width}]
        set y [expr {$die_height - [height_um $inst]}]
        lappend result [list $inst $x $y $orient]
    }
    return $result
}
