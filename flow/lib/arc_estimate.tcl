# Port arcs against their targets (PORT_ARC_SDC) on a placed or globally routed database, for judging a trial
# before detailed routing: the arcs scenes' port paths that miss, by interface and scene. Wires are estimated from
# a fresh global route. The arc table on the routed hand-off views stays the check.

set here [file dirname [info script]]
set ::clock_tree_built 1
source $here/setup.tcl
set_propagated_clock [all_clocks]
foreach {layers share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion
set ::port_arc_modes 1
source $here/modes.tcl
estimate_parasitics -global_routing
source $here/modes.tcl

set out [open $::env(ARC_ESTIMATE_FILE) w]
foreach scene {arcs_slow arcs_fast} {
    foreach delay {max min} {
        set misses {}
        foreach end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max 0 -sort_by_slack] {
            set start [get_full_name [get_property $end startpoint]]
            set finish [get_full_name [get_property $end endpoint]]
            # A port path: from an input port or to an output port
            if {[llength [get_ports -quiet $finish]]} {
                set port $finish
            } elseif {[llength [get_ports -quiet $start]]} {
                set port $start
            } else {
                continue
            }
            lappend misses [list [regsub {^([a-z]+[0-9]?)_.*} $port {\1}] [get_property $end slack]]
        }
        set groups [dict create]
        foreach miss $misses {
            lassign $miss group slack
            dict lappend groups $group $slack
        }
        set line [format "%s %s: %d port paths miss" $scene $delay [llength $misses]]
        dict for {group slacks} $groups {
            append line [format ", %s %d (worst %.1f)" $group [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
        }
        puts $out $line
        puts $line
    }
}
close $out
