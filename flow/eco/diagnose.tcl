# Diagnosis of a raised clock on the hand-off netlist, sourced by a flat timing session
# The slow functional session sorts the ends that miss setup into classes, writes the worst paths of each
# class, and lists the hold delay cells on the failing paths. Every session then times hold through those
# cells. The figures go to DIAGNOSE_DIR, one file a session, and diagnose_report.py reads them together.

set diagnose_dir $::env(DIAGNOSE_DIR)
set session ${mode}_$corner
set worst_per_class 3

source [file join [file dirname [info script]] paths.tcl]

if {$session eq "func_slow"} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
        -sort_by_slack]
    set classes {tag_sram data_sram port register}
    set count [dict create]
    set tns [dict create]
    set wns [dict create]
    set worst [dict create]
    foreach class $classes {
        dict set count $class 0
        dict set tns $class 0.0
        dict set wns $class 0.0
        dict set worst $class {}
    }
    set cells [dict create]
    set ends_out [open $diagnose_dir/setup_ends.tsv w]
    puts $ends_out "# class\tendpoint\tstartpoint\tslack_ps\thold_cells_on_path"
    foreach path_end $ends {
        set class [end_class $path_end]
        set slack [get_property $path_end slack]
        dict incr count $class
        dict set tns $class [expr {[dict get $tns $class] + $slack}]
        dict set wns $class [expr {min([dict get $wns $class], $slack)}]
        if {[llength [dict get $worst $class]] < $worst_per_class} {
            dict lappend worst $class $path_end
        }
        set delay_cells {}
        foreach stage [path_stages $path_end] {
            lassign $stage name cell delay slew load wire
            set inst [get_cells $name]
            if {[is_delay_cell $inst]} {
                lappend delay_cells $name
                if {![dict exists $cells $name] || [lindex [dict get $cells $name] 1] > $slack} {
                    dict set cells $name [list $class $slack $cell $delay $slew $load $wire \
                        [get_full_name [get_property $path_end endpoint]]]
                }
            }
        }
        puts $ends_out [join [list $class [get_full_name [get_property $path_end endpoint]] \
            [get_full_name [get_property $path_end startpoint]] [format %.1f $slack] [join $delay_cells ,]] "\t"]
    }
    close $ends_out
    set out [open $diagnose_dir/classes.tsv w]
    puts $out "# class\tendpoints\twns_ps\ttns_ps"
    foreach class $classes {
        puts $out [format "%s\t%d\t%.1f\t%.1f" $class [dict get $count $class] [dict get $wns $class] [dict get $tns $class]]
    }
    close $out
    set out [open $diagnose_dir/delay_cells.tsv w]
    puts $out "# instance\tclass\tworst_setup_slack_ps\tcell\tdelay_ps\tslew_ps\tload_ff\twire_after_ps\tendpoint"
    dict for {name entry} $cells {
        lassign $entry class slack cell delay slew load wire end
        puts $out [format "%s\t%s\t%.1f\t%s\t%.1f\t%.1f\t%.2f\t%.1f\t%s" $name $class $slack $cell $delay $slew $load $wire $end]
    }
    close $out

    # The worst paths of each class, stage by stage
    set out [open $diagnose_dir/worst_paths.txt w]
    foreach class $classes {
        foreach path_end [dict get $worst $class] {
            puts $out [format "== %s: %s -> %s, slack %.1f ps" $class [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
            puts $out "   instance cell delay_ps slew_ps load_ff wire_after_ps"
            foreach stage [path_stages $path_end] {
                lassign $stage name cell delay slew load wire
                puts $out [format "   %s %s %.1f %.1f %.2f %.1f" $name $cell $delay $slew $load $wire]
            }
        }
    }
    close $out
    note "diagnosis [llength $ends] failing setup ends, [dict size $cells] hold delay cells on their paths"
}

# Hold through each listed delay cell in this session: the worst hold slack through its output, and that
# slack less the cell's delay on the same path, which is about what the end would have without the cell.
set cells_file $diagnose_dir/delay_cells.tsv
if {![file exists $cells_file]} {
    puts "ERROR: $cells_file is missing; the slow functional session writes it first"
    exit 1
}
set out [open $diagnose_dir/hold_$session.tsv w]
puts $out "# instance\thold_slack_ps\tcell_delay_ps\tslack_without_ps\tendpoint"
foreach line [split [string trim [exec cat $cells_file]] "\n"] {
    if {[string match "#*" $line]} {
        continue
    }
    set name [lindex [split $line "\t"] 0]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set path_end [find_timing_paths -path_delay min -through $output]
    if {![llength $path_end]} {
        puts $out "$name\t-\t-\t-\tno timed path"
        continue
    }
    set delay {}
    foreach stage [path_stages $path_end] {
        if {[lindex $stage 0] eq $name} {
            set delay [lindex $stage 2]
        }
    }
    if {$delay eq ""} {
        puts "ERROR: the hold path through $name does not show the cell"
        exit 1
    }
    set slack [get_property $path_end slack]
    puts $out [format "%s\t%.1f\t%.1f\t%.1f\t%s" $name $slack $delay [expr {$slack - $delay}] \
        [get_full_name [get_property $path_end endpoint]]]
}
close $out
