# Timing of a routed stage on extracted wires, reported under the name in $stage

set lib_dir [file dirname [info script]]
set ::port_arc_modes 1
source $lib_dir/modes.tcl
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
# The reference pins of the port budgets are chosen again on the extracted clock tree.
source $lib_dir/modes.tcl
source $lib_dir/report_stage.tcl
