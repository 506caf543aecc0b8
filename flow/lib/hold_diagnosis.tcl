# Hold ends of the global route step, point by point, against the clock tree step's figures
# The step itself runs (step_grt.tcl), with its global route and repair commands wrapped so that the figures are
# taken at each point; RESULTS_DIR and REPORTS_DIR must name a folder of the diagnosis's own.

set here [file dirname [info script]]

set margin $::env(HOLD_SLACK_MARGIN)
# Ends are kept up to this far above the margin at every point, so that a later fall can be split.
set window 50
set limit [expr {$margin + $window}]
set reports $::env(REPORTS_DIR)
set ends_out [open $reports/hold_diagnosis_ends.rpt w]
set summary_out [open $reports/hold_diagnosis.rpt w]
set cells_out [open $reports/hold_diagnosis_cells.rpt w]
set paths_file $reports/hold_diagnosis_paths.rpt
close [open $paths_file w]
set classes {port_input sram scan_hop register}

proc ps {time} {
    sta::time_sta_ui $time
}

# Early arrival of one clock edge at an instance's clock pin in one scene
proc clock_pin_arrival {inst scene clock edge} {
    set arrival ""
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![sta::is_clock $pin]} continue
        set vertex [lindex [$pin vertices] 0]
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition min]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock} [$path tag] -> path_scene path_clock path_edge]
                    && $path_scene eq $scene && $path_clock eq $clock && $path_edge eq $edge} {
                    set time [ps [$path arrival]]
                    if {$arrival eq "" || $time < $arrival} {
                        set arrival $time
                    }
                }
            }
            $paths finish
        }
    }
    return $arrival
}

# Port inputs start at a port, SRAM ends sit on a macro, and scan hops end on SI, or in shift mode on a
# lockup latch or a scan output.
proc end_class {end start scene} {
    if {[$start is_top_level_port]} {
        return port_input
    }
    if {[$end is_top_level_port]} {
        if {[string match shift_* $scene] && [string match scan_out* [get_full_name $end]]} {
            return scan_hop
        }
        return register
    }
    set cell [[[$end instance] cell] name]
    if {[string match fakeram* $cell]} {
        return sram
    }
    if {[lindex [split [get_full_name $end] /] end] eq "SI" || ([string match shift_* $scene] && [string match DLL* $cell])} {
        return scan_hop
    }
    return register
}

# The worst hold path of every end under the limit, in every scene:
# {{scene end} {slack start capture launch input data check class}}, times in ps. The capture and launch
# clocks are their arrivals at the clock pins, input is the arrival at an input port (its reference register's
# clock and the driving cell), data runs from the launch clock pin or the port to the end, and check is the
# required time less the capture arrival (uncertainty, reconvergence and the library's hold).
proc hold_figures {} {
    set figures {}
    foreach scene [sta::scenes] {
        set scene [$scene name]
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $::limit] {
            set end [$path_end pin]
            set start_path [[$path_end path] start_path]
            set start [$start_path pin]
            set arrival [ps [$path_end data_arrival_time]]
            set capture [ps [$path_end target_clk_arrival]]
            set check [expr {[ps [$path_end data_required_time]] - $capture}]
            if {[$start is_top_level_port]} {
                set launch 0.0
                set input [ps [$start_path arrival]]
            } else {
                regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$start_path tag] -> clock edge
                set launch [clock_pin_arrival [$start instance] $scene $clock $edge]
                set input 0.0
            }
            set data [expr {$arrival - $launch - $input}]
            dict set figures [list $scene [get_full_name $end]] [list [ps [$path_end slack]] [get_full_name $start] \
                $capture $launch $input $data $check [end_class $end $start $scene]]
        }
    }
    return $figures
}

# Worst recorded path of each end over the scenes: {end {slack class scene}}
proc worst_by_end {figures} {
    set worst {}
    dict for {key entry} $figures {
        lassign $key scene end
        set slack [lindex $entry 0]
        if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
            dict set worst $end [list $slack [lindex $entry 7] $scene]
        }
    }
    return $worst
}

