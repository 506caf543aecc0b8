# Clock tree walks and leaf arrivals

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_tree_cell {inst} {
    regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]
}

# The pin through which the clock enters a buffer or a clock gate
proc clock_input {inst} {
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL"} {
        return $gate_clock
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no input"
}

# Hangs a buffer on the net that feeds a tree cell, beside that cell, where the net's wire already runs
proc hang_beside {buffer cell} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [[clock_input $cell] getNet]
    $buffer setLocation {*}[$cell getLocation]
    $buffer setPlacementStatus PLACED
}

# Places a buffer beside a macro pin at x y, outside the macro and its halo
proc place_outside {buffer macro x y} {
    set halo [expr {round($::env(MACRO_HALO) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set box [$macro getBBox]
    set width [[$buffer getMaster] getWidth]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $halo - $width}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    $buffer setLocation $x [expr {$y - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Tree cells below a root net: {cell {children sinks gated}}, with the sinks as pins of registers,
# latches and SRAMs, and gated set below a clock gate
proc clock_cells {root} {
    set cells {}
    set nets [list [list $root "" 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net driver gated
        set nets [lrange $nets 1 end]
        set children {}
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_cell $inst] && $iterm eq [clock_input $inst]} {
                lappend children $inst
                set output [clock_output $inst]
                if {$output ne ""} {
                    set below [expr {$gated || [string match ICG* [[$inst getMaster] getName]]}]
                    lappend nets [list [$output getNet] $inst $below]
                }
            } else {
                lappend sinks $iterm
            }
        }
        dict set cells $driver [list $children $sinks $gated]
    }
    return $cells
}

# Leaf buffers and gates, those that drive sinks: {cell sinks}
proc clock_leaves {root} {
    set leaves {}
    dict for {cell branch} [clock_cells $root] {
        if {$cell ne "" && [llength [lindex $branch 1]]} {
            dict set leaves $cell [lindex $branch 1]
        }
    }
    return $leaves
}

# Rising clock arrival at a sink, midway between early and late, or "" if no clock reaches it
proc sink_arrival {iterm corner} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text "\n"] {
        if {[regexp {^\(\S+ \^\) r (\S+):(\S+) f} $line -> early late]
            && [string is double -strict $early] && [string is double -strict $late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc leaf_arrival {leaf corner} {
    set output [clock_output $leaf]
    set times {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && !([is_tree_cell [$iterm getInst]] && $iterm eq [clock_input [$iterm getInst]])} {
            set time [sink_arrival $iterm $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
    }
    if {![llength $times]} {
        return ""
    }
    mean_of $times
}

proc drives_sram {sinks} {
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Mean arrival of each leaf: {leaf {mean sram}}
proc leaf_means {root corner} {
    set means {}
    dict for {leaf sinks} [clock_leaves $root] {
        set times {}
        foreach iterm $sinks {
            set time [sink_arrival $iterm $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {[llength $times]} {
            dict set means $leaf [list [mean_of $times] [drives_sram $sinks]]
        }
    }
    return $means
}

# Earliest and latest mean arrival of the register leaves
proc register_leaf_span {root corner} {
    set earliest 1e9
    set latest -1e9
    dict for {leaf entry} [leaf_means $root $corner] {
        lassign $entry mean sram
        if {!$sram} {
            set earliest [expr {min($earliest, $mean)}]
            set latest [expr {max($latest, $mean)}]
        }
    }
    list $earliest $latest
}

# Earliest and latest leaf below each cell of the tree, and whether all of them clock SRAMs:
# {{cell {earliest latest sram}} cells from the root down}
proc branch_spans {cells means} {
    set order {}
    set queue [lindex [dict get $cells ""] 0]
    while {[llength $queue]} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend order $cell
        lappend queue {*}[lindex [dict get $cells $cell] 0]
    }
    set spans {}
    foreach cell [lreverse $order] {
        if {[dict exists $means $cell]} {
            lassign [dict get $means $cell] early sram
            set late $early
        } else {
            set early 1e9
            set late -1e9
            set sram 1
        }
        foreach child [lindex [dict get $cells $cell] 0] {
            lassign [dict get $spans $child] child_early child_late child_sram
            set early [expr {min($early, $child_early)}]
            set late [expr {max($late, $child_late)}]
            set sram [expr {$sram && $child_sram}]
        }
        dict set spans $cell [list $early $late $sram]
    }
    return [list $spans $order]
}

# The same buffer in the next slower (step 1) or faster (step -1) threshold of order, or ""
proc threshold_step {master order step} {
    if {![regexp {^(BUF\S+_ASAP7_75t_)(\S+)$} [$master getName] -> stem threshold]} {
        return ""
    }
    set index [lsearch -exact $order $threshold]
    if {$index < 0 || $index + $step < 0 || $index + $step >= [llength $order]} {
        return ""
    }
    return [[ord::get_db] findMaster $stem[lindex $order [expr {$index + $step}]]]
}

# Moves the highest buffers whose leaves all arrive before their low bound to a slower threshold, and
# those whose leaves all arrive after their high bound to a faster one. Bounds are {low high} for
# registers and for branches that clock SRAMs alone; moves_name holds each buffer's direction so far.
# Returns the count.
proc trim_thresholds {root corner order register_bounds sram_bounds moves_name} {
    upvar $moves_name moves
    set cells [clock_cells $root]
    lassign [branch_spans $cells [leaf_means $root $corner]] spans

    set moved 0
    set queue [lindex [dict get $cells ""] 0]
    while {[llength $queue]} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign [dict get $spans $cell] early late sram
        lassign [expr {$sram ? $sram_bounds : $register_bounds}] low high
        set step 0
        if {$late > -1e9 && $late < $low} {
            set step 1
        } elseif {$early < 1e9 && $early > $high} {
            set step -1
        }
        set master ""
        if {$step && (![dict exists $moves $cell] || [dict get $moves $cell] == $step)} {
            set master [threshold_step [$cell getMaster] $order $step]
        }
        if {$master ne ""} {
            $cell swapMaster $master
            dict set moves $cell $step
            incr moved
        } else {
            lappend queue {*}[lindex [dict get $cells $cell] 0]
        }
    }
    return $moved
}

# Registers and SRAMs of one clock: earliest, mean and latest arrival, and the latest leaves
proc report_leaf_spread {clock root corner label} {
    set registers {}
    set srams {}
    foreach {leaf sinks} [clock_leaves $root] {
        foreach iterm $sinks {
            set time [sink_arrival $iterm $corner]
            if {$time eq ""} continue
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend srams $time
            } else {
                lappend registers $time
            }
        }
    }
    set all [concat $registers $srams]
    set line [format "%s, %s at %s: registers %d from %.1f to %.1f ps (mean %.1f)" $label $clock $corner \
        [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [mean_of $registers]]
    if {[llength $srams]} {
        append line [format ", SRAMs %d from %.1f to %.1f ps" [llength $srams] [tcl::mathfunc::min {*}$srams] \
            [tcl::mathfunc::max {*}$srams]]
    }
    puts [format "%s, skew %.1f ps" $line [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    set ranked [lsort -real -index 1 [lmap {leaf entry} [leaf_means $root $corner] {list [$leaf getName] [lindex $entry 0]}]]
    foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
        puts [format "  leaf %s %.1f ps" {*}$entry]
    }
}
