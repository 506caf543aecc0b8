# The steps that laypnr takes by commands and options of its own, not OpenROAD's, under the names by which the
# layout scripts in flow/ call them. flow/lib/setup.tcl sources this file from ROUTER_COMMANDS (flow.mk), so
# that flow/ keeps to OpenROAD's commands and options; another router would give these procedures its own body.

# Extraction for timing on a routed database, with the kit's extraction rules
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Clock trees from the sources of the clocks, with a bound on skew
proc build_clock_trees {root_buf buf_list max_skew} {
    clock_tree_synthesis -root_buf $root_buf -buf_list $buf_list -max_skew $max_skew
}

# The resizer keeps the netlist's logic: it may size and buffer, but not restructure
proc keep_logic_in_repairs {} {
    set_opt_config -keep_logic 1
}

# The resizer at high effort, with the price of area per unit of the period that it may pay
proc repair_at_high_effort {area_per_period} {
    set_effort high
    set_opt_config -area_per_period $area_per_period
}

# Hold repair at the margin, of the ends that miss it only
proc repair_hold_misses {hold_margin args} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only {*}$args
}

# Repairs that size and buffer in place only. -skip_remap, -skip_cell_moves and -skip_placing_again are
# laypnr's own; the other four are OpenROAD's too.
set ::in_place_repair_options {-skip_pin_swap -skip_gate_cloning -skip_remap -skip_buffer_removal -skip_cell_moves
    -skip_placing_again -skip_last_gasp}

proc repair_setup_in_place {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin {*}$::in_place_repair_options
}

proc repair_hold_misses_in_place {hold_margin} {
    repair_hold_misses $hold_margin {*}$::in_place_repair_options
}

# Opens, dead ends and rings of the wiring, by metal alone; returns the fault count
proc check_connectivity {} {
    check_wiring -verbose
}

# Every shape of a net's regular wire, patches included: {via VIA X Y} or {wire LAYER XMIN YMIN XMAX YMAX}, with
# VIA and LAYER as database objects. The shape iterator is laypnr's; OpenROAD's path iterator leaves the patches out.
proc wire_shapes {wire} {
    set shapes {}
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via $via {*}[$shape getViaXY]]
        } else {
            lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}
