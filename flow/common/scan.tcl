# SCAN FLOP SWAP
# The router's own scan replacement fails on this kit, so every DFFHQNxN
# becomes the SDFHxN of its threshold by hand, under the same instance name.
# Both have only QN, so the stored value keeps its polarity.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
        if {$scan_master eq "NULL"} {
            error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                dict set nets $pin $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# CLOCK DOMAIN OF A REGISTER
# Walks back from a clock pin through buffers, inverters and clock gates to
# the port that drives it.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# SCAN CHAINS
# Flops of one clock domain are cut into equal vertical strips by x. Each
# chain runs north up the west half of its strip and back south down the
# east half, so that it starts and ends by the south edge, where the scan
# pins are. SDFH has only QN, so every
# hop inverts: a flop at position k of its chain holds the shifted bit
# inverted k times, and the chain's output is inverted once per flop. The
# order and those counts go to a file for the shift simulation.
proc stitch_scan_chains {chains_by_domain chain_file} {
    set block [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFHx* [[$inst getMaster] getName]]} {
            continue
        }
        set domain [clock_root [$inst findITerm CLK]]
        dict lappend flops $domain $inst
    }

    # Chains of this level take the scan inputs that drive nothing yet. The
    # others already feed the chains of hardened blocks below.
    set free_ports {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            lappend free_ports $index
        }
    }
    set free_ports [lsort -integer $free_ports]
    set wanted [tcl::mathop::+ {*}[dict values $chains_by_domain]]
    if {[llength $free_ports] < $wanted} {
        error "scan: $wanted chains for [llength $free_ports] free scan inputs"
    }

    set channel [open $chain_file w]
    puts $channel "chain\tposition\tinversions\tinstance\tdomain"
    foreach {domain count} $chains_by_domain {
        if {![dict exists $flops $domain]} {
            error "scan: no scan flops in the $domain domain"
        }
        set members [dict get $flops $domain]
        set by_x [lsort -real -index 0 [lmap inst $members {
            list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst
        }]]
        set size [expr {int(ceil([llength $by_x] / double($count)))}]
        for {set strip 0} {$strip < $count} {incr strip} {
            set chain [lindex $free_ports 0]
            set free_ports [lrange $free_ports 1 end]
            set part [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
            set half [expr {[llength $part] / 2}]
            set north [lsort -real -index 1 [lrange $part 0 [expr {$half - 1}]]]
            set south [lsort -real -decreasing -index 1 [lrange $part $half end]]
            set order [avoid_synchronizer_end [lmap entry [concat $north $south] {lindex $entry 2}]]
            link_chain $block $chain $order $scan_en
            set position 0
            foreach inst $order {
                puts $channel "$chain\t$position\t$position\t[$inst getName]\t$domain"
                incr position
            }
            puts "scan: chain $chain in $domain, [llength $order] flops, output inverted [llength $order] times"
        }
    }
    close $channel
    foreach domain [dict keys $flops] {
        if {![dict exists $chains_by_domain $domain]} {
            error "scan: [llength [dict get $flops $domain]] scan flops in domain '$domain' are on no chain"
        }
    }
}

# A chain that ends on the first stage of a synchronizer would let the scan
# output see a metastable flop, so such an end is swapped with the flop
# before it.
proc avoid_synchronizer_end {order} {
    for {set tries 0} {$tries < [llength $order]} {incr tries} {
        set last [lindex $order end]
        if {![regexp {stage1(\\?\[[0-9]+\\?\])?(\$_[A-Z0-9_]+)?$} [$last getName]]} {
            return $order
        }
        set order [linsert [lrange $order 0 end-1] end-1 $last]
    }
    error "scan: every flop of a chain is a synchronizer's first stage"
}

proc link_chain {block chain order scan_en} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $bterm connect $previous
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_en
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # The port leaves whatever drove it in the RTL, and the tie cell and
    # buffers left with nothing to drive are removed. A dangling net named
    # after the port would otherwise be renamed in the netlist but not in
    # the SPEF.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && $old ne $previous} {
        remove_unloaded $old
    }
}

proc remove_unloaded {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL" && $input ni $pending} {
                    lappend pending $input
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}
