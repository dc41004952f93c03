source flow/slice/config.tcl
open_stage stitch corners
check_macros

# WIRES
# The tree routes on M4 to M6, so its wires are priced as M5 rather than by the platform's
# mixed clock value, which is two and a half times as resistive.
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layers {M2 M3}

# MEMORY CLOCK PINS
# The memories stay on the builder's own macro tree. Moved onto the nearest leaves of the
# register tree after it was built, they were clocked up to 100 ps after the registers, since
# the leaves near them are gated, and hold took 2,818 buffers against 849.

# TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew [expr {0.8 * $clock_slew_limit}]

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean clock arrival at the registers, which only the tree gives.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_tns -digits 1
report_corner_slacks
report_port_clock_spread
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $build/cts_paths.rpt

check_supplies

save_stage cts
