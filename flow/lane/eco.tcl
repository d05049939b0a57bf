source flow/lane/setup.tcl
source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage $build/8_detail_route.odb $func_sdc

# SUPPLY VIAS AT THE MEMORIES' PIN FACES
# Where an M5 strap runs along a memory's pin face, the memory grid drops
# M4-M5 vias onto the supply bars just inside it, and their M4 lands 39 nm
# from the wires that end on the pins, under the 40 nm of M4 spacing. The
# router does not see the vias as a fault. Such vias are taken out. Every
# bar keeps its vias to the straps further in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set face_keepout [expr {round(0.1 * $dbu)}]

set faces {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set pin_x0 [$box xMax]
    set pin_x1 [$box xMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set pin_x0 [expr {min($pin_x0, [$pin xMin])}]
        set pin_x1 [expr {max($pin_x1, [$pin xMax])}]
    }
    if {$pin_x0 == [$box xMin]} {
        lappend faces [list [$inst getName] west [$box xMin] [$box yMin] [$box yMax]]
    } elseif {$pin_x1 == [$box xMax]} {
        lappend faces [list [$inst getName] east [$box xMax] [$box yMin] [$box yMax]]
    } else {
        error "eco: [$inst getName] has no pin face on its west or east edge"
    }
}

set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            set x0 [$sbox xMin]
            set x1 [$sbox xMax]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            foreach face $faces {
                lassign $face name side edge y0 y1
                if {$y < $y0 || $y > $y1} {
                    continue
                }
                if {$side eq "west"} {
                    set gap [expr {$x0 - $edge}]
                } else {
                    set gap [expr {$edge - $x1}]
                }
                if {$gap >= 0 && $gap < $face_keepout} {
                    puts "eco: [$net getName] via at [expr {$x0 / double($dbu)}] [expr {$y / double($dbu)}],\
                          [expr {$gap / double($dbu)}] um inside the $side face of $name"
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "eco: $removed supply vias taken out at memory pin faces"

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 8_eco
