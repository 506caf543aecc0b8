# Global route step: routes on gcells, antennas, and repair on the routed estimates

set here [file dirname [info script]]
set ::clock_tree_built 1
source $here/setup.tcl
set_propagated_clock [all_clocks]

# Layers
# The adjustment keeps back a share of each layer's tracks for what detailed routing loses to pins and vias.
foreach {layers share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}

set congestion $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
global_route -congestion_report_file $congestion -verbose

# Antennas
repair_antennas
check_antennas

# Repair on the routed estimates
source $here/modes.tcl
estimate_parasitics -global_routing
# The reference pins of the port budgets are chosen again on the routed clock tree, with wires in
# the shift scenes too.
source $here/modes.tcl
set stage 5_1_grt_before_repair
source $here/report_stage.tcl

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set delay_cells [get_lib_cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] ? $::env(HOLD_DELAY_CELLS) : "*/HB*xp67_ASAP7_75t_R"}]]
unset_dont_use $delay_cells
# By default the repair also pads ends that already meet the margin on the routed estimates: on layout R15,
# 955 of its 1,044 hold cells went to such ends. GRT_HOLD_MISSED_ONLY = 1 gives cells to the ends under the
# margin only.
if {[info exists ::env(GRT_HOLD_MISSED_ONLY)] && $::env(GRT_HOLD_MISSED_ONLY)} {
    repair_hold_misses $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
} else {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
}
set_dont_use $delay_cells
# Hold buffers that land far from their loads can break the slew limit (520 ps on layout R8), so the
# design is repaired once more after them.
repair_design
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
check_placement
set stage 5_1_grt
source $here/report_stage.tcl

write_db $::env(RESULTS_DIR)/5_1_grt.odb
