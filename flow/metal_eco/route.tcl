# Routing of the changed nets in a scratch session from the patched DEF
# Every other net is held: it becomes special, with its wires and vias as special wires of the same shapes, so
# the router takes them as fixed and neither moves nor reroutes them. Plain incremental routing on the database
# moved neighbours and clock trunks, and the conversion crashed on the .odb.
#
# New nets and nets that lost a pin are routed anew. A net that only gained pins keeps its wires, which the
# router extends to the new pins. The top layer is hard: the router routes a net with wire above it anew, so
# such a net loses its old upper wires. Keeping them failed in trials T3 and T4 (run M1): with the layers above
# blocked but around the net's own upper wires, the router still took the net's M6 jog off to reach the new pin.

set out_dir $::env(METAL_ECO_DIR)
source $::env(ROUTER_COMMANDS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $out_dir/patched.def
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

set changed [dict create]
foreach line [split [string trim [exec cat $out_dir/changed_nets.txt]] "\n"] {
    lassign $line name kind
    dict set changed $name $kind
}

# Held nets
# A special wire keeps the rectangle of each regular segment, line ends included, so the router sees the same
# metal. Its shape type must not be NONE, or the router extends it again by half a width. A special net has no
# non-default rule, so the segments of a net with one are widened on each side by the rule's spacing over the
# layer's own: the new wires then keep the rule's spacing from the real ones.
proc rule_margin {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 0
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL" && [dict get $changed [$net getName]] ne "gained"} {
            odb::dbWire_destroy [$net getWire]
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach item [wire_shapes $wire] {
            if {[lindex $item 0] eq "via"} {
                lassign $item - via x y
                odb::dbSBox_create $swire $via $x $y COREWIRE
            } else {
                lassign $item - layer x0 y0 x1 y1
                set margin [rule_margin $net $layer]
                odb::dbSBox_create $swire $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
                    [expr {$y1 + $margin}] COREWIRE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held nets: $held, $held_shapes shapes as special wires; nets to route: [dict size $changed]"

# Changed nets on the lower layers
set min_layer $::env(METAL_ECO_MIN_LAYER)
set max_layer $::env(METAL_ECO_MAX_LAYER)
set_routing_layers -signal $min_layer-$max_layer
global_route -guide_file $out_dir/route.guide -verbose
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -verbose 1

write_def $out_dir/scratch.def
