# Scan chains by location, in vertical slices of equal count
# The fab_clk flops lead one chain and hand over through a latch on fab_clk, which keeps half a
# cycle of hold between the two trees.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set reset_ports {core_rst_n fab_rst_n}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set port [input_port_of $net]
        if {$port ne ""} {
            return $port
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc net_or_new {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops and their clocks
set domain [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set domain $inst [clock_source [[$inst findITerm CLK] getNet]]
    }
}

# Flops and ports that feed a net, through buffers and inverters and up to one gate of logic
proc sources_of {net gates} {
    global domain
    set port [input_port_of $net]
    if {$port ne ""} {
        return [list port $port]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return {}
    }
    set inst [$driver getInst]
    if {[dict exists $domain $inst]} {
        return [list flop $inst]
    }
    set buffer [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
    if {!$buffer && $gates == 0} {
        return {}
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            lappend found {*}[sources_of [$iterm getNet] [expr {$buffer ? $gates : $gates - 1}]]
        }
    }
    return $found
}

# A flop whose data comes from the other clock or from an asynchronous reset is a first stage; with gates 0, one
# whose D takes it through buffers and inverters alone, as a synchronizer's first flop does.
proc first_stage {inst {gates 1}} {
    global domain reset_ports
    set own [dict get $domain $inst]
    foreach {kind source} [sources_of [[$inst findITerm D] getNet] $gates] {
        if {$kind eq "port" && $source in $reset_ports} {
            return 1
        }
        if {$kind eq "flop" && [dict get $domain $source] ne $own} {
            return 1
        }
    }
    return 0
}

# Chains by leaf of the built clock tree
# Once the tree is built, a shift hop between flops on two leaves carries the skew between them and
# needed a hold buffer in three cases of five (layout R11), while a hop within a leaf almost never did.
# The chains keep their flops, lockup latch and last flop, and each part is walked again leaf by leaf.
# Buffers and inverter pairs that placement put on the old hops are taken out.
proc scan_next {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
                return $iterm
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return ""
}

proc distance {inst point} {
    lassign [centre $inst] x y
    expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

# Nearest flop first, from point
proc nearest_walk {insts point} {
    set order {}
    while {[llength $insts]} {
        set best 0
        set best_distance [distance [lindex $insts 0] $point]
        for {set index 1} {$index < [llength $insts]} {incr index} {
            set d [distance [lindex $insts $index] $point]
            if {$d < $best_distance} {
                set best $index
                set best_distance $d
            }
        }
        set inst [lindex $insts $best]
        set insts [lreplace $insts $best $best]
        lappend order $inst
        set point [centre $inst]
    }
    return $order
}

# Leaf by leaf, each entered at its flop nearest to where the last one ended; last_leaf goes last.
proc leaf_walk {insts point last_leaf} {
    set leaves [dict create]
    foreach inst $insts {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set order {}
    while {[dict size $leaves]} {
        set best ""
        foreach {leaf members} $leaves {
            if {$leaf eq $last_leaf && [dict size $leaves] > 1} continue
            foreach inst $members {
                set d [distance $inst $point]
                if {$best eq "" || $d < $best_distance} {
                    set best $leaf
                    set best_distance $d
                }
            }
        }
        set walk [nearest_walk [dict get $leaves $best] $point]
        dict unset leaves $best
        lappend order {*}$walk
        set point [centre [lindex $walk end]]
    }
    return $order
}

proc hop_counts {parts} {
    set cross 0
    set length 0
    foreach part $parts {
        for {set index 1} {$index < [llength $part]} {incr index} {
            set from [lindex $part [expr {$index - 1}]]
            set to [lindex $part $index]
            if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
                incr cross
            }
            incr length [distance $to [centre $from]]
        }
    }
    list $cross $length
}

proc order_chains_by_leaf {} {
    global block dbu chain_count
    set before {}
    set after {}
    set freed {}
    set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
    puts $report "chain\tlength\tfirst\tlast"
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        # Flops in chain order, split at the lockup latch
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set parts {}
        set part {}
        set latch ""
        while 1 {
            set next [scan_next $net]
            if {$next eq ""} {
                error "scan chain $chain breaks after net [$net getName]"
            }
            if {[string match *dbBTerm* $next]} break
            set inst [$next getInst]
            if {[string match scan_lockup_* [$inst getName]]} {
                lappend parts $part
                set part {}
                set latch $inst
                set net [[$inst findITerm Q] getNet]
                continue
            }
            lappend part $inst
            set net [[$inst findITerm QN] getNet]
        }
        lappend parts $part
        lappend before {*}[hop_counts $parts]

        # New order: a part before the latch ends on the latch's leaf, the last part on its own last flop
        set new_parts {}
        set final [expr {[llength $parts] - 1}]
        for {set index 0} {$index <= $final} {incr index} {
            set part [lindex $parts $index]
            set first_si [[lindex $part 0] findITerm SI]
            set point [centre [lindex $part 0]]
            if {$index == $final} {
                set last [lindex $part end]
                set order [leaf_walk [lrange $part 0 end-1] $point [[$last findITerm CLK] getNet]]
                lappend order $last
            } else {
                set order [leaf_walk $part $point [[$latch findITerm CLK] getNet]]
                # The part ends at the lockup latch, which a synchronizer's first flop must not feed (the
                # sign-off's crossing check): the latest flop that is none goes last instead.
                if {[first_stage [lindex $order end] 0]} {
                    set swap [expr {[llength $order] - 2}]
                    while {$swap >= 0 && [first_stage [lindex $order $swap] 0]} {
                        incr swap -1
                    }
                    if {$swap < 0} {
                        error "scan chain $chain: every flop before the lockup latch is a synchronizer's first flop"
                    }
                    puts "scan chain $chain: [[lindex $order $swap] getName] ends the part before the lockup latch in place of [[lindex $order end] getName]"
                    set order [concat [lreplace $order $swap $swap] [list [lindex $order $swap]]]
                }
            }
            lappend new_parts $order

            # Rewiring from the part's entry net
            set previous [$first_si getNet]
            foreach inst $order {
                set si [$inst findITerm SI]
                if {[$si getNet] ne $previous} {
                    lappend freed [$si getNet]
                    $si disconnect
                    $si connect $previous
                }
                set previous [net_or_new [$inst findITerm QN] "[$inst getName]_scan"]
            }
            if {$index < $final} {
                set d [$latch findITerm D]
                if {[$d getNet] ne $previous} {
                    lappend freed [$d getNet]
                    $d disconnect
                    $d connect $previous
                }
            }
        }
        lappend after {*}[hop_counts $new_parts]

        set flops [concat {*}$new_parts]
        puts $report "$chain\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
    }
    close $report

    # Buffers left driving nothing
    set removed 0
    set freed [lsort -unique $freed]
    while {[llength $freed]} {
        set net [lindex $freed 0]
        set freed [lrange $freed 1 end]
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend freed $input
        incr removed
    }

    set cross_before 0
    set cross_after 0
    set length_before 0
    set length_after 0
    foreach {cross length} $before { incr cross_before $cross; incr length_before $length }
    foreach {cross length} $after { incr cross_after $cross; incr length_after $length }
    puts [format "scan by leaf: hops between leaves %d before, %d after; hop length %.0f um before, %.0f um after; %d buffers removed" \
        $cross_before $cross_after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $removed]
}

if {[info exists scan_order] && $scan_order eq "leaf"} {
    order_chains_by_leaf
    return
}

# A chain may end on a flop that is no first stage and drives no port.
proc can_end {inst} {
    set out [[$inst findITerm QN] getNet]
    expr {![first_stage $inst] && ($out eq "NULL" || [llength [$out getBTerms]] == 0)}
}

# Walks flops in bands of rows, west to east in even bands and back in odd ones.
proc snake {insts} {
    global band
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set core_flops {}
set fab_flops {}
dict for {inst source} $domain {
    switch -- $source {
        core_clk { lappend core_flops $inst }
        fab_clk { lappend fab_flops $inst }
        default { error "flop [$inst getName] has no clock from a port" }
    }
}

# Slices
set total [expr {[llength $core_flops] + [llength $fab_flops]}]
set die_width [[$block getDieArea] dx]
set fab_x 0
foreach inst $fab_flops {
    set fab_x [expr {$fab_x + [lindex [centre $inst] 0]}]
}
set fab_chain [expr {[llength $fab_flops] ? min($chain_count - 1, int($fab_x / [llength $fab_flops] * $chain_count / $die_width)) : -1}]
# A layout that stands in for another keeps the other's fab_clk chain (SCAN_FAB_CHAIN), so that each scan_in pin
# feeds a head flop of the same clock.
if {[llength $fab_flops] && [info exists ::env(SCAN_FAB_CHAIN)] && $::env(SCAN_FAB_CHAIN) ne ""} {
    if {$::env(SCAN_FAB_CHAIN) < 0 || $::env(SCAN_FAB_CHAIN) >= $chain_count} {
        error "SCAN_FAB_CHAIN $::env(SCAN_FAB_CHAIN) names no chain"
    }
    puts "fab_clk chain $::env(SCAN_FAB_CHAIN), where the fab_clk flops' mean place gives $fab_chain"
    set fab_chain $::env(SCAN_FAB_CHAIN)
}

set by_x [lmap item [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [centre $inst] 0] $inst }]] { lindex $item 1 }]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
    if {$chain == $fab_chain} {
        set length [expr {$length - [llength $fab_flops]}]
    }
    set members($chain) [snake [lrange $by_x $start [expr {$start + $length - 1}]]]
    set start [expr {$start + $length}]
}

