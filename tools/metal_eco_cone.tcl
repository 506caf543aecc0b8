# Synthesis of the metal revision's cone onto the spare pool's cell types:
# gatesyn tools/metal_eco_cone.tcl OUT_DIR SOURCE FLOORPLAN SDC

lassign $argv out_dir source floorplan sdc
set ::PERIOD $::env(PERIOD)
file mkdir $out_dir

# Libraries of the pool's threshold
foreach lib $::env(CONE_LIB_FILES) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CONE_LEF_FILES) {
    read_lef -library $lef
}
set_thread_count $::env(THREADS)

# Only the pool's gate types, so that each gate of the netlist is one spare
set pool $::env(CONE_CELLS)
set barred {}
foreach cell [get_lib_cells *] {
    if {[get_name $cell] ni $pool} {
        lappend barred $cell
    }
}
set_dont_use $barred

# The ports stand at their registers in the base's die, so the gates are grouped by place and long wires count.
# The register read's decode stays a module of its own, so that each address bit feeds one gate.
read_def $floorplan
set_keep_hierarchy dsc_3x2_metal_eco_read
read_rtl -top dsc_3x2_metal_eco_cone $source
read_sdc $sdc
synthesize -effort high

write_netlist -flat $out_dir/cone.v
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
