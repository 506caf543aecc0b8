# Fix: the resizer's own setup and hold repair at the round's margins, sourced by round.tcl
# Both repairs size and buffer in place only: no pin swaps, gate clones, remapping, buffer removal, cell moves
# or placement, and no last pass (repair_setup_in_place and repair_hold_misses_in_place, among the router's own
# steps). Hold repair alone may use the RVT delay cells.
repair_design
repair_setup_in_place $setup_margin
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
# Only the ends that miss the margin are padded, which keeps the count of touched cells down.
repair_hold_misses_in_place $hold_margin
set_dont_use $delay_cells
repair_design
