# dsc synthesis at the slow corner: gatesyn tools/synth.tcl OUT_DIR FILE_LIST

lassign $argv out_dir file_list
set top $::env(TOP)
set ::PERIOD $::env(PERIOD)
file mkdir $out_dir

# Libraries
# The first library sets the units (ps, fF), so the macros come last.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set_thread_count $::env(THREADS)

# Cells
# DFFHQx4 has no scan twin, and the scan swap later needs a DFFHQN for every flop.
# Latches, negative-edge and asynchronous flops have no place in this design.
# FAx1, the only full adder, is too weak for the compares that drive wires across a bank.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*}

# Registers stay as the RTL writes them, so that sign-off can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set files {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
    lappend files [string trim $line]
}
read_rtl -top $top {*}$files

read_sdc -read_dir /opt/signoff $::env(SDC)

# The clock gates that dsc_clock_gate instantiates stay, also those whose enable is constant.
set clock_gates [get_cells -hierarchical *u_icg]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# Leakier twins count as larger, which keeps SLVT to the paths that need it.
set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]

synthesize -effort medium -stages $out_dir/stages

write_netlist -flat $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
