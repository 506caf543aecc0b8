# Logic ECO from an RTL patch, sourced by round.tcl
# The plan (flow/eco/cone_plan.py) names the cells of the resynthesized netlist that the rewired registers
# need, the database nets that they take where those behave alike, the registers' new data nets and the
# database cells that then drive nothing. Registers keep their names, places, clocks and scan connections;
# only their data pins change nets. New cells start at the mean place of their loads, and the round's
# legalization moves them to rows. The round routes the nets of the new cells again, and this fix takes
# the wires off each net that only lost a pin, so that it is routed again too.

set plan_lines [split [string trim [exec cat $::env(ECO_PLAN)]] "\n"]
set db [ord::get_db]
set new_nets [dict create]
set new_cells [dict create]
set net_count 0

proc plan_fail {text} {
    puts "ERROR: eco plan: $text"
    exit 1
}

# The database net of a reference of the plan
proc plan_net {ref} {
    upvar #0 block block new_nets new_nets net_count net_count round round
    lassign [split $ref :] kind name
    switch -- $kind {
        new {
            if {![dict exists $new_nets $name]} {
                set net_name eco${round}_net[incr net_count]
                if {[$block findNet $net_name] ne "NULL"} {
                    plan_fail "net $net_name is in the database already"
                }
                dict set new_nets $name [odb::dbNet_create $block $net_name]
            }
            return [dict get $new_nets $name]
        }
        db {
            set net [$block findNet [string range $ref 3 end]]
            if {$net eq "NULL"} {
                plan_fail "no net [string range $ref 3 end] in the database"
            }
            return $net
        }
        reg {
            set pin [lindex [split $ref :] end]
            set inst_name [join [lrange [split $ref :] 1 end-1] :]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
                plan_fail "no register output $inst_name/$pin with a net"
            }
            return [[$inst findITerm $pin] getNet]
        }
        port {
            set bterm [$block findBTerm [string range $ref 5 end]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                plan_fail "no port [string range $ref 5 end] with a net"
            }
            return [$bterm getNet]
        }
        default {
            plan_fail "reference $ref cannot be tied to a net"
        }
    }
}

# Cells to copy, with their connections
set cell_count 0
foreach line $plan_lines {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        cell {
            lassign $fields - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                plan_fail "no master $master_name"
            }
            set inst_name eco${round}_[incr cell_count]
            if {[$block findInst $inst_name] ne "NULL"} {
                plan_fail "instance $inst_name is in the database already"
            }
            dict set new_cells $name [odb::dbInst_create $block $master $inst_name]
        }
        pin {
            lassign $fields - name pin ref
            set iterm [[dict get $new_cells $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                plan_fail "cell $name has no pin $pin"
            }
            $iterm connect [plan_net $ref]
        }
    }
}

# Registers onto their new data nets
set old_data_nets {}
set end_count 0
foreach line $plan_lines {
    set fields [split $line " "]
    if {[lindex $fields 0] ne "end"} continue
    lassign $fields - name pin ref
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        plan_fail "no register pin $name/$pin"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    # The round marks registers as kept; the mark is lifted for the rewiring of the data pin alone.
    set kept_mark [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        lappend old_data_nets $old
        $iterm disconnect
    }
    $iterm connect [plan_net $ref]
    $inst setDoNotTouch $kept_mark
    # A database net that gains the data pin is routed again, like the new ones.
    if {[[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
    }
    incr end_count
}

# Cells that drive nothing now
set removed 0
set lost {}
foreach line $plan_lines {
    set fields [split $line " "]
    if {[lindex $fields 0] ne "remove"} continue
    set inst [$block findInst [lindex $fields 1]]
    if {$inst eq "NULL"} {
        plan_fail "no cell [lindex $fields 1] to remove"
    }
    if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch]} {
        plan_fail "cell [lindex $fields 1] to remove is a register or kept"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend lost $net
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}

# Every net that lost a pin either still has a driver and a load, or nothing at all and goes.
set dropped 0
set rerouted 0
foreach net [lsort -unique [concat $lost $old_data_nets]] {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers == 0 && $loads == 0} {
        odb::dbNet_destroy $net
        incr dropped
    } elseif {$drivers == 0} {
        plan_fail "net [$net getName] has loads but no driver after the removals"
    } elseif {$loads == 0} {
        plan_fail "net [$net getName] has a driver but no load after the removals: the plan missed a dead cell"
    } elseif {[$net getWire] ne "NULL"} {
        # The round routes the nets of new cells again; a net that only lost a pin is routed again here.
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}

# Places: each new cell at the mean place of its loads, the registers' data inputs first and then back
# through the cone, so that the last gate sits beside its register and each driver among its loads.
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set new_names [dict create]
dict for {name inst} $new_cells {
    dict set new_names [$inst getName] 1
}
set placed [dict create]
set progress 1
while {$progress} {
    set progress 0
    dict for {name inst} $new_cells {
        if {[dict exists $placed [$inst getName]]} continue
        set xs {}
        set ys {}
        set waiting 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $new_names [$other_inst getName]] && ![dict exists $placed [$other_inst getName]]} {
                    set waiting 1
                    continue
                }
                lassign [inst_center $other_inst] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {$waiting || ![llength $xs]} continue
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
        set progress 1
    }
}
# A port's tap goes beside the port's buffer.
foreach line $plan_lines {
    set fields [split $line " "]
    if {[lindex $fields 0] ne "near"} continue
    lassign $fields - name beside_name
    set beside [$block findInst $beside_name]
    if {$beside eq "NULL"} {
        plan_fail "no cell $beside_name to place $name beside"
    }
    set inst [dict get $new_cells $name]
    $inst setLocation {*}[$beside getLocation]
    $inst setPlacementStatus PLACED
}
dict for {name inst} $new_cells {
    if {[$inst getPlacementStatus] ni {PLACED}} {
        plan_fail "new cell [$inst getName] ($name) has no placed load"
    }
}
puts "eco plan: [dict size $new_cells] cells copied, [dict size $new_nets] nets made, $end_count registers rewired,\
    $removed cells removed, $dropped nets dropped, $rerouted nets that lost a pin unwired to be routed again"
