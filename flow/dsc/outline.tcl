# Outline for the target utilization, from the cells, taps and SRAMs of a routed layout

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

# Taps grow with the core, so they count as a share of it.
set target [expr {$::env(UTILIZATION) / 100.0}]
set tap_share [expr {$tap_area / $core_area}]
set needed [expr {($cell_area + $macro_area) / ($target - $tap_share)}]

# Long edge south at 2:1, but never narrower than the bank row with its 20 um bridge gap
# and 4 um between the other banks.
set margin 0.54
set sram_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
set bank_row [expr {4 * (2 * $sram_width + $::env(BANK_CHANNEL)) + 20 + 2 * 4}]
set width [expr {max(sqrt(2 * $needed), $bank_row) + 2 * $margin}]
set width [expr {ceil($width / 0.054) * 0.054}]
set height [expr {ceil(($needed / ($width - 2 * $margin) + $margin) / 2.16) * 2.16}]

puts "outline for $::env(UTILIZATION)% utilization"
puts [format "  cells      %9.1f um2" $cell_area]
puts [format "  SRAMs      %9.1f um2" $macro_area]
puts [format "  taps       %9.1f um2 (%.2f%% of the present core)" $tap_area [expr {100 * $tap_share}]]
puts [format "  core       %9.1f um2 = (cells + SRAMs) / (%.2f - %.4f)" $needed $target $tap_share]
puts [format "  bank row   %9.1f um at least" $bank_row]
puts [format "  die        %.3f x %.3f um (aspect %.2f)" $width $height [expr {$width / $height}]]
puts [format "  present    %.3f x %.3f um at %.1f%%" [expr {[[$block getDieArea] dx] / double($dbu)}] \
    [expr {[[$block getDieArea] dy] / double($dbu)}] [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# The strip under the SRAMs holds the ports, the crossbar and the miss path.
set strip [expr {$height - $margin - [[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu) - 2 * $::env(MACRO_HALO)}]
puts [format "  strip      %.1f um under the SRAMs" $strip]
if {$strip < 50} {
    puts "warning: the strip under the SRAMs is under 50 um deep"
}
