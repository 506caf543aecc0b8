# Clock tree step: trees, port budgets on the built tree, setup and hold repair

set here [file dirname [info script]]
source $here/setup.tcl
source $here/port_buffers.tcl
detailed_placement
source $here/cts.tcl

# Scan chains by leaf
set scan_order leaf
source $here/scan_stitch.tcl

# Port budgets count from the mean arrival at the registers, so the constraints are read again on the
# built tree.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $here/modes.tcl
# The shift scenes are new to the session and have no wires until they are estimated. Without them,
# hold repair on layout R11 saw a shift TNS of -25 ns where the estimated wires give -14 ns.
estimate_parasitics -placement
source $here/modes.tcl
report_clock_skew -digits 1
report_checks -path_delay max -format end -group_path_count 3 -digits 1

# Setup at the slow corner, hold at both, in both modes
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# Hold repair alone may use the kit's delay cells, in RVT, or those that HOLD_DELAY_CELLS names. The platform's pattern bars them with the
# other thin cells, and with plain buffers layout R11 took 6,367 hold cells, up to four on one path.
set delay_cells [get_lib_cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] ? $::env(HOLD_DELAY_CELLS) : "*/HB*xp67_ASAP7_75t_R"}]]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
set_dont_use $delay_cells
detailed_placement
check_placement

set stage 4_cts
source $here/report_stage.tcl

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
