source flow/top/setup.tcl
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
stitch_scan_chains $own_chains $build/scan_chains.tsv

# PLACEMENT WITH CHAINS
global_placement -skip_io -incremental -timing_driven -density $place_density

# RESET FAN-OUT POINT
# The test bypass mux ahead of the core reset copies is timed from rst_n
# within one period, and each copy sits at its own region, the lanes' at the
# lanes. The placer left the mux beside the top's own copies in the south
# strip, 200 um off the way to the far lanes, and that path missed by 8 ps.
# The mux goes to the free spot that is nearest, in pin-to-mux-to-copy
# length, to the farthest copy, and among those to the copies together.
set block [ord::get_db_block]
set reset_mux [[[[$block findInst {u_reset.core_rst_n[0]$_DFF_P_}] findITerm D] getNet] getFirstOutput]
set reset_mux_inst [$reset_mux getInst]
set reset_copies {}
foreach iterm [[$reset_mux getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend reset_copies [lrange [$iterm getAvgXY] end-1 end]
    }
}
set reset_port [[$block findBTerm rst_n] getBBox]
set port_x [expr {([$reset_port xMin] + [$reset_port xMax]) / 2}]
set port_y [expr {([$reset_port yMin] + [$reset_port yMax]) / 2}]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core [$block getCoreArea]
set step [expr {5 * [$block getDefUnits]}]
set best_length -1
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
        set free 1
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set free 0
                break
            }
        }
        if {!$free} {
            continue
        }
        set far 0
        set total 0
        foreach copy $reset_copies {
            lassign $copy cx cy
            set far [expr {max($far, abs($cx - $x) + abs($cy - $y))}]
            incr total [expr {abs($cx - $x) + abs($cy - $y)}]
        }
        set length [expr {abs($port_x - $x) + abs($port_y - $y) + $far}]
        if {$best_length < 0 || $length < $best_length || ($length == $best_length && $total < $best_total)} {
            set best_length $length
            set best_total $total
            set best [list $x $y]
        }
    }
}
$reset_mux_inst setLocation {*}$best
puts "reset mux [$reset_mux_inst getName] at [lmap v $best {expr {$v / 1000.0}}], [expr {$best_length / 1000.0}] um from rst_n to the farthest copy"

# PORT BUFFERS
buffer_all_ports

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

global_connect

save_stage 4_global_place
report_stage 4_global_place
