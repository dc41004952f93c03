source flow/top/config.tcl
source flow/top/checks.tcl

set_thread_count $thread_count

# LIBRARIES AND FLOORPLAN
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_liberty $abstract/aps_slice_slow.lib
read_db $build/floorplan.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constrained

# SPARE CELL SITES
# Each cluster's place is kept free during global placement and repair, so that the spares
# displace no cell when they go in after them.
source flow/common/spares.tcl
set block [ord::get_db_block]
set sites [spare_sites [row_box] $spare_columns $spare_rows {}]
set reserved [reserve_spare_sites $sites $spare_mix $spare_tie $spare_tie_fanout]

# GLOBAL PLACEMENT
# The spine is sparse by area, since its width is set by the wires that
# cross it, so the target density only spreads the logic along it.
global_placement -timing_driven -density 0.50

# REPAIR
# The buses run up to 470 um along the spine, so slew, load and the long
# paths are repaired before timing is read.
estimate_parasitics -placement
repair_design

# Setup is repaired with scan_en low. The shift paths are timed at 5 ns in
# their own mode, and at the flow's period those into the slices' scan_en
# pins miss by 450 ps, which took the repair away from the functional paths.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]

# SPARE CELLS
foreach blockage $reserved {
    odb::dbBlockage_destroy $blockage
}
insert_spares $sites $spare_mix $spare_tie $spare_tie_fanout [[$block findBTerm clk] getNet] \
    [[$block findBTerm scan_en] getNet]

# CHECKS
global_connect
check_supplies -floorplanning
check_macros
check_pins
check_constrained

# TIMING
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_wns -digits 1
report_tns -digits 1

# Functional paths alone, with scan_en low as in the func mode.
set_case_analysis 0 [get_ports scan_en]
puts [format "place: scan_en low: wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
unset_case_analysis [get_ports scan_en]

# FIGURES
# The top's own cells, without taps, endcaps and slices.
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set die [[ord::get_db_block] getDieArea]
puts [format "place: %d cells of the top, %.0f um2, SLVT %.1f%%, die %.3f x %.3f um" $cells $cell_area \
    [expr {100.0 * $slvt / $cells}] [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
check_slvt_share

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
