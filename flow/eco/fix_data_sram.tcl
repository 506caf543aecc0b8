# Fix for the data SRAM inputs, sourced by round.tcl
# The diagnosis found the enables of the data SRAMs behind the fill engine's index logic. Each logic cell on
# a failing path may take another size or threshold.

source $here/size_paths.tcl
size_paths data_sram select_logic
