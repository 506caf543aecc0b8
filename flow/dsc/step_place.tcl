# Placement step: global placement and scan chains

set here [file dirname [info script]]
source $here/../lib/setup.tcl
source $here/place.tcl
source $here/../lib/scan_stitch.tcl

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
