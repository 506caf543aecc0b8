# Second fix for the tag SRAM inputs, sourced by round.tcl
# The ends that the first fix left have no delay cell to spare: their paths are up to 22 logic cells deep,
# many of them RVT or LVT, and launched late against the SRAM's early clock. Each logic cell on a failing
# path may take another size or threshold.

source $here/size_paths.tcl
size_paths tag_sram select_logic
