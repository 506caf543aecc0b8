# Congestion of the placed design: a global route over the whole block, and RUDY over the
# SRAM band (where the crossbar crosses on M6) and over the logic strip

source [file dirname [info script]]/../lib/congestion.tcl

set band_bottom [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    }
}

set report [open $::env(REPORTS_DIR)/3_place_congestion_region.rpt w]
puts $report "RUDY wire demand against routing tracks"
puts $report [region_usage "SRAM band" $band_bottom [expr {[$die yMax] / double($dbu)}] $band_horizontal $band_vertical]
puts $report [region_usage "strip" 0 $band_bottom $strip_horizontal $strip_vertical]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_congestion_region.rpt]
