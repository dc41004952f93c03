source flow/top/config.tcl
source flow/top/checks.tcl

set role $::env(HANDOFF_ROLE)
set corner [dict get {slow SS typical TT fast FF} $role]
set top_source $::env(HANDOFF_TOP)
set slice_views $::env(HANDOFF_ABSTRACT)
set out $::env(HANDOFF_OUT)
file mkdir $out

# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own, with the slices' view of the
# same corner. With several corners loaded, every view would take the slow
# clock to output.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $slice_views/aps_slice_$role.lib
read_db $top_source/final.odb

# ABSTRACT
# The top routes M1 to M7 and carries its supply on the M8 and M9 mesh, so
# every layer is blocked over the die, with the signal pins on the west, east
# and north edges and the supply pins on the M9 straps, where the bumps land.
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/aps.lef
}

# CONSTRAINTS
# The port drivers are left out, since the timing model would count the clock
# driver into every arc. No mode is named, so scan_en stays free and the one
# view carries the arcs of both modes.
set ::env(SDC_NO_DRIVERS) 1
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# PARASITICS
# The view is timed on the extraction that is handed off with it, so that the
# two agree. The load of the outputs is set by then, and the file is read after
# it so that the load is timed.
read_spef $top_source/final.spef

# TIMING VIEW
report_clock_latency -clocks clk
write_timing_model -library_name aps_$role -cell_name aps $out/aps_$role.lib
