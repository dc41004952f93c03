source flow/top/config.tcl
source flow/top/checks.tcl
source flow/common/eco.tcl
source flow/top/trunk.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count

# LIBRARIES AND CLOCK TREE
read_corner_libraries
read_db $build/cts.odb
price_timing $area_per_period
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# GLOBAL ROUTE
trunk_routing
global_route -congestion_report_file $build/route_congestion.rpt -verbose
write_guides $build/route.guide
estimate_parasitics -global_routing
report_corner_slacks global_route

# SPINE CUTS
# Nets whose global route crosses the spine at a quarter, the middle and three quarters of its
# length (west, centre and east for a horizontal spine, south, centre and north for a vertical
# one), by layer, against the free tracks of that layer across the spine. Only the layers that
# run along the spine carry the through traffic.
set die [$block getDieArea]
lassign [spine_span] spine_low spine_high
set length [spine_along [$die xMax] [$die yMax]]
set cuts {}
foreach name [dict get {x {west centre east} y {south centre north}} $spine_axis] share {1 2 3} {
    lappend cuts $name [expr {$share * $length / 4}]
}
set crossings {}
set guide_file [open $build/route.guide]
set net ""
while {[gets $guide_file line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
        set net $line
    } elseif {[llength $line] == 5} {
        lassign $line x0 y0 x1 y1 layer
        if {[spine_across $x1 $y1] <= $spine_low || [spine_across $x0 $y0] >= $spine_high} {
            continue
        }
        foreach {cut along} $cuts {
            if {[spine_along $x0 $y0] < $along && [spine_along $x1 $y1] > $along} {
                dict set crossings $cut $layer $net 1
            }
        }
    }
}
close $guide_file
# A track counts if it lies inside the spine and no supply wire of its layer covers it at the
# cut, so M2 loses the track under each row's rail and the straps take theirs.
proc free_tracks {layer_name along low high} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set reach [expr {[$layer getWidth] / 2}]
    set supplies {}
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer &&
                    [spine_along [$box xMin] [$box yMin]] <= $along && [spine_along [$box xMax] [$box yMax]] >= $along} {
                    lappend supplies [list [expr {[spine_across [$box xMin] [$box yMin]] - $reach}] \
                        [expr {[spine_across [$box xMax] [$box yMax]] + $reach}]]
                }
            }
        }
    }
    set count 0
    foreach track [expr {$::spine_axis eq "x" ? [$grid getGridY] : [$grid getGridX]}] {
        if {$track <= $low || $track >= $high} continue
        set covered 0
        foreach span $supplies {
            if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            incr count
        }
    }
    return $count
}

foreach {cut along} $cuts {
    set line [format "route: spine cut %s (%s = %.1f um):" $cut $spine_axis [ord::dbu_to_microns $along]]
    set total 0
    foreach layer $spine_layers {
        set tracks [free_tracks $layer $along $spine_low $spine_high]
        set used [expr {[dict exists $crossings $cut $layer] ? [dict size [dict get $crossings $cut $layer]] : 0}]
        incr total $used
        append line [format " %s %d of %d (%.0f%%)" $layer $used $tracks [expr {100.0 * $used / max($tracks, 1)}]]
    }
    puts "$line, $total nets"
}

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
remove_unloaded_cells route
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks global_route

# FILL
# Every row is filled before detailed routing, so that the router sees the
# fill cells' rails.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_wiring
global_connect
check_supplies

write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v

# EXTRACTED TIMING
# Extracted after the database is written, since the extraction drops the
# router's patches. The ECO stage reads these parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/route.spef
}
report_corner_slacks route
