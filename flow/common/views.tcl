source $::env(SETTINGS)
set corners [list $::env(VIEW_CORNER)]
source flow/common/setup.tcl

# The view SDC is the functional one without its driving cells, because the
# timing model would count a port's driving cell into every arc although
# the level above drives the pins itself.
set ::clock_tree_built 1
load_stage $build/9_final.odb $build/views.sdc
read_spef $build/${level}_$corners.spef

# TIMING VIEW
write_timing_model -corner $corners -library_name ${level}_$corners -cell_name $level \
    $build/${level}_$corners.lib

# ABSTRACT
if {$corners eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
