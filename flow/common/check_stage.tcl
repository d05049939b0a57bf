source $::env(SETTINGS)
source flow/common/setup.tcl
read_db $::env(STAGE_DB)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $func_sdc}]
set faults {}

# CONSTRAINTS THAT MATCH NOTHING
with_output_to_variable sdc_messages {
    read_sdc $sdc
}
foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing|has the other direction} $line]} {
        lappend faults "constraint: $line"
    }
}
set_parasitics_model

# UNCONSTRAINED ENDPOINTS
# The scan enable is free in the flow, so that its paths are timed too.
unset_case_analysis [get_ports scan_en]
with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -multiple_clock
}
# STA-1122 tells of a group that one FF library lacks, and STA-3792 of bus
# pins of a hardened block's timing view. Neither leaves a path untimed.
foreach line [split $setup_messages "\n"] {
    if {[regexp {STA-1122|STA-3792} $line] || [string trim $line] eq ""} {
        continue
    }
    lappend faults "timing: $line"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
        lappend faults "macro: $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro: $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro: $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro: $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend faults "supply: [expr {$unconnected - 10}] more supply pins are not connected"
}
# Cells are not yet on their rows after global placement, so the grid is
# checked as at the floorplan, and the cells by their supply pins above.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "supply: $net grid: $message"
    }
}

foreach fault $faults {
    puts "check: $fault"
}
if {[llength $faults] > 0} {
    puts "check: [llength $faults] faults in $::env(STAGE_DB)"
    exit 1
}
puts "check: $::env(STAGE_DB) passes"
