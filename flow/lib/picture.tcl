# Picture of a layout from its DEF, for documents

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# TopMetal1 carries only the supply straps, which would hide the routing below. A picture of a
# region gives its corners in um.
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area [list -area $::env(PICTURE_AREA)]
}
# An ECO's picture marks its new cells (first colour) and the cells whose pins it moved
# (second colour).
foreach {variable group} {PICTURE_ADDED 0 PICTURE_CHANGED 1} {
    if {[info exists ::env($variable)]} {
        foreach name $::env($variable) {
            select -type Inst -name $name -highlight $group
        }
    }
}

save_image -width $::env(PICTURE_WIDTH) {*}$area -display_option {Layers/TopMetal1 false} \
    -display_option {Instances/Physical/* false} $::env(PICTURE)
