# dsc_3x2 global placement

# The SRAMs and pins stay where the floorplan put them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Slew, load and fanout
estimate_parasitics -placement
repair_design
