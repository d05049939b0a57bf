source flow/lane/setup.tcl
set corners [list $::env(VIEW_CORNER)]
source flow/common/setup.tcl
load_stage $build/5_detail_place.odb $func_sdc

# The ports' driving cell is taken off the view, because the timing model
# would count it into every arc and the top drives the pins itself.
set_drive 0 [all_inputs]

# TIMING VIEW
estimate_parasitics -placement
write_timing_model -corner $corners -library_name zdec_lane_$corners -cell_name zdec_lane \
    $build/zdec_lane_$corners.lib

# ABSTRACT
if {$corners eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/zdec_lane.lef
}
