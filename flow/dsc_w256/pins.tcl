# dsc_w256 pins
# Every pin stands where it stands on layout R15 (r15_pins.tsv, from R15's DEF). The released rule places the
# north pins between the data SRAMs' edges, which move in this bank row, so it can't be run again here.

# The floorplan check reads the hub's order from the released rule and places nothing.
if {[info exists ::pin_order_only]} {
    source [file dirname [info script]]/../dsc/pins.tcl
    return
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]

set table [open [file dirname [info script]]/r15_pins.tsv]
set placed 0
while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line \t] name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "R15's pin $name is not a port of this design"
    }
    foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    incr placed
}
close $table
puts "pins: $placed placed as on R15"

# Every port has a place
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}
