source flow/slice/config.tcl
foreach file $lef_files {
    read_lef $file
}
read_def $build/place.def
save_image -resolution 0.1 $build/place.png
