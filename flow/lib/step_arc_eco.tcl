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

# Timing pin of a database pin
proc timing_pin {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Padding that a late end does not need
# The flow's hold repair pads an input that reaches two registers ahead of the fork when both branches miss hold,
# and the branch that needed less then misses its setup target; a hold cell of a whole HB1xp67 also overshoots the
# earliest target of an output by up to 30 ps at SS. A hold cell whose loads all miss their setup target takes the
# next faster cell of the list, and loads that still miss move to the cell's input net, for as long as hold keeps the
# margin in every scene. Cells left without a load are taken out. Returns the cells whose pins moved.
proc trim_padding {block setup_margin hold_margin faster} {
    set rewired {}
    set swapped 0
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]] || ![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL"} continue
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set late [lmap iterm $loads {
            expr {[get_property [timing_pin $iterm] slack_max] < $setup_margin ? $iterm : [continue]}
        }]
        if {![llength $late]} continue

        # Faster cell
        set pin [timing_pin [$inst findITerm Y]]
        if {[llength $late] == [llength $loads]} {
            foreach name $faster {
                set master [$inst getMaster]
                set slack [get_property $pin slack_max]
                $inst swapMaster [[ord::get_db] findMaster $name]
                if {[get_property $pin slack_min] < $hold_margin || [get_property $pin slack_max] <= $slack} {
                    $inst swapMaster $master
                    continue
                }
                incr swapped
                if {[get_property $pin slack_max] >= $setup_margin} break
            }
            set late [lmap iterm $loads {
                expr {[get_property [timing_pin $iterm] slack_max] < $setup_margin ? $iterm : [continue]}
            }]
            if {![llength $late]} continue
        }

        # Loads past the cell
        # The registers and the kept output drivers are dont_touch for the repairs, but their inputs may move to
        # another net.
        set touch {}
        foreach iterm $late {
            lappend touch [$iterm getInst] [[$iterm getInst] isDoNotTouch]
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
        }
        set holds [lmap iterm $late {get_property [timing_pin $iterm] slack_min}]
        if {[tcl::mathfunc::min {*}$holds] < $hold_margin} {
            foreach iterm $late {
                $iterm disconnect
                $iterm connect $output
            }
        } else {
            foreach iterm [concat [$input getITerms] [$output getITerms]] {
                dict set rewired [[$iterm getInst] getName] 1
            }
        }
        foreach {load state} $touch {
            $load setDoNotTouch $state
        }
    }

    # Hold cells left without a load
    set unloaded {}
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ![llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
            lappend unloaded $inst
        }
    }
    foreach inst $unloaded {
        set output [[$inst findITerm Y] getNet]
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL"} {
            foreach iterm [$input getITerms] {
                dict set rewired [[$iterm getInst] getName] 1
            }
        }
        dict unset rewired [$inst getName]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
    puts "padding trimmed: $swapped cells made faster, [dict size $rewired] cells rewired, [llength $unloaded] hold cells taken out"
    return $rewired
}

# Fine padding at the output drivers
# The resizer pads with a whole HB1xp67, 30 to 45 ps at SS, and leaves an output early where that would make it late
# (ahb_hrdata[20] on trial B3, 6 ps early with 28 ps to spare at its latest). Such an output takes buffers of the
# list, the slowest that keeps the setup margin first, before its kept driver. Returns how many it added.
proc pad_finely {block setup_margin hold_margin buffers} {
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        if {$input eq "" || [llength [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] != 1} continue
        set pin [timing_pin $input]
        set state [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        for {set count 0} {$count < 3} {incr count} {
            if {[get_property $pin slack_min] >= $hold_margin || [get_property $pin slack_max] < $setup_margin} break
            set kept 0
            foreach cell $buffers {
                set upstream [$input getNet]
                set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_fine]]
                if {[get_property $pin slack_max] >= $setup_margin} {
                    set kept 1
                    incr added
                    break
                }
                # Undone by hand: the buffer's net ends at a dont_touch driver.
                set output [$input getNet]
                $input disconnect
                $input connect $upstream
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
            }
            if {!$kept} break
        }
        $inst setDoNotTouch $state
    }
    puts "fine padding: $added buffers added before output drivers"
    return $added
}

# Faster cells for padding that a late end does not need, from the slowest
set faster_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set fine_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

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

    set rewired [trim_padding $block $setup_margin $hold_margin $faster_cells]

    repair_setup_in_place $setup_margin
    set delay_cells [get_lib_cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] ? $::env(HOLD_DELAY_CELLS) : "*/HB*xp67_ASAP7_75t_R"}]]
    unset_dont_use $delay_cells
    repair_hold_misses $hold_margin -setup_margin $setup_margin {*}$::in_place_repair_options
    set_dont_use $delay_cells
    dict for {name moved} [trim_padding $block $setup_margin $hold_margin $faster_cells] {
        dict set rewired $name $moved
    }
    pad_finely $block $setup_margin $hold_margin $fine_cells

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
        if {[dict exists $before $name] && [dict get $before $name] eq $entry && ![dict exists $rewired $name]} continue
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
