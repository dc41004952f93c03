source flow/slice/config.tcl
source flow/common/view_period.tcl
set role slow
if {[info exists ::env(ABSTRACT_ROLE)]} {
    set role $::env(ABSTRACT_ROLE)
}
set corner [dict get {slow SS typical TT fast FF} $role]
set_thread_count $thread_count

# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, the fast view
# takes the slow clock-to-output and hides hold misses at the top.
foreach file [corner_liberty_files $corner] {
    read_liberty $file
}
read_db $build/final.odb

# CONSTRAINTS
# The port drivers are left out, since the timing model would count the clock driver into every
# arc. No mode is named, so scan_en stays free and the one view carries the arcs of both modes.
set ::env(SDC_NO_DRIVERS) 1
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# VIEWS
report_clock_latency -clocks clk

# The view is written beside its place and moved there once complete, so that a session that
# stops leaves no view that make would take as up to date.
set view $build/${design}_$role.lib
write_timing_model -library_name aps_slice_$role -cell_name $design $view.part
switch -- $view_min_period {
    model {}
    timer { restate_min_period $view.part clk [timer_min_period clk] }
    default { error "abstract: view_min_period is $view_min_period, not model or timer" }
}
file rename -force $view.part $view

# The slice routes M1 to M6, so the top sees those layers blocked over the whole block, with the
# signal pins on the port edge and the supply pins on the M6 straps.
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
