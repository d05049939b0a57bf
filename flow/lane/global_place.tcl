source flow/lane/setup.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl
load_stage $build/3_pdn.odb $func_sdc

# The scan enable is left free here, so that its buffer tree is built and
# shift paths are repaired. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# FIRST PLACEMENT
global_placement -skip_io -density $place_density

# SCAN CHAINS
stitch_scan_chains [list clk $scan_chains] $build/scan_chains.tsv

# PLACEMENT WITH CHAINS
global_placement -skip_io -incremental -timing_driven -density $place_density

# PORT BUFFERS
buffer_all_ports

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

global_connect

save_stage 4_global_place
report_stage 4_global_place
