# Fix for register-to-register paths, sourced by round.tcl
# The diagnosis found deep logic of mixed thresholds, many of its cells RVT or LVT. Each logic cell on a
# failing path may take another size or threshold.

source $here/size_paths.tcl
size_paths register select_logic
