source flow/slice/config.tcl
source flow/common/eco.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
open_stage cts corners
price_timing $area_per_period
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layers {M2 M3}

# GLOBAL ROUTE
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slacks

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
remove_unloaded_cells route
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks

# FILL
# Every row is filled before detailed routing, so that the router sees the fill cells' rails.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_wiring
check_supplies

save_stage route
