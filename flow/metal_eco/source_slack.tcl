# Setup slack of the base at the slow corner through the output of each register that the cone reads, for the
# order of the binding

set lib_dir [file dirname [info script]]/../lib
set ::clock_tree_built 1
source $lib_dir/setup.tcl
set_propagated_clock [all_clocks]
source $lib_dir/modes.tcl
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
source $lib_dir/modes.tcl

set block [ord::get_db_block]
set out [open $::env(METAL_ECO_DIR)/source_slack.tsv w]
puts $out "# register\tpin\tslack_ps"
foreach line [split [string trim [exec cat $::env(METAL_ECO_DIR)/sources.txt]] "\n"] {
    lassign [split $line "\t"] name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "ERROR: no register $name in the base"
        exit 1
    }
    set paths [find_timing_paths -through [sta::find_pin "[$inst getName]/$pin"] -path_delay max -scenes slow]
    set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e9}]
    puts $out [format "%s\t%s\t%.1f" $name $pin $slack]
}
close $out
