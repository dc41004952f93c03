source flow/top/config.tcl
set_thread_count $thread_count

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {![dict exists $corners $corner] || $mode ni {func shift}} {
    error "flat: no corner $corner or mode $mode"
}
set run $corner-$mode

# INPUTS
# The routed netlists and parasitics of both levels. Each can be named in
# the environment, to time another layout.
proc input_file {variable default} {
    set path $default
    if {[info exists ::env($variable)]} {
        set path $::env($variable)
    }
    if {![file readable $path]} {
        error "flat: $path is missing"
    }
    return $path
}
set top_netlist [input_file FLAT_TOP_NETLIST $build/final.v]
set top_spef [input_file FLAT_TOP_SPEF $build/final.spef]
set slice_netlist [input_file FLAT_SLICE_NETLIST build/aps_slice/final.v]
set slice_spef [input_file FLAT_SLICE_SPEF build/aps_slice/final.spef]

# LIBRARIES OF ONE CORNER
# One corner a session, since with several loaded the fast corner's
# memories and hardened views can take the slow delays.
foreach lib [corner_libs [dict get $corners $corner]] {
    read_liberty $lib
}
foreach memory $memories {
    read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# NETLISTS
# The slice is linked from its own netlist, so its registers, memories and
# tree are timed where they stand, not through its timing view.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design aps

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $top_spef
set slices [lsort [lmap cell [get_cells -filter "ref_name == aps_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 8} {
    error "flat: [llength $slices] slices in $top_netlist, not 8"
}
foreach slice $slices {
    read_spef -path $slice $slice_spef
}
report_parasitic_annotation

# TIMING
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_clock_skew -digits 1

# SLICE BOUNDARY
# The worst slack of the paths through each interface's pins of all eight slices. Every
# crossing runs from a register on one side to a register on the other. In the func mode
# the constraints take scan_in's setup off, so a setup path there means they were not read.
set setup_untimed {}
if {$mode eq "func"} {
    set setup_untimed {scan_in}
}
foreach {interface pins} {
    lane {lane_valid lane_first lane_sample*} pulse {pulse_*} rot {rot_*} corr_rd {corr_rd_*}
    corr_sum {corr_sum* corr_valid} out {out_*} scan_in {scan_in*} scan_out {scan_out*}
} {
    set through {}
    foreach slice $slices {
        foreach pin $pins {
            lappend through {*}[get_pins -quiet $slice/$pin]
        }
    }
    if {[llength $through] == 0} {
        error "flat: no pins of the $interface interface"
    }
    set late [lindex [find_timing_paths -path_delay max -through $through -sort_by_slack] 0]
    set early [lindex [find_timing_paths -path_delay min -through $through -sort_by_slack] 0]
    if {$early eq ""} {
        error "flat: no timed hold path through the $interface interface"
    }
    set hold [sta::time_sta_ui [$early slack]]
    if {$interface in $setup_untimed} {
        if {$late ne ""} {
            error "flat: a setup path through the $interface interface in the $mode mode"
        }
        puts [format "flat: %s: boundary %s: setup not timed in this mode, hold %.1f ps" $run $interface $hold]
        continue
    }
    if {$late eq ""} {
        error "flat: no timed setup path through the $interface interface"
    }
    puts [format "flat: %s: boundary %s: setup %.1f ps, hold %.1f ps" $run $interface \
        [sta::time_sta_ui [$late slack]] $hold]
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
puts [format "flat: %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" \
    $run $setup $setup_total $hold $hold_total]
if {$setup < 0 || $hold < 0} {
    puts "flat: $run: negative slack"
    exit 1
}
