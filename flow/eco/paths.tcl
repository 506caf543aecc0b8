# Classes of failing ends and the cell stages of a path, for the diagnosis and the fixes of ECO rounds

proc is_delay_cell {inst} {
    string match HB* [get_property [get_property $inst liberty_cell] name]
}

# Class of a failing end: SRAM inputs by the SRAM's place in the bank, then paths that start or end at a
# port, then the rest. In the hand-off netlist only a pin's name holds a '/', so a port has none.
proc end_class {path_end} {
    set end [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    if {[string match *u_tag.u_macro/* $end]} {
        return tag_sram
    }
    if {[string match *u_data_?.u_macro/* $end]} {
        return data_sram
    }
    if {[string first / $end] < 0 || [string first / $start] < 0} {
        return port
    }
    return register
}

# Cell stages of a path: instance, cell, delay through it, output slew and load, and the wire after it
proc path_stages {path_end} {
    set stages {}
    set points [get_property $path_end points]
    for {set i 1} {$i < [llength $points]} {incr i} {
        set point [lindex $points $i]
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
            continue
        }
        set before [lindex $points [expr {$i - 1}]]
        set wire 0.0
        if {$i + 1 < [llength $points]} {
            set wire [expr {[get_property [lindex $points [expr {$i + 1}]] arrival] - [get_property $point arrival]}]
        }
        set inst [get_cells -of_objects $pin]
        lappend stages [list [get_full_name $inst] [get_property [get_property $inst liberty_cell] name] \
            [expr {[get_property $point arrival] - [get_property $before arrival]}] \
            [get_property $pin slew_max] [get_property [get_nets -of_objects $pin] capacitance] $wire]
    }
    return $stages
}

