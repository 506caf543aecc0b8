# Placed timing at the period given by PERIOD

set here [file dirname [info script]]
source $here/setup.tcl
estimate_parasitics -placement

set out $::env(REPORTS_DIR)/3_place_$::PERIOD
check_setup -verbose > $out.check_setup.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $out.max.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $out.min.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 > $out.endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set summary [open $out.summary.rpt w]
puts $summary [format "period %.1f ps: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clocks, placement parasitics)" \
    $::PERIOD $setup_wns $setup_tns $hold_wns]
close $summary
puts [exec cat $out.summary.rpt]

# Gaps in the constraints stop the flow.
if {[file size $out.check_setup.rpt] > 0} {
    puts [exec cat $out.check_setup.rpt]
    error "check_setup found gaps in the constraints ($out.check_setup.rpt)"
}
