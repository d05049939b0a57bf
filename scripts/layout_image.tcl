foreach name {LEFS DEF IMAGE WIDTH} {
    if {![info exists ::env($name)]} {
        puts stderr "layout_image: $name is not set"
        exit 2
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Fill cells and the layers named in HIDE, such as the top supply straps,
# would cover everything else, so they are left out of the picture.
set options [list -display_option {Instances/Physical/Fill\ cell false}]
if {[info exists ::env(HIDE)]} {
    foreach layer $::env(HIDE) {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
