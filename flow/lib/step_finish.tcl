# Finish step: fillers, supplies, final checks and the final database

set here [file dirname [info script]]
set ::clock_tree_built 1
source $here/setup.tcl
set_propagated_clock [all_clocks]

# Fillers and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Router's rule check on the finished layout
set drc_report $::env(REPORTS_DIR)/6_final_drc.rpt
drt::check_drc -output_file $drc_report
set markers [llength [regexp -all -inline {violation type:} [exec cat $drc_report]]]
puts "router rule check: $markers markers ($drc_report)"

# The database and DEF go out before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

set stage 6_final
source $here/report_extracted.tcl
puts "6_final: $markers router rule markers"
