# Floorplan step: outline, SRAMs, pins, taps, power grid and scan flops

set here [file dirname [info script]]
source $here/../lib/setup.tcl
source $here/floorplan.tcl
source $here/pins.tcl
source $here/pdn.tcl
source $here/../lib/scan_swap.tcl

report_design_area
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
