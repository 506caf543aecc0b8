# Sizing after the logic ECO, sourced by round.tcl
# The cells that the RTL patch's round copied come from synthesis at its own sizes and thresholds, set for the
# frozen clock, while the cells that they replace had been sized for this bin's clock by the rounds before. The
# fix gives the copied cells on each failing path of the port class the SLVT twin of their size, then lets the
# resizer size and buffer along the failing paths at a high price of area and at high effort, and repairs
# hold only where it fails. The cell-by-cell sizing of the other fixes was tried after the resizer and gained
# nothing at the worst end (E4 in the records), so it is left out.

source $here/size_paths.tcl

set patch_round $::env(ECO_PATCH_ROUND)
set swapped 0
set hold_before [worst_slack -min]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::eco_setup_target] {
    if {[end_class $path_end] ne "port"} {
        continue
    }
    foreach stage [path_stages $path_end] {
        lassign $stage name cell
        if {![string match eco${patch_round}_* $name] || [string match *_ASAP7_75t_SL $cell]} {
            continue
        }
        set twin [regsub {_ASAP7_75t_(R|L)$} $cell _ASAP7_75t_SL]
        if {[llength [get_lib_cells -quiet $twin]] && ![barred $twin] && [replace_cell $name $twin]} {
            incr swapped
        }
    }
}
puts [format "eco fix epoch_size: %d copied cells took their SLVT twin; setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (%.1f before)" \
    $swapped [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $hold_before]

# The resizer may change only the copied cells and the cells on the failing paths of the class: every other
# standard cell is marked as kept while it works, since at high effort it otherwise reworks cells all over the
# block (6,109 cells in a trial, over the bin's budget).
set free [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::eco_setup_target] {
    if {[end_class $path_end] eq "port"} {
        foreach stage [path_stages $path_end] {
            dict set free [lindex $stage 0] 1
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match eco${patch_round}_* [$inst getName]]} {
        dict set free [$inst getName] 1
    }
}
set marked {}
foreach inst [$block getInsts] {
    if {[is_standard_cell [$inst getMaster]] && ![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend marked $inst
    }
}
puts "eco fix epoch_size: the resizer may change [dict size $free] cells; [llength $marked] others are kept"
repair_at_high_effort 30
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_design
foreach inst $marked {
    $inst setDoNotTouch 0
}
puts [format "eco fix epoch_size: after the resizer, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Hold, only where it fails, with the delay cells that hold repair alone may use
if {[worst_slack -min] < $hold_margin} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
    unset_dont_use $delay_cells
    repair_hold_misses $hold_margin -skip_pin_swap -skip_gate_cloning
    set_dont_use $delay_cells
}
puts [format "eco fix epoch_size: after hold, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
