# Hand-off views of the final layout, one corner and one mode a session

set here [file dirname [info script]]
set ::clock_tree_built 1
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)

# The constraints as sign-off reads them, less set_driving_cell. A driving cell from the slow library
# would be counted into every arc of the model at every corner.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set sdc_copy $out/$::env(DESIGN_NAME)_${mode}_${corner}.in.sdc
set copy [open $sdc_copy w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $copy
set ::env(SDC_FILE) $sdc_copy

source $here/setup.tcl
set_propagated_clock [all_clocks]

# Parasitics: one set of rules serves every corner.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {$corner eq "slow" && $mode eq "func"} {
    extract_parasitics -ext_model_file $rules
    write_spef $out/$::env(DESIGN_NAME).spef
}
extract_parasitics -ext_model_file $rules -for_timing
read_sdc $sdc_copy
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1

file delete $sdc_copy

# Constraints with the reference pins of this layout, from the slow session
if {$corner eq "slow"} {
    write_sdc -digits 4 $out/$::env(DESIGN_NAME)_${mode}.sdc
}

# Timing model of functional mode, and from the slow session the views that have no corner
if {$mode eq "func"} {
    write_timing_model -library_name $::env(DESIGN_NAME)_${corner} $out/$::env(DESIGN_NAME)_${corner}.lib
    if {$corner eq "slow"} {
        write_verilog $out/$::env(DESIGN_NAME).v
        write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
    }
}
