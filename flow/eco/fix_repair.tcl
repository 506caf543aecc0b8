# Fix: the resizer's own setup and hold repair at the round's margins, sourced by round.tcl
# Hold repair alone may use the RVT delay cells.
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_remap -skip_buffer_removal -skip_cell_moves
    -skip_placing_again -skip_last_gasp}
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
# Only the ends that miss the margin are padded, which keeps the count of touched cells down.
repair_hold_misses $hold_margin {*}$repair_options
set_dont_use $delay_cells
repair_design
