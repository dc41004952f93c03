source flow/top/config.tcl
source flow/common/view_period.tcl

set role $::env(ABSTRACT_ROLE)
set corner [dict get {slow SS typical TT fast FF} $role]
set source_db $::env(ABSTRACT_SOURCE)
file mkdir $abstract
set_thread_count $thread_count

# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own. With several corners
# loaded, the fast view takes the slow clock-to-output and hides hold
# misses at the top.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
foreach memory $memories {
    read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# SLICE
if {[file extension $source_db] eq ".odb"} {
    read_db $source_db
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach memory $memories {
        read_lef $platform_dir/lef/$memory.lef
    }
    read_def $source_db
}
set block [ord::get_db_block]
if {[$block getName] ne "aps_slice"} {
    error "abstract: $source_db holds [$block getName], not aps_slice"
}

# CONSTRAINTS
# The port drivers are left out, since write_timing_model would count the
# clock driver into every arc. No mode is named, so scan_en stays free and
# the one view carries the arcs of both modes.
set ::env(SDC_NO_DRIVERS) 1
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $slice_sdc_file
source $platform_dir/setRC.tcl

# CLOCK TREE
# Before the tree the port's net reaches registers and memories. After it, the net holds the
# root and the cells ahead of it, the memories' lead buffers and the store's clock gate.
set tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {([$master isSequential] && ![string match ICG* [$master getName]]) || [$master isBlock]} {
        set tree_built 0
    }
}
puts "abstract: clock tree [expr {$tree_built ? {built, clocks propagated} : {not built, clocks ideal}}]"
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
if {[design_is_routed]} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# VIEWS
report_clock_latency -clocks clk

# The view is written beside its place and moved there once complete, so that a session that
# stops leaves no view that make would take as up to date.
set view $abstract/aps_slice_$role.lib
set view_min_period [slice_level_setting $slice_level view_min_period]
write_timing_model -library_name aps_slice_$role -cell_name aps_slice $view.part
switch -- $view_min_period {
    model {}
    timer { restate_min_period $view.part clk [timer_min_period clk] }
    default { error "abstract: view_min_period of $slice_level is $view_min_period, not model or timer" }
}
file rename -force $view.part $view
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract/aps_slice.lef
}
