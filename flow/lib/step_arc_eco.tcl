# Port-arc ECO step, for a level that holds its port arcs to a reference layout's (PORT_ARC_SDC): rounds of repair
# on the routed database, timed on extracted wires, each legalized and routed again by its touched nets. The global
# route step pads and sizes on estimated wires, and on trial A7 the extracted clock then reached the port registers
# about 28 ps earlier at SS than estimated, which left 2,562 arcs outside R15's 20 ps.
#
# A round pads the ends that miss their hold target and sizes those that miss their setup target, by the resizer
# in place: the clock tree, the registers and the logic stay, and only new and resized cells may move. The targets'
# bounds give way by the flow's own margins (flow/lib/arc_constraints.py), which the repairs here keep: setup by
# ARC_ECO_SETUP_MARGIN where it is set, else HOLD_SETUP_MARGIN, and hold by HOLD_SLACK_MARGIN. Rounds stop when the
# arcs modes meet both, or after ARC_ECO_ROUNDS.

set here [file dirname [info script]]
set ::clock_tree_built 1
source $here/setup.tcl
set_propagated_clock [all_clocks]
set ::port_arc_modes 1
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set setup_margin [expr {[info exists ::env(ARC_ECO_SETUP_MARGIN)] ? $::env(ARC_ECO_SETUP_MARGIN) : $::env(HOLD_SETUP_MARGIN)}]
set hold_margin $::env(HOLD_SLACK_MARGIN)

proc arc_scene_slack {} {
    set worst {}
    foreach scene [sta::scenes] {
        if {![string match arcs_* [$scene name]]} continue
        lappend worst [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    return $worst
}

proc cell_state {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
    return $cells
}

set summary [open $reports/5_3_arc_eco.rounds.rpt w]
for {set round 1} {$round <= $::env(ARC_ECO_ROUNDS)} {incr round} {
    source $here/modes.tcl
    extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
    source $here/modes.tcl
    lassign [arc_scene_slack] slow_setup slow_hold fast_setup fast_hold
    set line [format "arc eco round %d before: arcs_slow setup %.1f hold %.1f, arcs_fast setup %.1f hold %.1f ps" \
        $round $slow_setup $slow_hold $fast_setup $fast_hold]
    if {min($slow_setup, $fast_setup) >= $setup_margin && min($slow_hold, $fast_hold) >= $hold_margin} {
        puts $summary "$line; every arc meets its target"
        puts "$line; every arc meets its target"
        break
    }

    # Clock tree and registers stay
    set kept {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend kept $net
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend kept [$iterm getInst]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential]} {
            lappend kept $inst
        }
    }
    foreach object $kept {
        $object setDoNotTouch 1
    }
    keep_logic_in_repairs
    foreach {layers share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layers $share
    }
    set before [cell_state $block]
    global_route -start_incremental

    repair_setup_in_place $setup_margin
    set delay_cells [get_lib_cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] ? $::env(HOLD_DELAY_CELLS) : "*/HB*xp67_ASAP7_75t_R"}]]
    unset_dont_use $delay_cells
    repair_hold_misses $hold_margin -setup_margin $setup_margin {*}$::in_place_repair_options
    set_dont_use $delay_cells

    # Only new and resized cells move in legalization.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Nets of added, resized and moved cells are routed afresh.
    set after [cell_state $block]
    set touched 0
    set added 0
    set nets [dict create]
    dict for {name entry} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
        incr touched
        if {![dict exists $before $name]} {
            incr added
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/5_3_arc_eco_${round}_drc.rpt -verbose 1
    check_antennas
    foreach object $kept {
        $object setDoNotTouch 0
    }
    append line [format "; %d cells touched (%d added), %d nets routed again" $touched $added [dict size $nets]]
    puts $summary $line
    puts $line
}
close $summary

# The database and DEF go out before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/5_3_arc_eco.odb
write_def $::env(RESULTS_DIR)/5_3_arc_eco.def

set stage 5_3_arc_eco
source $here/report_extracted.tcl
