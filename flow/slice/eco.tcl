source flow/slice/config.tcl
source flow/common/eco.tcl
source flow/common/recover.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
open_stage route corners
price_timing $area_per_period
set_propagated_clock [all_clocks]

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slacks

# REPAIR
set before [cell_snapshot]
global_route -start_incremental
remove_fillers
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# POWER RECOVERY
set recovery [recover_power eco $recover_setup_margin $recover_hold_margin]

remove_unloaded_cells eco
detailed_placement
filler_placement $fill_cells
global_connect
check_placement

# TOUCHED NETS
puts "eco: [clear_touched_wires $before] nets rerouted"
global_route -end_incremental

# DETAILED ROUTE
# The extraction above drops the router's patches, so the route runs again even where no net
# was touched.
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
check_wiring
apply_flavour_swaps eco $recovery
settle_recovery eco $recovery $recover_setup_margin {} $platform/rcx_patterns.rules
check_supplies

# SPARE FLIP-FLOPS
# Marked now that no repair follows. The count by master shows a spare that a repair resized.
source flow/common/spares.tcl
mark_spare_flops
check_spares [expr {$spare_columns * $spare_rows}] $spare_mix
set faults [report_spares aps_slice [expr {$spare_columns * $spare_rows}] $spare_mix $spare_reach]
if {[llength $faults]} {
    error "spares: [join $faults {; }]"
}

save_stage final

# HAND-OFF PARASITICS
# Extracted after the database is written, since the extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_corner_slacks
report_port_clock_spread
report_clock_skew -digits 1
