# Detailed route step

set here [file dirname [info script]]
set ::clock_tree_built 1
source $here/setup.tcl
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -verbose 1

check_antennas

# The database and DEF go out before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

set stage 5_2_route
source $here/report_extracted.tcl
