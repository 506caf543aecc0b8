# Both modes, each at every corner
# Shift mode times the two clocks together and the scan ports against core_clk, so hold repair has to
# see its scenes as well as the functional ones. The first named mode takes over the session's
# constraints, so the functional SDC is read again under its name.
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set scenes [lmap scene [sta::scenes] { $scene name }]
foreach corner $::env(CORNERS) {
    if {"shift_$corner" ni $scenes} {
        define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
    }
}
# Port arcs held to a reference layout's (PORT_ARC_SDC, a file name with %s for the corner, written by
# flow/lib/arc_constraints.py): a mode and a scene for each corner, timed as the arc table times the ports, from
# the functional constraints without their driving cells, and that corner's targets on top.
# The global route step and the reports after it set ::port_arc_modes.
if {[info exists ::port_arc_modes] && $::port_arc_modes && [info exists ::env(PORT_ARC_SDC)] && $::env(PORT_ARC_SDC) ne ""} {
    source [file dirname [info script]]/handoff_sdc.tcl
    set arc_base $::env(RESULTS_DIR)/port_arcs_base.sdc
    sdc_without_driving_cells $::env(SDC_FILE) $arc_base
    foreach corner $::env(CORNERS) {
        read_sdc -mode arcs_$corner $arc_base
        read_sdc -mode arcs_$corner [format $::env(PORT_ARC_SDC) $corner]
        if {"arcs_$corner" ni $scenes} {
            define_scene arcs_$corner -mode arcs_$corner -liberty $::env([string toupper $corner]_LIB_FILES)
        }
        set_mode arcs_$corner
        set_propagated_clock [all_clocks]
    }
}
set_mode func
set_propagated_clock [all_clocks]
