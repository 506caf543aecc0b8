# Netlist edit of the metal revision on the base database, by the binding plan
# Used spares leave their tie nets and take the cone's nets, and the two registers' data pins move to the cone's
# outputs. No cell is added, moved, resized or removed. The wires of every net whose pins changed are left as
# they are here, for the route step, and each such net is listed with its kind and the highest layer of its wire.

source $::env(ROUTER_COMMANDS)
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set out_dir $::env(METAL_ECO_DIR)
set plan_lines [split [string trim [exec cat $out_dir/plan.txt]] "\n"]

proc plan_fail {text} {
    puts "ERROR: metal plan: $text"
    exit 1
}

# Database net of a plan reference; new nets are made once
set new_nets [dict create]
proc plan_net {ref} {
    upvar #0 block block new_nets new_nets
    lassign [split $ref :] kind name
    if {$kind eq "db"} {
        set net [$block findNet [string range $ref 3 end]]
        if {$net eq "NULL"} {
            plan_fail "no net [string range $ref 3 end] in the database"
        }
        return $net
    }
    if {$kind ne "new"} {
        plan_fail "reference $ref"
    }
    if {![dict exists $new_nets $name]} {
        set net_name $::env(METAL_ECO_NET_PREFIX)$name
        if {[$block findNet $net_name] ne "NULL"} {
            plan_fail "net $net_name is in the database already"
        }
        dict set new_nets $name [odb::dbNet_create $block $net_name]
        mark_changed [dict get $new_nets $name] new
    }
    return [dict get $new_nets $name]
}

# Each changed net by kind: new, gained (pins added only) or lost (a pin taken off)
set changed [dict create]
proc mark_changed {net kind} {
    upvar #0 changed changed
    if {$net eq "NULL"} return
    set name [$net getName]
    if {![dict exists $changed $name] || $kind eq "lost"} {
        dict set changed $name $kind
    }
}

# Spares
set used 0
foreach line $plan_lines {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        use {
            lassign $fields - name master_name
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
                plan_fail "no spare $name of master $master_name"
            }
            incr used
        }
        pin {
            lassign $fields - name pin ref
            set iterm [[$block findInst $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                plan_fail "spare $name has no pin $pin"
            }
            # The tie net keeps its other loads; it is routed again, since its wire still reaches this pin.
            # Spares and tie nets are dont_touch; the mark is lifted for the rewiring alone.
            set old [$iterm getNet]
            mark_changed $old lost
            set inst [$iterm getInst]
            set inst_mark [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {$old ne "NULL"} {
                set net_mark [$old isDoNotTouch]
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch $net_mark
            }
            set net [plan_net $ref]
            $iterm connect $net
            $inst setDoNotTouch $inst_mark
            mark_changed $net gained
        }
    }
}

# Registers onto the cone's outputs
set ends 0
foreach line $plan_lines {
    set fields [split $line " "]
    if {[lindex $fields 0] ne "end"} continue
    lassign $fields - name pin ref
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        plan_fail "no register pin $name/$pin"
    }
    set iterm [$inst findITerm $pin]
    mark_changed [$iterm getNet] lost
    $iterm disconnect
    set net [plan_net $ref]
    $iterm connect $net
    mark_changed $net gained
    incr ends
}

# Every changed net has one driver and a load.
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads == 0} {
        plan_fail "net $name has $drivers drivers and $loads loads after the edit"
    }
}

# Highest routing layer of each changed net's present wire (none for a new net)
proc top_layer {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set top 0
    set top_name none
    foreach item [wire_shapes $wire] {
        if {[lindex $item 0] eq "via"} {
            set layer [[lindex $item 1] getTopLayer]
        } else {
            set layer [lindex $item 1]
        }
        if {[$layer getRoutingLevel] > $top} {
            set top [$layer getRoutingLevel]
            set top_name [$layer getName]
        }
    }
    return $top_name
}

set out [open $out_dir/changed_nets.txt w]
set kinds [dict create new 0 gained 0 lost 0]
foreach name [lsort [dict keys $changed]] {
    puts $out "$name [dict get $changed $name] [top_layer [$block findNet $name]]"
    dict incr kinds [dict get $changed $name]
}
close $out
puts "metal plan: $used spares wired, [dict size $new_nets] nets made, $ends registers rewired,\
    [dict size $changed] nets changed ([dict get $kinds gained] gained pins only, [dict get $kinds lost] lost a pin)"

# dont_touch marks, which the DEF loses
set out [open $out_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $out "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $out "net [$net getName]"
    }
}
close $out

write_db $out_dir/patched.odb
write_def $out_dir/patched.def
