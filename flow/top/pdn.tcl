source flow/top/setup.tcl
source flow/common/setup.tcl
load_stage $build/2_floorplan.odb $func_sdc

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 ALIGNMENT
# The M8 pairs straddle the middle of the lanes' supply pins in both rows
# (see the setup). The middle is taken from the lane's abstract: the centre
# of its longest VDD and VSS pin rectangles, from the instances' origins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_middles {}
foreach net {VDD VSS} {
    set longest 0
    set master [[ord::get_db] findMaster zdec_lane]
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $net} { continue }
        foreach mpin [$mterm getMPins] { foreach box [$mpin getGeometry] {
            set h [expr {[$box yMax] - [$box yMin]}]
            if {$h > $longest} { set longest $h; set middle [expr {([$box yMax] + [$box yMin]) / 2.0}] }
        } }
    }
    lappend pin_middles $middle
}
set pin_middle [expr {([lindex $pin_middles 0] + [lindex $pin_middles 1]) / 2.0}]
set row_ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "zdec_lane"} { continue }
    # Mirrored lanes are flipped about the vertical axis only, so the pin
    # middle keeps its height.
    set y [expr {([lindex [$inst getOrigin] 1] + $pin_middle) / double($dbu)}]
    if {[lsearch -real $row_ys $y] < 0} { lappend row_ys $y }
}
set row_ys [lsort -real $row_ys]
if {[llength $row_ys] != 2} { error "pdn: lanes stand in [llength $row_ys] rows, expected 2" }
set row_gap [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
# The pitch is rounded to the database unit, and over some 40 steps that
# error adds up to some 15 nm at the second row. The grid is shifted by half
# of it, so that both rows' pairs lie equally close to their pin middles.
set m8_steps [expr {int(floor($row_gap / $m8_least_pitch))}]
set m8_pitch [expr {round($row_gap / $m8_steps * $dbu) / double($dbu)}]
# The first strap of a pair is VSS, the second VDD, one width and the pair
# spacing above.
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m8_residual [expr {$row_gap - $m8_steps * $m8_pitch}]
set vss_middle [expr {[lindex $row_ys 0] - ($upper_pair_spacing + $upper_strap_width) / 2.0 + $m8_residual / 2.0}]
set m8_offset [expr {$vss_middle - $core_y0}]
set m8_offset [expr {$m8_offset - floor($m8_offset / $m8_pitch) * $m8_pitch}]
set m8_offset [expr {round($m8_offset * $dbu) / double($dbu)}]
puts "pdn: lane pin middles at [join $row_ys { and }] um, M8 pitch $m8_pitch um ($m8_steps steps,\
      [format %.4f $m8_residual] um short of the row gap), offset $m8_offset um"

# CELL GRID
# M1 and M2 rails and M5 straps for the top's own cells, M8 and M9 for the
# supply. The via arrays get cut pitches that the kit's spacing rules for
# V6 to V8 accept.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $upper_pair_spacing \
    -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $upper_pair_spacing \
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

# The generated stacks from M5 to M8 break the kit's M6 height and V7
# enclosure rules; each is replaced by one of the same cuts in groups.
source flow/top/via_stacks.tcl
foreach net {VDD VSS} {
    via_stacks::replace $net
}

# Each lane row's pin middle must lie between a VSS and a VDD M8 strap, half
# the pair spacing from each.
foreach y $row_ys {
    foreach net {VSS VDD} {
        set gap 1e9
        foreach swire [[$block findNet $net] getSWires] { foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M8"} { continue }
            set lo [expr {[$sbox yMin] / double($dbu)}]
            set hi [expr {[$sbox yMax] / double($dbu)}]
            set d [expr {$y < $lo ? $lo - $y : ($y > $hi ? $y - $hi : 0.0)}]
            if {$d < $gap} { set gap $d }
        } }
        puts "pdn: $net M8 strap [format %.3f $gap] um from the lane pin middle at $y um"
        if {abs($gap - $upper_pair_spacing / 2.0) > 0.01} {
            error "pdn: $net M8 strap [format %.3f $gap] um from the lane pin middle at $y um"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
