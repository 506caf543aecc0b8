# Libraries, netlist or database, constraints and parasitics for one step

set_thread_count $::env(NUM_CORES)
# The router's own steps under the names that the layout scripts call (ROUTER_COMMANDS)
source $::env(ROUTER_COMMANDS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Technology and cells
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
# With CORNERS set, the slow libraries time setup and the fast ones hold, in one session.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# Design
if {[info exists ::env(ODB_FILE)] && $::env(ODB_FILE) ne ""} {
    read_db $::env(ODB_FILE)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}

# Constraints
if {![info exists ::PERIOD]} {
    set ::PERIOD $::env(PERIOD)
}
read_sdc $::env(SDC_FILE)

# Parasitics and routing layers
# M8 and M9 carry only the grid; their resistance is the extraction rules' figure.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Cells the steps may not use
set_dont_use $::env(DONT_USE_CELLS)
