# Extracted timing of the metal revision: the flow's reports of both modes at both corners, the worst setup and hold
# slack of every path and of the paths through the new nets, which must not be negative in any scene, and the
# slew, load and fanout limits

set lib_dir [file dirname [info script]]/../lib
set ::clock_tree_built 1
source $lib_dir/setup.tcl
set_propagated_clock [all_clocks]
set stage 6_final
source $lib_dir/report_extracted.tcl

# Every path, and those through the new nets
set out $::env(REPORTS_DIR)/metal_eco_paths
set new_nets [get_nets $::env(METAL_ECO_NET_PREFIX)*]
report_checks -path_delay max -through $new_nets -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out.max.rpt
report_checks -path_delay min -through $new_nets -group_path_count 3 -digits 1 > $out.min.rpt
set summary [open $::env(REPORTS_DIR)/metal_eco_timing.rpt w]
puts $summary "timing at [format %.1f $::PERIOD] ps"
foreach scene [sta::scenes] {
    foreach {delay check} {max setup min hold} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
        puts $summary [format "%s %s %s: worst slack %.1f ps over all paths" [expr {$slack < 0 ? "FAIL" : "PASS"}] \
            $check [$scene name] $slack]
    }
}
# Slew, load and fanout limits, as the flow's report of the stage lists them
set violators [string trim [exec cat $::env(REPORTS_DIR)/$stage.electrical.rpt]]
puts $summary [expr {$violators eq "" ? "PASS limits: no pin over a slew, load or fanout limit" :
    "FAIL limits: pins over a limit, see $stage.electrical.rpt"}]
puts $summary "paths through [llength $new_nets] new nets"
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
puts [exec cat $::env(REPORTS_DIR)/metal_eco_timing.rpt]
