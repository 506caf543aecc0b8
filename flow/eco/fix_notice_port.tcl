# Threshold of the retire notice's port buffers, sourced by round.tcl
# After the epoch patch's rounds every end that misses the 1 GHz bin's margin starts at the retire notice, and
# the fixed port buffer (PORT_BUFFER_CELL, RVT) is the slowest cell of each such path: 47.5 ps of it at SS
# (record E4). Each port buffer of ntc_done_valid or ntc_done_draw on a failing path of the port class takes
# the SLVT cell of the same size, in place, so that the pin still sees one buffer of the same size and only
# its threshold changes. The buffer's dont-touch mark is lifted for the swap alone and stays for every other
# step. No other cell changes in this fix.

source $here/paths.tcl

# The ends of the port class under the margin, worst first
proc failing_port_ends {margin} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack] {
        if {[end_class $path_end] eq "port"} {
            lappend ends $path_end
        }
    }
    return $ends
}

proc ends_state {ends} {
    list [llength $ends] [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e6}]
}

set hold_before [worst_slack -min]
lassign [ends_state [failing_port_ends $setup_margin]] ends_before worst_before
# A path from a notice pin reaches the block through the pin's port buffer, its first cell. A swap can leave the
# same ends failing through another bit of the notice, so the search repeats until the failing paths of the
# class pass through no RVT or LVT port buffer of the notice.
set swapped {}
while 1 {
    set buffers [dict create]
    foreach path_end [failing_port_ends $setup_margin] {
        if {![string match ntc_done_* [get_full_name [get_property $path_end startpoint]]]} {
            continue
        }
        lassign [lindex [path_stages $path_end] 0] name cell
        if {![string match *_ASAP7_75t_SL $cell]} {
            dict set buffers $name $cell
        }
    }
    if {![dict size $buffers]} {
        break
    }
    dict for {name cell} $buffers {
        set twin [regsub {_ASAP7_75t_(R|L)$} $cell _ASAP7_75t_SL]
        set inst [$block findInst $name]
        if {![$inst isDoNotTouch] || [regsub {_ASAP7_75t_(R|L|SL)$} $cell ""] ne
            [regsub {_ASAP7_75t_(R|L|SL)$} $::env(PORT_BUFFER_CELL) ""]} {
            error "$name, the first cell after a notice pin, is not a port buffer ($cell)"
        }
        $inst setDoNotTouch 0
        if {![replace_cell $name $twin]} {
            error "port buffer $name could not take $twin"
        }
        $inst setDoNotTouch 1
        lappend swapped "$name $cell -> $twin"
    }
}
foreach line $swapped {
    puts "eco fix notice_port: $line"
}
set remaining [failing_port_ends $setup_margin]
lassign [ends_state $remaining] ends_after worst_after
puts [format "eco fix notice_port: %d port buffers of the retire notice took their SLVT twin; ends of the port class below %.1f ps: %d before, %d after; worst %.1f ps before, %.1f ps after; setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (%.1f before)" \
    [llength $swapped] $setup_margin $ends_before $ends_after $worst_before $worst_after \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $hold_before]
# The ends of the class that stay under the margin before routing, for the record
foreach path_end $remaining {
    puts [format "eco fix notice_port: under the margin: %.1f ps %s -> %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
