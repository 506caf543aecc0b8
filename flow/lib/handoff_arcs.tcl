# Port arcs of the hand-off netlist in flat timing, to set beside its timing model

set here [file dirname [info script]]
set out [open $::env(ARCS_FILE) w]

# Libraries, netlist and parasitics
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF_FILE)

# Constraints as the model was written from them: functional mode, no driving cells, so the ports and
# the clock pin switch with zero slew
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::PERIOD $::env(PERIOD)
source $here/handoff_sdc.tcl
set sdc_copy $::env(ARCS_FILE).in.sdc
sdc_without_driving_cells $::env(SDC_FILE) $sdc_copy
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
file delete $sdc_copy

# The model's checks hold no clock uncertainty and its clock-to-output delays no OCV derate, because the
# chip applies its own to the model. Flat timing leaves them out in the same way.
unset_clock_uncertainty -setup -hold [all_clocks]

# Each arc is the worst path over the port's edge, taken apart so that the port's own input delay and
# the clock edge drop out: setup and hold are margins against the clock at the clock pin, and clock to
# output is the arrival at the pin after the launching edge.
proc worst_end {args} {
    foreach end [find_timing_paths {*}$args -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
        if {![llength [get_ports -quiet [get_full_name [get_property $end endpoint]]]]} {
            return $end
        }
    }
    return ""
}

proc measure_arc {name kind edge} {
    switch $kind {
        setup - hold {
            set end [worst_end -${edge}_from [get_ports $name] -path_delay [expr {$kind eq "setup" ? "max" : "min"}]]
        }
        clock_to_out_max - clock_to_out_min {
            set end [lindex [find_timing_paths -${edge}_to [get_ports $name] \
                -path_delay [expr {$kind eq "clock_to_out_max" ? "max" : "min"}] -group_path_count 1] 0]
        }
        default {
            error "unknown arc kind $kind"
        }
    }
    if {$end eq ""} {
        return "arc $name $kind $edge none"
    }
    set arrival [get_property $end arrival]
    set required [get_property $end required]
    set start [get_property [lindex [get_property $end points] 0] arrival]
    switch $kind {
        setup {
            set edge_time [get_property [get_property $end endpoint_clock] period]
            set value [expr {($arrival - $start) - ($required - $edge_time)}]
        }
        hold {
            set value [expr {$required - ($arrival - $start)}]
        }
        default {
            set value $arrival
        }
    }
    return [format "arc %s %s %s %.2f %s" $name $kind $edge $value [get_full_name [get_property $end endpoint]]]
}

# Checks first, then the delays
set outputs {}
foreach arc $::env(HANDOFF_ARCS) {
    lassign [split $arc :] name kind
    if {$kind in {setup hold}} {
        foreach edge {rise fall} {
            puts $out [measure_arc $name $kind $edge]
        }
    } else {
        lappend outputs $name $kind
    }
}
unset_timing_derate
foreach {name kind} $outputs {
    foreach edge {rise fall} {
        puts $out [measure_arc $name $kind $edge]
    }
}
close $out
