# Extracted timing of the metal revision: the flow's reports of both modes at both corners, and the paths through
# the new nets, whose worst setup and hold slack must not be negative in any scene

set lib_dir [file dirname [info script]]/../lib
set ::clock_tree_built 1
source $lib_dir/setup.tcl
set_propagated_clock [all_clocks]
set stage 6_final
source $lib_dir/report_extracted.tcl

# Paths through the new nets
set out $::env(REPORTS_DIR)/metal_eco_paths
set new_nets [get_nets $::env(METAL_ECO_NET_PREFIX)*]
report_checks -path_delay max -through $new_nets -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out.max.rpt
report_checks -path_delay min -through $new_nets -group_path_count 3 -digits 1 > $out.min.rpt
set summary [open $out.summary.rpt w]
puts $summary "paths through [llength $new_nets] new nets at [format %.1f $::PERIOD] ps"
foreach scene [sta::scenes] {
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -through $new_nets -path_delay $delay -scenes [$scene name]]
        if {![llength $paths]} {
            puts $summary "FAIL $check [$scene name]: no path through the new nets"
            continue
        }
        set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
        set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
        puts $summary [format "%s %s %s: worst slack %.1f ps, from %s to %s" $verdict $check [$scene name] $slack \
            [get_full_name [[lindex $paths 0] startpoint]] [get_full_name [[lindex $paths 0] endpoint]]]
    }
}
close $summary
puts [exec cat $out.summary.rpt]
