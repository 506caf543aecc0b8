# Fix for the tag SRAM inputs, sourced by round.tcl
# The diagnosis found hold delay cells that drive the SRAM's input pins, whose 5 fF make them slow (up to
# 130 ps and 230 ps of slew at SS), while the hold that they serve has far more slack than it needs. Each
# delay cell on a failing path may become another delay cell or a buffer, and the cell that drives the
# pin may take another size or threshold.

source $here/size_paths.tcl
size_paths tag_sram select_delay_and_last
