source flow/slice/config.tcl
set ::clock_tree_built 1
open_stage route corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slacks

# CELLS BEFORE THE REPAIR
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
global_route -start_incremental
remove_fillers
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
filler_placement $fill_cells
global_connect
check_placement

# TOUCHED NETS
# The wires of every net on a cell that is new, resized or moved are taken out, so that the
# router lays them again from the new global routes.
set touched {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} continue
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# DETAILED ROUTE
# The extraction above drops the router's patches, so the route runs again even where no net
# was touched.
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
check_wiring
check_supplies

save_stage final

# HAND-OFF PARASITICS
# Extracted after the database is written, since the extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_corner_slacks
report_port_clock_spread
report_clock_skew -digits 1
