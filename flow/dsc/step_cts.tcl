# Clock tree step: trees, port budgets on the built tree, setup and hold repair

set here [file dirname [info script]]
source $here/../lib/setup.tcl
source $here/../lib/port_buffers.tcl
detailed_placement
source $here/cts.tcl

# Port budgets count from the mean arrival at the registers, so the constraints are read again on the
# built tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
source $here/../lib/modes.tcl
report_clock_skew -digits 1
report_checks -path_delay max -format end -group_path_count 3 -digits 1

# Setup at the slow corner, hold at both, in both modes
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

set stage 4_cts
source $here/../lib/report_stage.tcl

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
