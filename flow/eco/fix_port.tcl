# Fix for paths from or to a port, sourced by round.tcl
# A port path has 45 to 60% of the period inside the block. The diagnosis found the port buffer and deep
# logic after it. Each cell on a failing path, the port buffer too, may take another size or threshold.

source $here/size_paths.tcl
size_paths port select_logic
