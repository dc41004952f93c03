source flow/slice/config.tcl
foreach file $lef_files {
    read_lef $file
}
read_def $build/place.def
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $build/place.png