# Ends under the margin in any scene, with their worst slack
proc ends_under_margin {figures} {
    set ends {}
    dict for {end entry} [worst_by_end $figures] {
        if {[lindex $entry 0] < $::margin} {
            dict set ends $end [lindex $entry 0]
        }
    }
    return $ends
}

# An end's pin or port by its full name
proc end_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [get_ports $name]
    }
    return $pin
}

# The ends under the margin at one point, each part's change since the tree step, and a summary by scene
# and class. A change in slack is launch + input + data - capture - check.
proc write_point {point figures} {
    set totals {}
    dict for {key entry} $figures {
        lassign $entry slack start capture launch input data check class
        if {$slack >= $::margin} continue
        lassign $key scene end
        set changes {}
        if {[dict exists $::tree $key]} {
            lassign [dict get $::tree $key] slack0 start0 capture0 launch0 input0 data0 check0
            set changes [list [expr {$slack - $slack0}] [expr {$capture - $capture0}] [expr {$launch - $launch0}] \
                [expr {$input - $input0}] [expr {$data - $data0}] [expr {$check - $check0}]]
            set row [format "%-8s %-10s %-10s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $point $scene $class $slack \
                {*}$changes]
            set moved [expr {$start eq $start0 ? "" : " (tree step from $start0)"}]
        } else {
            set row [format "%-8s %-10s %-10s %7.1f %7s %7s %7s %7s %7s %7s" $point $scene $class $slack - - - - - -]
            set moved " (over [format %.0f $::limit] ps at the tree step)"
        }
        puts $::ends_out "$row  $end from $start$moved"
        set group [list $scene $class]
        if {![dict exists $totals $group]} {
            dict set totals $group [list 0 1e9 0 {0 0 0 0 0 0}]
        }
        lassign [dict get $totals $group] count worst split sums
        incr count
        if {[llength $changes]} {
            incr split
            set sums [lmap sum $sums change $changes {expr {$sum + $change}}]
        }
        dict set totals $group [list $count [expr {min($worst, $slack)}] $split $sums]
    }
    foreach scene_object [sta::scenes] {
        set scene [$scene_object name]
        puts $::summary_out [format "%-8s %-10s hold WNS %7.1f ps, setup WNS %7.1f ps" $point $scene \
            [ps [sta::worst_slack_scene $scene_object min]] [ps [sta::worst_slack_scene $scene_object max]]]
        foreach class $::classes {
            if {![dict exists $totals [list $scene $class]]} continue
            lassign [dict get $totals [list $scene $class]] count worst split sums
            set means [lmap sum $sums {expr {$split ? $sum / $split : 0.0}}]
            puts $::summary_out [format "%-8s %-10s %-10s %5d ends under %s ps, worst %6.1f, mean change %6.1f = capture %6.1f launch %6.1f input %6.1f data %6.1f check %6.1f (%d split)" \
                $point $scene $class $count $::margin $worst {*}$means $split]
        }
    }
    flush $::summary_out
    flush $::ends_out
}

# Full clock paths of a few ends, in the scene where each is worst
proc report_ends {point figures ends} {
    set worst [worst_by_end $figures]
    set out [open $::paths_file a]
    foreach end $ends {
        if {![dict exists $worst $end]} {
            puts $out "==== $point: $end, over [format %.0f $::limit] ps in every scene\n"
            continue
        }
        set scene [lindex [dict get $worst $end] 2]
        with_output_to_variable text [list report_checks -path_delay min -scenes $scene -to [end_pin $end] \
            -format full_clock_expanded -digits 1]
        puts $out "==== $point: $end, $scene"
        puts $out $text
    }
    close $out
}

# Instances by name, with their cells
proc cell_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    return $names
}

