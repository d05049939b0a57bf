foreach name {CORNER MODE LIBS TOP NETLISTS SPEF BLOCK BLOCK_SPEF SDC REPORT} {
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

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# FIGURES
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set line [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f blocks %d" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength $blocks]]
puts "flat_timing: $line"
set channel [open $::env(REPORT) w]
puts $channel $line
close $channel

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -fields {fanout cap slew}

# A design with no timed path would pass on an infinite slack.
if {$setup_wns > 1e6 || $hold_wns > 1e6} {
    puts stderr "flat_timing: $mode $corner times no path"
    exit 1
}
if {$setup_wns < 0 || $hold_wns < 0} {
    puts stderr "flat_timing: $mode $corner fails"
    exit 1
}
