source $::env(SETTINGS)
source flow/common/setup.tcl
source $::env(PNR_HOOKS)
set ::clock_tree_built 1
load_stage $build/7_global_route.odb $func_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
read_guides $build/7_global_route.guide

# DETAILED ROUTE
detailed_route -output_drc $build/reports/8_detail_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# ANTENNAS
if {[check_antennas -report_file $build/reports/8_antennas.rpt] > 0} {
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $build/reports/8_detail_route_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}

# REPAIR ON EXTRACTED WIRES
# A level may ask for a last repair of the paths and limits that the
# estimates before routing did not show.
if {[info exists route_repair_margins]} {
    repair_routed $platform/rcx_patterns.rules {*}$route_repair_margins $repair_design_args
}

save_stage 8_detail_route
