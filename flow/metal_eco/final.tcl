# The revision's database from a DEF, with the base's dont_touch marks, and the router's checks

set out_dir $::env(METAL_ECO_DIR)
source $::env(ROUTER_COMMANDS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(METAL_ECO_DEF)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# A DEF carries no dont_touch, so the marks of the patched database are set again.
set marks 0
foreach line [split [string trim [exec cat $out_dir/dont_touch.txt]] "\n"] {
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        puts "ERROR: no $kind $name for its dont_touch mark"
        exit 1
    }
    $object setDoNotTouch 1
    incr marks
}
puts "dont_touch marks set again: $marks"

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# Router's rule check and the wiring's connectivity on the final layout
set drc_report $::env(REPORTS_DIR)/6_final_drc.rpt
drt::check_drc -output_file $drc_report
set markers [llength [regexp -all -inline {violation type:} [exec cat $drc_report]]]
puts "router rule check: $markers markers ($drc_report)"
set faults [check_connectivity]
puts "wiring check: $faults faults"
if {$markers || $faults} {
    puts "ERROR: the revision's layout has $markers rule markers and $faults wiring faults"
    exit 1
}
