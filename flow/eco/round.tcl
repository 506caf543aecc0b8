# Timing ECO round on a routed database

set here [file dirname [info script]]
set ::clock_tree_built 1
# Functional mode as sign-off times it, with scan_en held low, since shift mode has scenes of its own. Left
# free, scan_en's paths into the scan enables of the fab_clk registers were the worst ends on R16 at 1000 ps,
# and the resizer gave up on them before it reached the paths that sign-off does time.
set ::SIGNOFF_MODE func
source $here/../lib/setup.tcl
set start_time [clock seconds]
set round $::env(ECO_ROUND)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

proc is_standard_cell {master} {
    expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}
        && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

# Master, place and orientation of every standard cell
proc snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[is_standard_cell [$inst getMaster]]} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $cells
}

# Extracted timing at the ECO period
# One set of extraction rules serves both corners.
source $here/../lib/modes.tcl
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
source $here/../lib/modes.tcl
set stage eco_${round}_before
source $here/../lib/report_stage.tcl

# Budget
# The budget counts the standard cells of the frozen database, as round 1 finds them. Taps, fillers and
# decaps are left out because they carry no logic and fillers are placed anew in every round.
set before [snapshot $block]
set budget_file $reports/eco_budget.txt
if {$round == 1} {
    set base [dict size $before]
    set limit [expr {int(floor($base * $::env(ECO_BUDGET_PCT) / 100.0))}]
    set out [open $budget_file w]
    puts $out "base $base limit $limit percent $::env(ECO_BUDGET_PCT)"
    close $out
}
lassign [exec cat $budget_file] - base - limit
set earlier [dict create]
for {set previous 1} {$previous < $round} {incr previous} {
    foreach line [split [string trim [exec cat $reports/eco_$previous.touched.tsv]] "\n"] {
        if {$line ne "" && ![string match "#*" $line]} {
            dict set earlier [lindex [split $line "\t"] 1] 1
        }
    }
}

# Does the round need a change
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set needed [expr {[file size $reports/$stage.electrical.rpt] > 0}]
foreach scene [sta::scenes] {
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $setup_margin
        || [sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $hold_margin} {
        set needed 1
    }
}

set touched {}
if {$needed} {
    # Clock tree, registers and logic stay as frozen
    # The marks are taken off again before the database is written, so that it differs only by the repairs.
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
    remove_fillers
    global_route -start_incremental

    # The round's fix, chosen for the cause of its class of misses
    source $here/fix_$::env(ECO_FIX).tcl

    # Legalization of new and resized cells
    # Every cell that the repairs left as it was is locked, so that the legalizer moves only the others.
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

    # Touched cells: added, removed, resized, threshold-swapped, moved
    set after [snapshot $block]
    dict for {name entry} $after {
        if {![dict exists $before $name]} {
            lappend touched [list added $name - [lindex $entry 0]]
            continue
        }
        set old [dict get $before $name]
        set old_master [lindex $old 0]
        set new_master [lindex $entry 0]
        if {$old_master ne $new_master} {
            set old_base [regsub {_ASAP7_75t_(R|L|SL)$} $old_master ""]
            set new_base [regsub {_ASAP7_75t_(R|L|SL)$} $new_master ""]
            lappend touched [list [expr {$old_base eq $new_base ? "threshold" : "resized"}] $name $old_master $new_master]
        } elseif {$old ne $entry} {
            lappend touched [list moved $name [join [lrange $old 1 end] ,] [join [lrange $entry 1 end] ,]]
        }
    }
    dict for {name entry} $before {
        if {![dict exists $after $name]} {
            lappend touched [list removed $name [lindex $entry 0] -]
        }
    }
}

# List of touched cells and the running total
set total $earlier
foreach change $touched {
    dict set total [lindex $change 1] 1
}
set out [open $reports/eco_$round.touched.tsv w]
puts $out "# change\tinstance\tfrom\tto"
foreach change $touched {
    puts $out [join $change "\t"]
}
close $out
set counts {}
foreach kind {added removed resized threshold moved} {
    lappend counts "$kind [llength [lsearch -all -index 0 $touched $kind]]"
}
set line [format "eco round %s: %s; %d cells this round, %d in all rounds against a limit of %d (%s%% of %d standard cells)" \
    $round [expr {$needed ? [join $counts ", "] : "no change needed"}] [llength $touched] [dict size $total] $limit \
    $::env(ECO_BUDGET_PCT) $base]
puts $line
if {[dict size $total] > $limit} {
    puts "ERROR: eco round $round would touch [dict size $total] cells, over the budget of $limit"
    exit 1
}

# Threshold share against the cap
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_standard_cell $master]} {
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
append line [format "; SLVT %.1f%% of %d cells" $slvt_pct $cells]
if {$slvt_pct > $::env(ECO_SLVT_CAP_PCT)} {
    puts "ERROR: eco round $round leaves SLVT at [format %.1f $slvt_pct]%, over the cap of $::env(ECO_SLVT_CAP_PCT)%"
    exit 1
}

if {$needed} {
    # Routing of the touched nets
    # Their old wires are destroyed so that the router connects the moved and new pins afresh.
    set nets [dict create]
    foreach change $touched {
        set inst [$block findInst [lindex $change 1]]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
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
    append line "; [dict size $nets] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_${round}_route_drc.rpt -verbose 1
    check_antennas

    # Fillers, supplies and the router's rule check
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    set drc_report $reports/eco_${round}_drc.rpt
    drt::check_drc -output_file $drc_report
    set markers [llength [regexp -all -inline {violation type:} [exec cat $drc_report]]]
    append line "; $markers router rule markers"
    foreach object $kept {
        $object setDoNotTouch 0
    }
}

# The database and DEF go out before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/eco_$round.odb
write_def $::env(RESULTS_DIR)/eco_$round.def
write_verilog $::env(RESULTS_DIR)/eco_$round.v

if {$needed} {
    source $here/../lib/modes.tcl
    extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
    source $here/../lib/modes.tcl
    set stage eco_$round
    source $here/../lib/report_stage.tcl
}

append line [format "; %d s" [expr {[clock seconds] - $start_time}]]
set out [open $reports/eco_$round.budget.rpt w]
puts $out $line
close $out
puts $line