# Cells that one repair call added or resized, by name, and its hold cells by the class of the worst end that
# each feeds, with the count of hold cells at each end
proc count_cells {call before figures} {
    set worst [worst_by_end $figures]
    set under [ends_under_margin $figures]
    set prefixes {}
    set resized 0
    set hold_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            if {[dict get $before $name] ne [[$inst getMaster] getName]} {
                incr resized
            }
            continue
        }
        dict incr prefixes [regsub {[0-9_]+$} $name ""]
        if {[string match hold* $name]} {
            lappend hold_cells $name
        }
    }
    set added [lmap {prefix count} $prefixes {list $count $prefix}]
    puts $::cells_out "$call: $resized resized, added [expr {[llength $added] ? [join $added {, }] : {none}}]"

    set by_class {}
    set per_end {}
    foreach name $hold_cells {
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set worst_slack 1e9
        set worst_end ""
        foreach end [get_fanout -from $output -endpoints_only -flat] {
            set end [get_full_name $end]
            dict incr per_end $end
            set slack [expr {[dict exists $worst $end] ? [lindex [dict get $worst $end] 0] : 1e9}]
            if {$worst_end eq "" || $slack < $worst_slack} {
                set worst_slack $slack
                set worst_end $end
            }
        }
        set class none
        if {[dict exists $worst $worst_end]} {
            set class [lindex [dict get $worst $worst_end] 1]
        } elseif {$worst_end ne ""} {
            set class [pin_class $worst_end]
        }
        dict incr by_class [list [expr {[dict exists $under $worst_end] ? "under" : "met"}] $class]
    }
    puts $::cells_out "$call: [llength $hold_cells] hold cells"
    foreach state {under met} {
        set line [format "%s: hold cells on ends %s the margin before:" $call \
            [expr {$state eq "under" ? "under" : "at or above"}]]
        foreach class [concat $::classes none] {
            if {[dict exists $by_class [list $state $class]]} {
                append line " $class [dict get $by_class [list $state $class]]"
            }
        }
        puts $::cells_out $line
    }
    foreach state {under met} {
        set counts {}
        dict for {end count} $per_end {
            if {[dict exists $under $end] == ($state eq "under")} {
                lappend counts $count
            }
        }
        if {[llength $counts]} {
            puts $::cells_out [format "%s: %d ends %s the margin before are fed by hold cells, %.1f each on average, %d at most" \
                $call [llength $counts] [expr {$state eq "under" ? "under" : "at or above"}] \
                [expr {[tcl::mathop::+ {*}$counts] / double([llength $counts])}] [tcl::mathfunc::max {*}$counts]]
        }
    }
    set bare 0
    foreach end [dict keys $under] {
        if {![dict exists $per_end $end]} {
            incr bare
        }
    }
    puts $::cells_out "$call: $bare of the [dict size $under] ends under the margin before are fed by no new hold cell"
    flush $::cells_out
    return $per_end
}

# Worst slack before and after one repair call of the ends that its hold cells feed, apart for the ends that
# were under the margin and those that met it
proc report_fed_ends {call per_end before after} {
    set worst_before [worst_by_end $before]
    set worst_after [worst_by_end $after]
    foreach state {under met} {
        set slacks_before {}
        set slacks_after {}
        set examples {}
        foreach end [dict keys $per_end] {
            set slack [expr {[dict exists $worst_before $end] ? [lindex [dict get $worst_before $end] 0] : $::limit}]
            if {($slack < $::margin) != ($state eq "under")} continue
            lappend slacks_before $slack
            lappend slacks_after [expr {[dict exists $worst_after $end] ? [lindex [dict get $worst_after $end] 0] : $::limit}]
            if {[llength $examples] < 6} {
                lappend examples [format "%s %.1f to %.1f" $end $slack [lindex $slacks_after end]]
            }
        }
        if {![llength $slacks_before]} continue
        puts $::cells_out [format "%s: ends %s the margin, worst slack before %.1f to %.1f (mean %.1f), after %.1f to %.1f (mean %.1f); ends over %.0f ps count as %.0f" \
            $call [expr {$state eq "under" ? "under" : "at or above"}] \
            [tcl::mathfunc::min {*}$slacks_before] [tcl::mathfunc::max {*}$slacks_before] \
            [expr {[tcl::mathop::+ {*}$slacks_before] / [llength $slacks_before]}] \
            [tcl::mathfunc::min {*}$slacks_after] [tcl::mathfunc::max {*}$slacks_after] \
            [expr {[tcl::mathop::+ {*}$slacks_after] / [llength $slacks_after]}] $::limit $::limit]
        set bins {}
        foreach slack $slacks_before {
            set bin [expr {$slack < $::margin ? "under" : $slack < $::margin + 5 ? "+0-5" : $slack < $::margin + 10 ? "+5-10" \
                : $slack < $::margin + 20 ? "+10-20" : "+20 and more"}]
            dict incr bins $bin
        }
        puts $::cells_out "    ends by slack before, against the margin: [join [lmap {bin count} $bins {list $bin $count}] {, }]"
        foreach example $examples {
            puts $::cells_out "    $example"
        }
    }
    flush $::cells_out
}

