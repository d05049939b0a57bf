# MEMORY CLOCK PINS
# The tree builder puts the memories on a macro tree of their own, and the
# lane's tree then reached 125 ps of slew at a register at SS, against 38 ps
# without them. Their clock pins are taken off before the tree is built and
# hung on the register tree under the same gate after it.
proc detach_memory_clocks {} {
    set block [ord::get_db_block]
    set detached {}
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
    puts "clock: [llength $detached] macro clock pins taken off the tree"
    return $detached
}

# Every net at or below the given one that reaches register clock pins,
# followed through the buffers and inverters of the tree but not through
# another gate.
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set reaches_register 0
        foreach iterm [$current getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set name [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $name]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^(DFF|SDF)} $name]} {
                set reaches_register 1
            }
        }
        if {$reaches_register} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Each memory gets a buffer of its own just outside its pin face. It is
# driven from two levels above the leaf buffer of the register nearest the
# clock pin, so that the memory is clocked a little before the registers
# around it and its inputs, which need about 50 ps of hold, take fewer hold
# buffers. The buffer is placed past the escape gap and legalized later.
proc attach_memory_clocks {detached buffer_master {buffer_offset 8.0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set index 0
    foreach entry $detached {
        lassign $entry inst_name pin_name net_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set root [$block findNet $net_name]
        if {$root eq "NULL"} {
            error "clock: net $net_name of $inst_name/$pin_name is gone after the tree"
        }
        set pin_x [[$iterm getBBox] xCenter]
        set pin_y [[$iterm getBBox] yCenter]

        # NEAREST REGISTER
        set best_leaf ""
        set best_sink ""
        set best_distance -1
        foreach leaf [leaf_nets $root] {
            foreach sink [$leaf getITerms] {
                if {![regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]]} {
                    continue
                }
                lassign [[$sink getInst] getLocation] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best_leaf $leaf
                    set best_sink $sink
                    set best_distance $distance
                }
            }
        }
        if {$best_leaf eq ""} {
            $iterm connect $root
            puts "clock: $inst_name/$pin_name on $net_name, which has no register tree"
            continue
        }

        # OWN BUFFER
        set driver [net_driver $best_leaf]
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            $iterm connect $best_leaf
            puts "clock: $inst_name/$pin_name on [$best_leaf getName]"
            continue
        }
        set parent [[$driver findITerm A] getNet]
        set parent_driver [net_driver $parent]
        if {$parent_driver ne "" && [regexp {^BUF} [[$parent_driver getMaster] getName]]} {
            set parent [[$parent_driver findITerm A] getNet]
        }
        set buffer [odb::dbInst_create $block $master clock_memory_buffer_$index]
        set net [odb::dbNet_create $block clock_memory_$index]
        $net setSigType CLOCK
        set macro_box [[$block findInst $inst_name] getBBox]
        set outward [expr {$pin_x < [$macro_box xCenter] ? -1 : 1}]
        set x [expr {$pin_x + $outward * round($buffer_offset * [$block getDefUnits])}]
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        puts "clock: $inst_name/$pin_name on its own buffer from [$parent getName]"
        incr index
    }
}
