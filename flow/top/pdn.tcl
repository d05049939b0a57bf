source flow/top/setup.tcl
source flow/common/setup.tcl
load_stage $build/2_floorplan.odb $func_sdc

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# M1 and M2 rails and M5 straps for the top's own cells, M8 and M9 for the
# supply. The via arrays get cut pitches that the kit's spacing rules for
# V6 to V8 accept.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $upper_strap_width \
    -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $upper_strap_width \
    -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# Each lane's M5 straps are its supply pins. The M8 straps above reach them
# through stacked vias.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {zdec_lane} -halo $lane_halo
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
