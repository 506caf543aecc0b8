# Floorplan step: outline, SRAMs, pins, taps, power grid and scan flops

set here [file dirname [info script]]
source $here/setup.tcl
source $::env(BLOCK_DIR)/floorplan.tcl
source $::env(BLOCK_DIR)/pins.tcl
source $::env(BLOCK_DIR)/pdn.tcl
source $here/scan_swap.tcl

report_design_area
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
