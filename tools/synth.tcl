set options [dict merge {blackbox "" threads 4 platform build/platform} $argv]
set top [dict get $options top]
set out [dict get $options out]
set platform [dict get $options platform]
file mkdir $out

proc read_list {path} {
    set channel [open $path r]
    set items [split [string trim [read $channel]] "\n"]
    close $channel
    return $items
}

set_thread_count [dict get $options threads]

# LIBRARIES
# SS cells of all three thresholds, then the two memory shapes. The memories
# come last because the first library sets the time unit (ps).
foreach lib [read_list $platform/cells_SS.list] {
    read_liberty $lib
}
read_liberty $platform/lib/fakeram_256x64.lib
read_liberty $platform/lib/fakeram7_256x32.lib
read_lef -tech [lindex [read_list $platform/tech_lef.list] 0]
foreach lef [read_list $platform/cell_lef.list] {
    read_lef -library $lef
}

# The kit bars its thinnest cells for congestion. DFFHQx4 has no scan twin,
# and the scan, latch and asynchronous flops are left to the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# REGISTERS
# Registers keep their names and polarity, including constant and equal
# ones, so that the sign-off structure check and the equivalence check can
# pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set rtl_options [list -top $top]
if {[dict get $options blackbox] ne ""} {
    lappend rtl_options -blackbox [dict get $options blackbox]
}
read_rtl {*}$rtl_options {*}[dict get $options rtl]
link_design $top

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# SYNTHESIS
synthesize -effort high -stages $out/stages

# RESULTS
write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v
write_register_record $out/registers.tsv

report_results > $out/report.txt
report_results
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
