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
save_image {*}$options -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
