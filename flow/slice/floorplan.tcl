source flow/slice/config.tcl

set_thread_count $thread_count
read_libraries
foreach file $lef_files {
    read_lef $file
}
read_verilog $build/synth.v
link_design $design
read_constraints
check_constraints

# DIE AND ROWS
# The core is a whole number of sites and rows, and its corner sits on both grids, so that the
# rows and the M2 tracks of the platform fall into step.
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
source $platform/openRoad/make_tracks.tcl

save_stage floorplan
