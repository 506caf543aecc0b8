# Placement step: global placement and scan chains

set here [file dirname [info script]]
source $here/setup.tcl
source $::env(BLOCK_DIR)/place.tcl
source $here/scan_stitch.tcl

# The strip's partial blockage has done its work in global placement. The legalizer would count it as
# a full blockage, so it goes before the first legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# The chains add nets across the placement, so buffer again, then repair setup on the placed netlist
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

report_design_area
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
