source flow/slice/config.tcl
foreach file $lef_files {
    read_lef $file
}
set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
read_def $build/$stage.def
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $build/$stage.png
