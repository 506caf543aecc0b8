# Copy of an SDC without set_driving_cell
# A timing model takes its port drivers from the chip, so a driving cell here would be counted twice.

proc sdc_without_driving_cells {source_file target_file} {
    set source [open $source_file]
    set lines [split [read $source] "\n"]
    close $source
    set target [open $target_file w]
    puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
    close $target
}
