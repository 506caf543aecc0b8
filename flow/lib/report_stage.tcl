# Timing, area and cell summary of a step, named by $stage

set out $::env(REPORTS_DIR)/$stage
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $out.max.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $out.min.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 > $out.endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt
report_clock_skew -digits 1 > $out.skew.rpt

set summary [open $out.summary.rpt w]
foreach scene [sta::scenes] {
    puts $summary [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage [$scene name] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
set cells 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match FILLER* [$master getName]] \
        || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts $summary [format "%s: %d standard cells (no taps, fill or decap), %.0f um2 of them" $stage $cells $area]
close $summary
report_design_area
puts [exec cat $out.summary.rpt]
