source flow/lane/setup.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl

read_verilog $build/1_synth/$level.v
link_design $level
read_sdc $func_sdc
set_parasitics_model

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MACROS BY ROLE
# Each memory is found by its master and the name of its wrapper, whatever
# unit holds that wrapper.
proc find_macro {master wrapper} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])$wrapper\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master for $wrapper"
    }
    return [lindex $found 0]
}

set history {}
set literal_buffer {}
foreach bank {0 1 2 3} {
    lappend history [find_macro fakeram_256x64 u_hist_bank_$bank]
    lappend literal_buffer [find_macro fakeram_256x64 u_litbuf_bank_$bank]
}
set huffman_0 [find_macro fakeram_256x64 u_huf_table_0]
set huffman_1 [find_macro fakeram_256x64 u_huf_table_1]
set ll_table [find_macro fakeram_256x64 u_ll_table]
set ml_table [find_macro fakeram_256x64 u_ml_table]
set of_table [find_macro fakeram7_256x32 u_of_table]

set wide_master [$ll_table getMaster]
set narrow_master [$of_table getMaster]
set macro_width [expr {[$wide_master getWidth] / double($dbu)}]
set macro_height [expr {[$wide_master getHeight] / double($dbu)}]
set narrow_width [expr {[$narrow_master getWidth] / double($dbu)}]

# ESCAPE GAPS
# A pin face of N signals on M4 escapes on the vertical M3 and M5 tracks
# beside it and may take escape_share of them.
proc signal_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

set tech [ord::get_db_tech]
set m3_pitch [expr {[[$tech findLayer M3] getPitch] / double($dbu)}]
set m5_pitch [expr {[[$tech findLayer M5] getPitch] / double($dbu)}]
set tracks_per_um [expr {1.0 / $m3_pitch + 1.0 / $m5_pitch}]
set site_width 0.054

proc escape_gap {signals} {
    global tracks_per_um escape_share site_width
    set width [expr {$signals / ($escape_share * $tracks_per_um)}]
    return [expr {ceil($width / (4 * $site_width)) * 4 * $site_width}]
}

set wide_signals [signal_pins $wide_master]
set narrow_signals [signal_pins $narrow_master]
set single_gap [escape_gap $wide_signals]
set double_gap [escape_gap [expr {2 * $wide_signals}]]
set narrow_gap [escape_gap $narrow_signals]
puts "floorplan: M3 and M5 give [format %.2f $tracks_per_um] vertical tracks per um"
puts "floorplan: escape gap [format %.3f $single_gap] um for one face of $wide_signals signals,\
      [format %.3f $double_gap] um for two, [format %.3f $narrow_gap] um for $narrow_signals"

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed_cell_area [expr {$cell_area * (1 + $cell_growth)}]
set core_area [expr {($placed_cell_area + $macro_area) / $target_utilization}]
set side [expr {sqrt($core_area)}]

# The macros need two columns and a north band of four memories with three
# shared gaps between them, and four stacked memories in height. Below each
# column a strip of ten rows is kept, so that the M2 rails pass under it and
# join the column's M5 straps to the rest of the grid.
set least_width [expr {6 * $macro_width + 3 * $double_gap + 4 * $site_width}]
set least_height [expr {4 * $macro_height + 3 * $bank_gap + $macro_halo + 10 * 0.27}]

# The height is set first, since the columns usually bind it, and the width
# then gives the target utilization.
set core_height [expr {max($side, $least_height)}]
set core_width [expr {max($core_area / $core_height, $least_width)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / 0.27) * 0.27}]
puts "floorplan: cells [format %.1f $cell_area] um2, placed about [format %.1f $placed_cell_area] um2,\
      + macros [format %.1f $macro_area] um2, at [expr {$target_utilization * 100}]% a core of\
      [format %.1f $core_area] um2, side [format %.2f $side] um"
puts "floorplan: macros need at least [format %.2f $least_width] x [format %.2f $least_height] um"
puts "floorplan: aspect [format %.3f [expr {$core_width / $core_height}]] (width over height)"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um,\
      utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]% now,\
      [format %.1f [expr {100 * ($placed_cell_area + $macro_area) / ($core_width * $core_height)}]]% placed"

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site asap7sc7p5t
source $platform/make_tracks.tcl

