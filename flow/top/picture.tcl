source flow/top/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $abstract/aps_slice.lef
set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
read_def $build/$stage.def

# Supply straps hide the cells, and cells under a pixel are not drawn, so
# the picture leaves the grid out and takes 0.25 um a pixel.
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/$stage.png
