source $::env(SETTINGS)
source flow/common/setup.tcl
set ::clock_tree_built 1
set routed_stage 8_detail_route
if {[info exists ::env(ROUTED_STAGE)]} {
    set routed_stage $::env(ROUTED_STAGE)
}
load_stage $build/$routed_stage.odb $func_sdc

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL LAYOUT
# The database and the DEF are written before extraction, which drops the
# router's patches from the database.
save_stage 9_final
file mkdir $build/final
write_def $build/final/$level.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/$level.v

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF holds the
# same values. A file is still written for each corner, so that the views
# and flat timing read them by corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $build/${level}_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $build/${level}_$corner.spef
}
report_stage 9_final extracted
report_clock_skew
