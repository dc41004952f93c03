source flow/slice/config.tcl
open_stage scan
check_constraints
check_macros

# SPARE CELL SITES
# Each cluster's place is kept free during global placement, so that the spares displace no
# cell when they go in after it.
source flow/common/spares.tcl
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $macro_halo]
set blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blockages [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set sites [spare_sites [row_box] $spare_columns $spare_rows $blockages]
set reserved [reserve_spare_sites $sites $spare_mix $spare_tie $spare_tie_fanout]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
foreach blockage $reserved {
    odb::dbBlockage_destroy $blockage
}

# SPARE CELLS
insert_spares $sites $spare_mix $spare_tie $spare_tie_fanout [[$block findBTerm clk] getNet] \
    [[$block findBTerm scan_en] getNet]
global_connect

# TIMING
# Slow corner, on wires estimated from the placement, with ideal clocks.
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/place_paths.rpt

check_supplies

save_stage place
