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
set_mode func
set_propagated_clock [all_clocks]
