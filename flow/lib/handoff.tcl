# Hand-off views of the final layout, one corner and one mode a session

set here [file dirname [info script]]
set ::clock_tree_built 1
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

# Constraints as sign-off reads them, scan_en held low in functional mode, less set_driving_cell
set ::SIGNOFF_MODE $mode
source $here/handoff_sdc.tcl
set sdc_copy $out/${design}_${mode}_${corner}.in.sdc
sdc_without_driving_cells $::env(SDC_FILE) $sdc_copy
set ::env(SDC_FILE) $sdc_copy

source $here/setup.tcl
set_propagated_clock [all_clocks]

# Parasitics
# The kit has one set of extraction rules, so every corner's SPEF is the same extraction under that
# corner's name. Each functional session writes its own and times from the file, as the chip will;
# shift mode reads the slow one.
set spef $out/${design}_${corner}.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# The port delays pick their reference pins from the clock arrivals, so the SDC is read again.
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1
file delete $sdc_copy

# Constraints with this layout's reference pins
if {$corner eq "slow"} {
    write_sdc -digits 4 $out/${design}_${mode}.sdc
}

# Timing model in functional mode, and from the slow session the views that have no corner
if {$mode eq "func"} {
    write_timing_model -library_name ${design}_${corner} $out/${design}_${corner}.lib
    if {$corner eq "slow"} {
        write_verilog $out/${design}.v
        write_abstract_lef -bloat_occupied_layers $out/${design}.lef
    }
}