# Class of an end that no recorded path reaches, from its own worst hold path
proc pin_class {end} {
    set path_end [lindex [find_timing_paths -path_delay min -to [end_pin $end]] 0]
    if {$path_end eq ""} {
        return none
    }
    end_class [$path_end pin] [[[$path_end path] start_path] pin] [lindex [[$path_end path] tag] 1]
}

puts $ends_out "# Hold ends under $margin ps: point, scene, class, slack, then the change since the tree step of the slack"
puts $ends_out "# and of capture, launch, input, data and check (slack = launch + input + data - capture - check), in ps"
puts $ends_out [format "%-8s %-10s %-10s %7s %7s %7s %7s %7s %7s %7s" point scene class slack d_slack capture launch input \
    data check]

# Points of the step
# The tree step's figures are taken before the first global route, with the clock wires estimated as that
# step did (CTS_WIRE_LAYER); the routed ones when the repairs open the incremental route, after the step has
# estimated the routes and read the modes again; then around each repair call, and at the end.
set ::watched {}
if {[info exists ::env(HOLD_DIAGNOSIS_ENDS)]} {
    set ::watched $::env(HOLD_DIAGNOSIS_ENDS)
}
set ::last {}
set ::repair_design_calls 0

proc take_point {point} {
    set figures [hold_figures]
    write_point $point $figures
    report_ends $point $figures $::watched
    return $figures
}

rename global_route step_global_route
proc global_route {args} {
    if {"-start_incremental" in $args} {
        set ::last [take_point routed]
        if {![llength $::watched]} {
            set ranked [lsort -real -stride 2 -index 1 [ends_under_margin $::last]]
            set ::watched [lmap {end slack} [lrange $ranked 0 11] {set end}]
            report_ends routed $::last $::watched
        }
    } elseif {"-end_incremental" ni $args && ![info exists ::tree]} {
        source $::here/modes.tcl
        set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
        estimate_parasitics -placement
        source $::here/modes.tcl
        set ::tree [hold_figures]
        write_point tree $::tree
        report_ends tree $::tree $::watched
    }
    step_global_route {*}$args
}

rename repair_design step_repair_design
proc repair_design {args} {
    set before [cell_names]
    step_repair_design {*}$args
    incr ::repair_design_calls
    count_cells [expr {$::repair_design_calls == 1 ? "repair_design" : "repair_design after hold"}] $before $::last
}

rename repair_timing step_repair_timing
proc repair_timing {args} {
    set before [cell_names]
    step_repair_timing {*}$args
    set call [expr {"-hold" in $args ? "repair_timing -hold" : "repair_timing -setup"}]
    set fed [count_cells $call $before $::last]
    set point [expr {"-hold" in $args ? "hold" : "setup"}]
    set figures [take_point $point]
    report_fed_ends $call $fed $::last $figures
    set ::last $figures
}

source $here/step_grt.tcl
take_point final

close $ends_out
close $summary_out
close $cells_out