# Stitching
set latch_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain\tlength\tfirst\tlast"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order $members($chain)

    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && ![can_end [lindex $order $last]]} {
        incr last -1
    }
    if {$last < 0} {
        error "chain $chain has no flop that may end it"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }

    set length [llength $order]
    if {$chain == $fab_chain} {
        foreach inst [snake $fab_flops] {
            [$inst findITerm SI] connect $previous
            set previous [net_or_new [$inst findITerm QN] "[$inst getName]_scan"]
        }
        set lockup [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect [[$inst findITerm CLK] getNet]
        $lockup setLocation {*}[centre $inst]
        $lockup setPlacementStatus PLACED
        set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$lockup findITerm Q] connect $previous
        incr length [llength $fab_flops]
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [net_or_new [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # scan_out leaves its tie cell for the chain's last flop.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tied getBTerms]] == 0} {
            set driver [driver_of $tied]
            if {$driver ne "" && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy [$driver getInst]
            }
            if {[llength [$tied getITerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
    }
    $scan_out connect $previous

    set first [expr {$chain == $fab_chain ? [lindex [snake $fab_flops] 0] : [lindex $order 0]}]
    puts $report "$chain\t$length\t[$first getName]\t[[lindex $order end] getName]"
    lappend lengths $length
}
close $report

# The lockup latches join the supplies.
global_connect

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan: $chain_count chains of $shortest to $longest flops, fab_clk flops lead chain $fab_chain"
if {($longest - $shortest) > 0.01 * $longest} {
    error "scan chains differ by more than 1%"
}
