# Picture of a placed or routed DEF, drawn by openroad

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and pins without the grid and the tracks
set options {}
foreach control {Nets/Power Nets/Ground Tracks/Pref {Tracks/Non Pref}} {
    lappend options -display_option [list $control false]
}

# Upper routing layers, left out of a routed picture because they hide the SRAMs
foreach layer [split [string trim [expr {[info exists ::env(IMAGE_HIDDEN_LAYERS)] ? $::env(IMAGE_HIDDEN_LAYERS) : ""}]]] {
    if {$layer ne ""} {
        lappend options -display_option [list Layers/$layer false]
    }
}
# Marked cells, one instance name a line in IMAGE_MARKS, each drawn as an M9 obstruction square over it. The
# picture's database is read from the DEF and never written back.
if {[info exists ::env(IMAGE_MARKS)] && $::env(IMAGE_MARKS) ne ""} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M9]
    set half [expr {round($::env(IMAGE_MARK_SIZE) / 2.0 * [$block getDbUnitsPerMicron])}]
    set marks [open $::env(IMAGE_MARKS)]
    foreach name [split [read $marks] "\n"] {
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no instance $name to mark"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        odb::dbObstruction_create $block $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    close $marks
}
save_image {*}$options -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
