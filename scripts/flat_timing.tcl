foreach name {CORNER MODE LIBS TOP NETLISTS SPEF BLOCK BLOCK_SPEF MACROS SDC REPORT} {
    if {![info exists ::env($name)]} {
        puts stderr "flat_timing: $name is not set"
        exit 2
    }
}
set corner $::env(CORNER)
set mode $::env(MODE)

proc read_lines {path} {
    set channel [open $path r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

# DESIGN
foreach lib [read_lines $::env(LIBS)] {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)

# PARASITICS
# Each copy of the block takes the block's own SPEF under its instance. The
# SPEF goes in before the SDC, whose port budgets measure the clock tree.
read_spef -reduce $::env(SPEF)
set blocks [get_cells -filter "ref_name == $::env(BLOCK)" *]
if {[llength $blocks] == 0} {
    puts stderr "flat_timing: no instance of $::env(BLOCK) in $::env(TOP)"
    exit 1
}
foreach block $blocks {
    read_spef -reduce -path [get_full_name $block] $::env(BLOCK_SPEF)
}

# PORT REFERENCE
# The SDC counts the port budgets from the register whose clock arrives
# nearest the mean arrival of the registers (at_mean_arrival). The top
# level's own timing, with each lane as a block, takes that mean over the
# top's registers alone. Here the lanes are flat, so their registers would
# join the mean and move the reference earlier (386 ps against 409 ps of
# clock latency at FF on run 17). Each time the SDC reads the sign-off's
# helpers, their list of clock sinks is wrapped so that it leaves out every
# pin inside a lane, and both sessions count from the same reference.
set ::flat_block_paths [lmap block [get_cells -filter "ref_name == $::env(BLOCK)" *] { get_full_name $block }]
proc ::flat_in_block {name} {
    foreach path $::flat_block_paths {
        if {[string first "$path/" $name] == 0} { return 1 }
    }
    return 0
}
proc ::flat_wrap_sinks {} {
    if {[info commands ::clock_arrival::sinks] ne ""} {
        # {corner {pin latency}}
        rename ::clock_arrival::sinks ::clock_arrival::sinks_with_blocks
        proc ::clock_arrival::sinks {clock} {
            set found {}
            set kept 0
            set left 0
            dict for {corner pins} [::clock_arrival::sinks_with_blocks $clock] {
                dict for {pin time} $pins {
                    if {[::flat_in_block [get_full_name $pin]]} { incr left; continue }
                    dict set found $corner $pin $time
                    incr kept
                }
            }
            puts "flat_timing: port reference of $clock over $kept clock sinks of the top, $left in the blocks left out"
            return $found
        }
    } elseif {[info commands ::clock_arrival::latencies] ne ""} {
        # {clock {pin {corner latency}}}
        rename ::clock_arrival::latencies ::clock_arrival::latencies_with_blocks
        proc ::clock_arrival::latencies {{skip {}}} {
            set found {}
            set kept 0
            set left 0
            dict for {clock pins} [::clock_arrival::latencies_with_blocks $skip] {
                dict for {pin corners} $pins {
                    if {[::flat_in_block [sta::get_full_name $pin]]} { incr left; continue }
                    dict set found $clock $pin $corners
                    incr kept
                }
            }
            puts "flat_timing: port reference over $kept clock sinks of the top, $left in the blocks left out"
            return $found
        }
    } else {
        puts stderr "flat_timing: the SDC's helpers define no list of clock sinks to wrap"
        exit 1
    }
    incr ::flat_wrapped
}
set ::flat_wrapped 0
proc ::flat_after_source {command code result op} {
    if {$code == 0 && [string match "*/signoff/sdc.tcl" [lindex $command end]]} { ::flat_wrap_sinks }
}
trace add execution source leave ::flat_after_source

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
trace remove execution source leave ::flat_after_source
if {$::flat_wrapped == 0} {
    puts "flat_timing: note: the SDC reads none of the sign-off's helpers, so no port budget counts from a mean clock arrival"
}

# FIGURES
# Every path is judged. The paths that start at a register or a memory's
# clock pin and end at a register or a memory's input are also reported
# apart from those through the top's ports.
set memories {}
foreach macro $::env(MACROS) {
    set memories [concat $memories [get_cells -hierarchical -quiet -filter "ref_name == $macro" *]]
}
set memory_inputs [get_pins -quiet -of_objects $memories -filter "direction == input"]
set memory_clocks [get_pins -quiet -of_objects $memories -filter "name == clk"]
set from_pins [concat [all_registers -clock_pins] $memory_clocks]
set to_pins [concat [all_registers -data_pins] $memory_inputs]
proc worst {delay args} {
    set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
    set worst 1e30
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}
set register_setup_wns [worst max -from $from_pins -to $to_pins]
set register_hold_wns [worst min -from $from_pins -to $to_pins]
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set line [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f register_setup_wns %.1f register_hold_wns %.1f memories %d blocks %d" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $register_setup_wns $register_hold_wns [llength $memories] [llength $blocks]]
puts "flat_timing: $line"
set channel [open $::env(REPORT) w]
puts $channel $line
close $channel

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -fields {fanout cap slew}
puts "flat_timing: between registers and memories"
report_checks -path_delay min -from $from_pins -to $to_pins -fields {fanout cap slew}

# A design with no timed path would pass on an infinite slack.
if {$setup_wns > 1e6 || $hold_wns > 1e6 || $register_setup_wns > 1e6 || $register_hold_wns > 1e6} {
    puts stderr "flat_timing: $mode $corner times no path"
    exit 1
}
if {$setup_wns < 0 || $hold_wns < 0} {
    puts stderr "flat_timing: $mode $corner fails"
    exit 1
}