# Macro corners go on the site grid in x and on the M4 tracks in y, where
# the memories' pins are, rounded towards the core. The memories are 875
# M4 tracks tall, so stacked banks stay on the tracks.
set m4_pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
proc on_grid_x {x} {
    global core_x0 site_width
    return [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
}
proc on_grid_y {y} {
    global m4_pitch
    return [expr {floor($y / $m4_pitch + 1e-6) * $m4_pitch}]
}

# MACRO PLACEMENT
proc place_memory {inst x y} {
    global macro_orientations
    foreach {pattern orientation} $macro_orientations {
        if {[string first $pattern [$inst getName]] >= 0} {
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
            return
        }
    }
    error "floorplan: no orientation for [$inst getName]"
}

# Columns are flush with the core edges and with its north edge, so that the
# top bank of each column lines up with the north band and shares its gap.
set east_column_x [on_grid_x [expr {$core_x1 - $macro_width}]]
set top_bank_y [on_grid_y [expr {$core_y1 - $macro_height}]]
set bank_pitch [expr {$macro_height + $bank_gap}]
foreach bank {0 1 2 3} {
    set y [expr {$top_bank_y - (3 - $bank) * $bank_pitch}]
    place_memory [lindex $history $bank] $core_x0 $y
    place_memory [lindex $literal_buffer $bank] $east_column_x $y
}

# North band, west to east: Huffman 0 faces west into the gap it shares with
# history bank 3, Huffman 1 and the LL table face each other across the
# middle gap, and the ML table faces east into the gap it shares with
# literal buffer bank 3.
set band_y $top_bank_y
set west_column_edge [expr {$core_x0 + $macro_width}]
set east_column_edge $east_column_x
set huffman_0_x [on_grid_x [expr {$west_column_edge + $double_gap + $site_width}]]
set ml_x [on_grid_x [expr {$east_column_edge - $double_gap - $macro_width}]]
set huffman_1_x [expr {$huffman_0_x + $macro_width}]
set ll_x [expr {$ml_x - $macro_width}]
place_memory $huffman_0 $huffman_0_x $band_y
place_memory $huffman_1 $huffman_1_x $band_y
place_memory $ll_table $ll_x $band_y
place_memory $ml_table $ml_x $band_y

# The offset table hangs below the ML table, by the sequence decoder, with
# its pins facing west into the logic.
set of_x [on_grid_x [expr {$ml_x + $macro_width - $narrow_width}]]
set of_y [on_grid_y [expr {$band_y - $macro_height - 2 * $macro_halo}]]
place_memory $of_table $of_x $of_y

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts "floorplan: [$inst getName] [$inst getOrient] at\
              [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
    }
}

# KEEP-OUTS
# Every pin face keeps its escape gap free of rows and gets a hard blockage
# over it, and the ring of macro_halo around each memory stays free of rows.
# Rows are cut here rather than only blocked, so that no endcap lands in a
# gap.
proc keep_out {x0 y0 x1 y1} {
    global block dbu
    set gap_x0 [expr {round($x0 * $dbu)}]
    set gap_y0 [expr {round($y0 * $dbu)}]
    set gap_x1 [expr {round($x1 * $dbu)}]
    set gap_y1 [expr {round($y1 * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $gap_y0 || [$box yMin] >= $gap_y1 || [$box xMax] <= $gap_x0 || [$box xMin] >= $gap_x1} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        set row_y [$box yMin]
        odb::dbRow_destroy $row
        set left_sites [expr {($gap_x0 - $row_x0) / $site_width}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $left_sites $site_width
        }
        set right_x0 [expr {$row_x0 + int(ceil(($gap_x1 - $row_x0) / double($site_width))) * $site_width}]
        set right_sites [expr {($row_x1 - $right_x0) / $site_width}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x0 $row_y $orient HORIZONTAL $right_sites $site_width
        }
    }
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

foreach bank {0 1 2} {
    set y [expr {$top_bank_y - (3 - $bank) * $bank_pitch}]
    keep_out $west_column_edge $y [expr {$west_column_edge + $single_gap}] [expr {$y + $macro_height}]
    keep_out [expr {$east_column_edge - $single_gap}] $y $east_column_edge [expr {$y + $macro_height}]
}
keep_out $west_column_edge $band_y $huffman_0_x $core_y1
keep_out [expr {$huffman_1_x + $macro_width}] $band_y $ll_x $core_y1
keep_out [expr {$ml_x + $macro_width}] $band_y $east_column_edge $core_y1
keep_out [expr {$of_x - $narrow_gap}] $of_y $of_x [expr {$of_y + $macro_height}]

# PINS
# Every signal pin sits on the south edge in the order of pin_groups, spread
# over the logic between the columns so that no pin lands under a column.
set ordered {}
foreach {group patterns} $pin_groups {
    foreach pattern $patterns {
        set names {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
                lappend names [$bterm getName]
            }
        }
        foreach name [lsort -dictionary $names] {
            if {$name ni $ordered} {
                lappend ordered $name
            }
        }
    }
}
set signal_ports [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    $bterm getName
}]
foreach name $signal_ports {
    if {$name ni $ordered} {
        error "floorplan: port $name is in no pin group"
    }
}

set pins_x0 [expr {$west_column_edge + $single_gap}]
set pins_x1 [expr {$east_column_edge - $single_gap}]
set pin_step [expr {($pins_x1 - $pins_x0) / [llength $ordered]}]

# A pin under an M5 supply strap would short at the core edge, so such a pin
# moves east by whole tracks until it is clear.
proc clear_of_straps {x} {
    global core_x0 strap_offset strap_pitch strap_width strap_spacing m5_pitch
    set pair [expr {2 * $strap_width + $strap_spacing}]
    while {1} {
        set phase [expr {fmod($x - $core_x0 - $strap_offset, $strap_pitch)}]
        if {$phase < 0} {
            set phase [expr {$phase + $strap_pitch}]
        }
        if {$phase > $pair + $strap_spacing && $phase < $strap_pitch - $strap_spacing} {
            return $x
        }
        set x [expr {$x + $m5_pitch}]
    }
}

set index 0
set last_x -1
foreach name $ordered {
    set x [expr {max($pins_x0 + ($index + 0.5) * $pin_step, $last_x + 2 * $m5_pitch)}]
    set x [clear_of_straps $x]
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    set last_x $x
    incr index
}
puts "floorplan: [llength $ordered] pins on the south edge, [format %.3f $pin_step] um apart"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
swap_scan_flops

save_stage 2_floorplan
