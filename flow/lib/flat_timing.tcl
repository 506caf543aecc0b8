# Flat timing of the hand-off netlist with its parasitics, one corner and one mode a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_lines {}
set failures 0

proc note {line} {
    puts $line
    lappend ::report_lines $line
}

proc judge {passed item text} {
    note "[expr {$passed ? "PASS" : "FAIL"}] $item $::mode $::corner: $text"
    if {!$passed} {
        incr ::failures
    }
}

proc finish {} {
    note "result [expr {$::failures ? "FAIL" : "PASS"}]"
    set report [open $::env(REPORT_FILE) w]
    puts $report [join $::report_lines "\n"]
    close $report
    exit [expr {$::failures ? 1 : 0}]
}

# Inputs
if {![llength $::env(LIB_FILES)]} {
    judge 0 input "no Liberty files given"
}
foreach file [list $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE) {*}$::env(LIB_FILES)] {
    if {![file isfile $file] || ![file readable $file]} {
        judge 0 input "cannot read $file"
    }
}
if {$failures} {
    finish
}

# Libraries and netlist
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# Fill, decap and tap cells have no Liberty view and no pins. A logic cell or SRAM whose Liberty file is
# missing also links as an empty box, but keeps its pins and would drop out of timing silently.
set boxes {}
foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq "NULL" && [llength [get_pins -of_objects $inst]]} {
        lappend boxes [get_full_name $inst]
    }
}
judge [expr {![llength $boxes]}] models "[llength $boxes] instances with pins but no timing model"
if {[llength $boxes]} {
    puts "without a model: [lrange $boxes 0 9]"
}

# Parasitics
# Tie cells drive constants and the spare pool's open outputs drive nothing, so only these may go without
# parasitics.
read_spef $::env(SPEF_FILE)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp {Found (\d+) unannotated drivers} $annotation -> missing]
    && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    set bare {}
    set open 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            set pin [sta::find_pin $name]
            if {$pin ne "NULL" && [$pin net] eq "NULL"} {
                incr open
            } elseif {$pin eq "NULL" || [llength [get_pins -of_objects [$pin instance] -filter "direction == input"]]} {
                lappend bare $name
            }
        }
    }
    judge [expr {![llength $bare]}] parasitics \
        "unannotated drivers $missing, in part $partial, open outputs $open, other than tie cells and open outputs [llength $bare]"
    if {[llength $bare]} {
        puts "without parasitics: [lrange $bare 0 9]"
    }
} else {
    judge 0 parasitics "annotation report not understood"
}

# Constraints
# Functional mode holds scan_en low, as at sign-off, because the shift sessions time the chains. The SDC
# picks the reference pins of its port delays from the propagated clock arrivals, so parasitics come first.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
if {[info exists ::env(PERIOD)] && $::env(PERIOD) ne ""} {
    set ::PERIOD $::env(PERIOD)
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
note [format "corner %s mode %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
    $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]

# A slack of a microsecond or more is the timer's value for no timed path at all.
foreach {item wns} [list setup $setup_wns hold $hold_wns] {
    if {abs($wns) >= 1e6} {
        judge 0 $item "no timed path"
    } else {
        judge [expr {$wns >= 0}] $item [format "WNS %.1f ps" $wns]
    }
}

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# Clock arrivals at register and SRAM clock pins
# Each sink's arrival is taken midway between its early and late arrival, so the OCV derates drop out
# and the figures compare with the clock tree's own.
set arrivals {}
set unclocked 0
set unparsed {}
foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set reached 0
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
            lappend unparsed $line
            continue
        }
        if {$edge ne "^"} {
            continue
        }
        foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
            if {$early eq "---" && $late eq "---"} {
                continue
            }
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                lappend unparsed $line
                continue
            }
            dict lappend arrivals $clock [list [expr {($early + $late) / 2.0}] $pin]
            set reached 1
        }
    }
    if {!$reached} {
        incr unclocked
    }
}
judge [expr {![llength $unparsed]}] arrivals "[llength $unparsed] arrival lines not understood"
if {[llength $unparsed]} {
    puts "not understood: [join [lrange $unparsed 0 4] "\n"]"
}
note "unclocked_sinks $unclocked corner $corner mode $mode"

set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[get_property $clock is_virtual]} {
        continue
    }
    if {![dict exists $arrivals $name]} {
        judge 0 "sinks $name" "the clock reaches no register or SRAM"
        continue
    }
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set times [lsort -real -index 0 [dict get $arrivals $name]]
    lassign [lindex $times 0] earliest earliest_pin
    lassign [lindex $times end] latest latest_pin
    set earliest [expr {$earliest - $edge}]
    set latest [expr {$latest - $edge}]
    set skew [expr {$latest - $earliest}]
    set by_kind {registers {} SRAMs {}}
    foreach sink $times {
        set inst [get_property [lindex $sink 1] instance]
        set kind [expr {[get_property $inst is_memory] || [get_property $inst is_macro] ? "SRAMs" : "registers"}]
        dict lappend by_kind $kind [expr {[lindex $sink 0] - $edge}]
    }
    set macros [llength [dict get $by_kind SRAMs]]
    note [format "clock %s corner %s mode %s sinks %d macros %d insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
        $name $corner $mode [llength $times] $macros $earliest $latest $skew]
    puts "clock $name earliest at [get_full_name $earliest_pin], latest at [get_full_name $latest_pin]"
    dict for {kind kind_times} $by_kind {
        if {[llength $kind_times]} {
            puts [format "clock %s %s: %d from %.1f to %.1f ps" $name $kind [llength $kind_times] \
                [tcl::mathfunc::min {*}$kind_times] [tcl::mathfunc::max {*}$kind_times]]
        }
    }

    # The limits hold for the functional clocks at the slow corner.
    if {$mode eq "func" && $corner eq "slow"} {
        judge [expr {$skew <= $skew_limit}] "skew $name" [format "%.1f ps, limit %s ps" $skew $skew_limit]
        judge [expr {$latest <= $insertion_limit}] "insertion $name" [format "%.1f ps, limit %s ps" $latest $insertion_limit]
    }
}

# A diagnosis at a raised clock reads the same session (make eco-diagnose).
if {[info exists ::env(FLAT_TIMING_EXTRA)] && $::env(FLAT_TIMING_EXTRA) ne ""} {
    source $::env(FLAT_TIMING_EXTRA)
}

finish
