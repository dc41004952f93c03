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
# Nets whose global route crosses the spine at the west quarter, the centre
# and the east quarter, by layer, against the free tracks of that layer
# across the spine. Only the horizontal layers carry the through traffic.
set die [$block getDieArea]
set upper_edges {}
set lower_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[slice_index $inst] < 4} {
            lappend upper_edges [[$inst getBBox] yMin]
        } else {
            lappend lower_edges [[$inst getBBox] yMax]
        }
    }
}
set spine_top [tcl::mathfunc::min {*}$upper_edges]
set spine_bottom [tcl::mathfunc::max {*}$lower_edges]
set cuts [list west [expr {[$die xMax] / 4}] centre [expr {[$die xMax] / 2}] east [expr {3 * [$die xMax] / 4}]]
set crossings {}
set guide_file [open $build/route.guide]
set net ""
while {[gets $guide_file line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
        set net $line
    } elseif {[llength $line] == 5} {
        lassign $line x0 y0 x1 y1 layer
        if {$y1 <= $spine_bottom || $y0 >= $spine_top} {
            continue
        }
        foreach {cut x} $cuts {
            if {$x0 < $x && $x1 > $x} {
                dict set crossings $cut $layer $net 1
            }
        }
    }
}
close $guide_file
# A track counts if it lies inside the spine and no supply wire of its layer covers it at the
# cut, so M2 loses the track under each row's rail and M6 those under the top's straps.
proc free_tracks {layer_name x bottom top} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set reach [expr {[$layer getWidth] / 2}]
    set supplies {}
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= $x && [$box xMax] >= $x} {
                    lappend supplies [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
                }
            }
        }
    }
    set count 0
    foreach y [$grid getGridY] {
        if {$y <= $bottom || $y >= $top} continue
        set covered 0
        foreach span $supplies {
            if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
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

foreach {cut x} $cuts {
    set line [format "route: spine cut %s (x = %.1f um):" $cut [ord::dbu_to_microns $x]]
    set total 0
    foreach layer {M2 M4 M6} {
        set tracks [free_tracks $layer $x $spine_bottom $spine_top]
        set used [expr {[dict exists $crossings $cut $layer] ? [dict size [dict get $crossings $cut $layer]] : 0}]
        incr total $used
        append line [format " %s %d of %d (%.0f%%)" $layer $used $tracks [expr {100.0 * $used / $tracks}]]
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
