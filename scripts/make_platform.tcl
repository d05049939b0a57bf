#!/usr/bin/env tclsh
if {[llength $argv] != 2} {
    puts stderr "usage: make_platform.tcl KIT_DIR OUT_DIR"
    exit 2
}
lassign $argv kit out

# The 256x128 shape is withdrawn from the memory release. None of its views
# may reach the flow, so every file whose name holds it is dropped here.
set withdrawn fakeram_256x128

set vts {L R SL}
set corners {SS FF TT}

proc copy_view {source folder} {
    global withdrawn
    set name [file tail $source]
    if {[string match "*${withdrawn}*" $name]} {
        return ""
    }
    file mkdir $folder
    set target [file join $folder $name]
    # The kit links some views to newer releases. The copy takes the file,
    # since some tools refuse a path through a link.
    while {[file type $source] eq "link"} {
        set source [file join [file dirname $source] [file readlink $source]]
    }
    file copy -force $source $target
    return $target
}

proc write_list {path items} {
    set channel [open $path w]
    foreach item $items {
        puts $channel $item
    }
    close $channel
}

foreach folder {lef lib verilog gds klayout} {
    file delete -force [file join $out $folder]
}
file mkdir $out
set out [file normalize $out]

# TECHNOLOGY AND CELL LEF
set tech_lef [copy_view $kit/lef/asap7_tech_1x_201209.lef $out/lef]
set cell_lefs {}
foreach vt $vts {
    lappend cell_lefs [copy_view $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef $out/lef]
}

# MEMORY SET
set macro_lefs {}
foreach source [lsort [glob $kit/lef/fakeram*.lef]] {
    set target [copy_view $source $out/lef]
    if {$target ne ""} {
        lappend macro_lefs $target
    }
}
set macro_libs {}
foreach source [lsort [glob $kit/lib/NLDM/fakeram*.lib]] {
    set target [copy_view $source $out/lib]
    if {$target ne ""} {
        lappend macro_libs $target
    }
}
set macro_models {}
foreach source [lsort [glob $kit/verilog/fakeram*]] {
    set target [copy_view $source $out/verilog]
    if {$target ne ""} {
        lappend macro_models $target
    }
}

# CELL LIBERTY BY CORNER
# The SEQ view comes first because it sets the time unit (ps) for tools that
# take the unit from the first library read.
array set stamp {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner $corners {
    set libs {}
    foreach vt $vts {
        foreach group {SEQ AO INVBUF OA SIMPLE} {
            set base asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$stamp($group)
            if {[file exists $kit/lib/NLDM/$base.lib]} {
                lappend libs [copy_view $kit/lib/NLDM/$base.lib $out/lib]
            } else {
                lappend libs [copy_view $kit/lib/NLDM/$base.lib.gz $out/lib]
            }
        }
    }
    write_list $out/cells_$corner.list $libs
}

# RUN-TIME COPIES
foreach name {setRC.tcl rcx_patterns.rules openRoad/make_tracks.tcl} {
    copy_view $kit/$name $out
}
copy_view $kit/KLayout/asap7.lyt $out/klayout
copy_view $kit/KLayout/asap7.lyp $out/klayout
foreach vt $vts {
    copy_view $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds $out/gds
}

# LISTS
write_list $out/tech_lef.list [list $tech_lef]
write_list $out/cell_lef.list $cell_lefs
write_list $out/macro_lef.list $macro_lefs
write_list $out/macro_lib.list $macro_libs
write_list $out/macro_model.list $macro_models

# A last pass over the folder, so that a view added above under another name
# still cannot slip through.
set leaks {}
foreach path [glob -nocomplain -directory $out -types f */* *] {
    if {[string match "*${withdrawn}*" [file tail $path]]} {
        lappend leaks $path
    }
    if {[file extension $path] in {.list .lef .lib}} {
        set channel [open $path r]
        set text [read $channel]
        close $channel
        if {[string first $withdrawn $text] >= 0} {
            lappend leaks $path
        }
    }
}
if {[llength $leaks] > 0} {
    puts stderr "platform: $withdrawn found in [join $leaks {, }]"
    exit 1
}

puts "platform: [llength $cell_lefs] cell LEFs, [llength $macro_lefs] macro LEFs,\
      [llength $macro_libs] macro Liberty files, $withdrawn left out"
