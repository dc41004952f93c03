source flow/top/config.tcl
source flow/top/checks.tcl
source flow/common/eco.tcl
source flow/top/trunk.tcl
source flow/common/recover.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count

# LIBRARIES AND ROUTED DESIGN
read_corner_libraries
read_db $build/route.odb
price_timing $area_per_period
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# TIMING ON EXTRACTED WIRES
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/route.spef
}
report_corner_slacks eco

set_case_analysis 0 [get_ports scan_en]
set setup [tcl::mathfunc::min {*}[lmap corner [dict keys $corners] { worst_slack -max -scene $corner }]]
unset_case_analysis [get_ports scan_en]
set hold [tcl::mathfunc::min {*}[lmap corner [dict keys $corners] { worst_slack -min -scene $corner }]]

# REPAIR
# Hold is repaired here alone, on extracted wires, to the margin of the configuration, and
# setup only where it misses. The recovery below takes the slack that is left.
set before [cell_snapshot]
trunk_routing
global_route -start_incremental
remove_fillers
if {$setup < 0 || $hold < $hold_margin} {
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 0
    unset_case_analysis [get_ports scan_en]
    repair_hold $hold_margin
} else {
    puts "eco: no misses on extracted wires"
}

# POWER RECOVERY
set recovery [recover_power eco $recover_setup_margin $recover_hold_margin scan_en]

remove_unloaded_cells eco
detailed_placement
filler_placement $fill_cells
global_connect
check_placement

# TOUCHED NETS
puts "eco: [clear_touched_wires $before] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $build/eco_drc.rpt -verbose 1
check_wiring
apply_flavour_swaps eco $recovery
settle_recovery eco $recovery $recover_setup_margin scan_en $platform_dir/rcx_patterns.rules

# CHECKS
global_connect
check_supplies
check_macros
check_slvt_share
check_constrained

# SPARE FLIP-FLOPS
# Marked now that no repair follows. The count by master shows a spare that a repair resized.
source flow/common/spares.tcl
mark_spare_flops
check_spares [expr {$spare_columns * $spare_rows}] $spare_mix
set faults [report_spares $level [expr {$spare_columns * $spare_rows}] $spare_mix $spare_reach]
if {[llength $faults]} {
    error "spares: [join $faults {; }]"
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# HAND-OFF PARASITICS
# Extracted after the database is written, since the extraction drops the
# router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/final.spef
}
report_corner_slacks final
report_clock_skew -digits 1
report_design_area
