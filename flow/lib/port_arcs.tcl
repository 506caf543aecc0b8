# Every signal port's arcs in flat timing of a hand-off netlist and its parasitics, one corner a session, for the
# arc table (flow/lib/arc_table.py). Each line is
#   arc PORT KIND EDGE VALUE ENDPOINT
# with KIND setup or hold for an input, clock_to_out_max or clock_to_out_min for an output, VALUE in ps, or
#   arc PORT KIND EDGE none
# where flat timing finds no path. A setup line also carries the capture edge time that VALUE counts from and the launch and capture
# clocks, so that a path under set_max_delay can count from the delay instead.

set out [open $::env(ARCS_FILE).tmp w]

# Libraries, netlist and parasitics
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF_FILE)

# Constraints as the models are written from them: functional mode, no driving cells, so that the ports and the
# clock pins switch at zero slew (flow/lib/handoff.tcl)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::PERIOD $::env(PERIOD)
source [file dirname [info script]]/handoff_sdc.tcl
set sdc_copy $::env(ARCS_FILE).in.sdc
sdc_without_driving_cells $::env(SDC_FILE) $sdc_copy
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
file delete $sdc_copy

# The models' checks hold no clock uncertainty and their clock-to-output delays no OCV derate, since the chip
# applies its own to them. Flat timing leaves them out in the same way: uncertainty for every arc, the derate for
# the clock-to-output arcs, which are therefore measured after the checks.
unset_clock_uncertainty -setup -hold [all_clocks]

# The worst path from an input over one edge that ends at a register or SRAM pin, not at an output port
proc worst_internal_end {port edge delay} {
    foreach count {8 200} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $delay -sort_by_slack \
            -group_path_count $count -endpoint_path_count 1]
        foreach end $ends {
            if {![llength [get_ports -quiet [get_full_name [get_property $end endpoint]]]]} {
                return $end
            }
        }
        if {[llength $ends] < $count} {
            break
        }
    }
    return ""
}

# Setup and hold count from the clock edge at the clock port: the path's own input delay and the capture edge
# drop out. Setup is how long before the capture edge the pin must switch, hold how long after the launch edge
# it must stay.
proc input_arc {port kind edge} {
    set name [get_full_name $port]
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set end [worst_internal_end $port $edge $delay]
    if {$end eq ""} {
        return "arc $name $kind $edge none"
    }
    set arrival [get_property $end arrival]
    set required [get_property $end required]
    set start [get_property [lindex [get_property $end points] 0] arrival]
    set endpoint [get_full_name [get_property $end endpoint]]
    if {$kind eq "setup"} {
        set edge_time [get_property [get_property $end endpoint_clock] period]
        return [format "arc %s setup %s %.2f %s %.2f %s %s" $name $edge \
            [expr {($arrival - $start) - ($required - $edge_time)}] $endpoint $edge_time \
            [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]]
    }
    return [format "arc %s hold %s %.2f %s" $name $edge [expr {$required - ($arrival - $start)}] $endpoint]
}

# Clock to output is the arrival at the pin after the launch edge at the clock port.
proc output_arc {port kind edge} {
    set name [get_full_name $port]
    set end [lindex [find_timing_paths -${edge}_to $port \
        -path_delay [expr {$kind eq "clock_to_out_max" ? "max" : "min"}] -group_path_count 1] 0]
    if {$end eq ""} {
        return "arc $name $kind $edge none"
    }
    return [format "arc %s %s %s %.2f %s" $name $kind $edge [get_property $end arrival] \
        [get_full_name [get_property $end startpoint]]]
}

# Clock ports carry no data arc.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set inputs 0
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
        puts $out "clock [get_full_name $port]"
        continue
    }
    # An input that drives nothing has no arc.
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
    if {![llength $loads]} {
        puts $out "unloaded [get_full_name $port]"
    }
    foreach kind {setup hold} {
        foreach edge {rise fall} {
            puts $out [input_arc $port $kind $edge]
        }
    }
    incr inputs
}
unset_timing_derate
set outputs 0
foreach port [all_outputs] {
    foreach kind {clock_to_out_max clock_to_out_min} {
        foreach edge {rise fall} {
            puts $out [output_arc $port $kind $edge]
        }
    }
    incr outputs
}
puts $out "ports $inputs inputs $outputs outputs"
close $out
file rename -force $::env(ARCS_FILE).tmp $::env(ARCS_FILE)
puts "port arcs: $inputs inputs, $outputs outputs, [llength $clock_ports] clock ports, written to $::env(ARCS_FILE)"
