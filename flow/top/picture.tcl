source flow/top/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $abstract/aps_slice.lef
read_def $build/place.def

# Supply straps hide the cells, and cells under a pixel are not drawn, so
# the picture leaves the grid out and takes 0.25 um a pixel.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/place.png
