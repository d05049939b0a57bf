source flow/top/setup.tcl
source flow/common/setup.tcl
load_stage $build/4_global_place.odb $func_sdc
# The scan enable is held at 0, as in functional mode at sign-off. Left
# free, it was timed against its functional port budget, and repair chased
# it into the counter snapshot's scan pins, which switch only in shift mode.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# TIMING REPAIR
# Sizing first keeps each cell's threshold, because free swaps to SLVT took
# the SLVT share from 15% to over 30% in a trial. A second pass may
# then swap thresholds on the paths that still miss, and power recovery
# moves every path with slack to spare back towards RVT.
set_opt_config -keep_sizing_vt 1
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
set_opt_config -keep_sizing_vt 0
repair_timing -setup -sequence vt_swap
repair_timing -recover_power 100

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

save_stage 5_detail_place
report_stage 5_detail_place
