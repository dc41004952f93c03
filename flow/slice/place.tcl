source flow/slice/config.tcl
open_stage scan
check_constraints
check_macros

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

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
