# Sizing along the failing paths of one class of ends, for the fixes of ECO rounds
# A fix names its class and which cells of a path it may change, and how: 'delay' for a hold delay cell,
# which may become another delay cell or a buffer of any threshold, 'size' for a logic cell, which may take
# any size and threshold of its own function. Each change is timed at once on the round's extracted
# parasitics and kept only if it gains setup slack at the end that it serves, lowers no failing path through
# the cell or the drivers of its inputs, lowers neither the design's WNS below the target nor its TNS by more than
# half a picosecond, and keeps hold through the cell at every corner and mode at least ECO_HOLD_GUARD (or as it
# was, if it was less).

source [file join [file dirname [info script]] paths.tcl]

set ::eco_setup_target $setup_margin
set ::eco_hold_guard $::env(ECO_HOLD_GUARD)
set ::eco_changed [dict create]
set ::eco_earlier $earlier
set ::eco_new 0
set ::eco_limit [expr {$limit - [dict size $earlier]}]

# Cells that the platform bars from the flow are no candidates, but for the delay cells of hold repair.
set ::eco_barred $::env(DONT_USE_CELLS)
set ::eco_cells [lsort -unique [lmap cell [get_lib_cells *] {get_property $cell name}]]

proc cell_function {name} {
    if {[regexp {^(.+?)x(p?[0-9]+)f?_ASAP7_75t_(R|L|SL)$} $name -> function]} {
        return $function
    }
    return ""
}

proc barred {name} {
    foreach pattern $::eco_barred {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc lib_cell_area {name} {
    get_property [lindex [get_lib_cells $name] 0] area
}

proc candidates {inst how} {
    set current [get_property [get_property $inst liberty_cell] name]
    set names {}
    foreach name $::eco_cells {
        if {$name eq $current} {
            continue
        }
        if {$how eq "delay"} {
            if {[regexp {^(HB[1-4]xp67|BUFx[234]f?)_ASAP7_75t_(R|L|SL)$} $name]} {
                lappend names $name
            }
        } elseif {[cell_function $name] eq [cell_function $current] && [cell_function $name] ne "" && ![barred $name]} {
            lappend names $name
        }
    }
    return $names
}

proc setup_state {} {
    list [worst_slack -max] [total_negative_slack -max]
}

proc hold_through {inst} {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set path_end [lindex [find_timing_paths -path_delay min -through $output] 0]
    if {$path_end eq ""} {
        return 1e6
    }
    get_property $path_end slack
}

# The worst setup slack through the cell's outputs and through the drivers of its inputs, which a change of
# the cell moves for every path that passes there, not only for the end that it serves
proc setup_guards {inst} {
    set guards {}
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output"} {
            lappend guards $pin [get_property $pin slack_max]
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend guards $driver [get_property $driver slack_max]
        }
    }
    return $guards
}

# A change may lower none of them that lies under the target, or take one under it.
proc guards_kept {guards} {
    foreach {pin before} $guards {
        set after [get_property $pin slack_max]
        if {$after < $before - 0.01 && $after < $::eco_setup_target} {
            return 0
        }
    }
    return 1
}

# Tries every candidate for one cell and keeps the one that gains most, the smaller of two that gain
# within half a picosecond of each other. Returns 1 if the cell changed.
proc improve_cell {inst how end_pin} {
    set name [get_full_name $inst]
    set counted [expr {[dict exists $::eco_changed $name] || [dict exists $::eco_earlier $name]}]
    if {!$counted && $::eco_new >= $::eco_limit} {
        return 0
    }
    set db_inst [[ord::get_db_block] findInst $name]
    if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || [[$db_inst getMaster] isSequential]} {
        return 0
    }
    set current [get_property [get_property $inst liberty_cell] name]
    set end_before [get_property $end_pin slack_max]
    lassign [setup_state] wns_before tns_before
    set hold_floor [expr {min([hold_through $inst], $::eco_hold_guard)}]
    set hold_wns_floor [expr {min([worst_slack -min], $::eco_hold_guard)}]
    set guards [setup_guards $inst]
    set best ""
    foreach candidate [candidates $inst $how] {
        if {![replace_cell $name $candidate]} {
            continue
        }
        set gain [expr {[get_property $end_pin slack_max] - $end_before}]
        lassign [setup_state] wns tns
        if {$gain < 0.5 || ($wns < $wns_before - 0.01 && $wns < $::eco_setup_target) || $tns < $tns_before - 0.5
            || ![guards_kept $guards]} {
            continue
        }
        if {[hold_through $inst] < $hold_floor || [worst_slack -min] < $hold_wns_floor} {
            continue
        }
        set area [lib_cell_area $candidate]
        if {$best eq "" || $gain > $best_gain + 0.5 || ($gain >= $best_gain - 0.5 && $area < $best_area)} {
            set best $candidate
            set best_gain $gain
            set best_area $area
        }
    }
    replace_cell $name [expr {$best eq "" ? $current : $best}]
    if {$best eq ""} {
        return 0
    }
    if {![dict exists $::eco_changed $name]} {
        dict set ::eco_changed $name $current
        if {!$counted} {
            incr ::eco_new
        }
    }
    return 1
}

# The fix: for each failing end of the class, worst first, the chosen cells of its worst path, slowest
# first, until the end meets the target or no cell gains. select_cells gives {instance how} pairs.
proc size_paths {class select_cells {passes 3}} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $::eco_setup_target -sort_by_slack]
        set worked 0
        set changes 0
        foreach path_end $ends {
            if {[end_class $path_end] ne $class} {
                continue
            }
            incr worked
            set end_pin [get_property $path_end endpoint]
            while {[get_property $end_pin slack_max] < $::eco_setup_target} {
                set path_end [lindex [find_timing_paths -path_delay max -to $end_pin] 0]
                set changed 0
                foreach choice [$select_cells $path_end] {
                    lassign $choice name how
                    if {[improve_cell [get_cells $name] $how $end_pin]} {
                        incr changed
                        incr changes
                    }
                }
                if {!$changed} {
                    break
                }
            }
        }
        lassign [setup_state] wns tns
        puts [format "eco fix %s, pass %d: %d ends of the class below %.1f ps, %d changes, %d cells changed in all; setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
            $class $pass $worked $::eco_setup_target $changes [dict size $::eco_changed] $wns $tns [worst_slack -min]]
        if {!$changes} {
            break
        }
    }
}

# Selections of cells on a path, slowest first
proc stages_by_delay {path_end} {
    lsort -real -decreasing -index 2 [path_stages $path_end]
}

# Every logic cell on the path, to be sized
proc select_logic {path_end} {
    lmap stage [stages_by_delay $path_end] {list [lindex $stage 0] size}
}

# The hold delay cells on the path, and the cell that drives the end
proc select_delay_and_last {path_end} {
    set stages [path_stages $path_end]
    set choices {}
    foreach stage [lsort -real -decreasing -index 2 $stages] {
        if {[is_delay_cell [get_cells [lindex $stage 0]]]} {
            lappend choices [list [lindex $stage 0] delay]
        }
    }
    set last [lindex $stages end 0]
    if {$last ne "" && ![is_delay_cell [get_cells $last]]} {
        lappend choices [list $last size]
    }
    return $choices
}
