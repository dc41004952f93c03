source flow/top/config.tcl
source flow/top/checks.tcl
source flow/common/scan_order.tcl
source flow/common/eco.tcl
source flow/common/early_clock.tcl
source flow/top/trunk.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count

# LIBRARIES AND PLACEMENT
read_corner_libraries
read_db $build/scan.odb
price_timing $area_per_period
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# WIRES
# The platform prices clock wires at the mixed value of all layers, two and
# a half times the resistance of M5, on which the tree mostly runs.
set_wire_rc -clock -layer $clock_wire_layer

# TRUNK
# Built by the builder alone, the tree reached the slices' clk pins through four buffers at
# about 248 ps and held the top's registers back to 412 ps to meet the slices' registers. The
# trunk reaches the pins through three at about 200 ps.
build_clock_trunk
detailed_placement

# TREE
# The slices' flip-flops sit behind their own tree, whose delay the slice's
# views give as the clock tree path of the clk pin. The builder counts that
# delay and balances the top's register tree to the slices' pins plus that
# much, so the launch registers beside each slice see the slice's flip-flops
# at their own time.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_slew_aim

# INPUT REGISTERS AHEAD
# The input registers and their skid copies are behind clock gates that the
# tree reached 31 ps after the mean arrival, from which the inputs count.
clock_gates_ahead [register_copies [input_registers {clk scan_en}] 8] cts
remove_unloaded_cells cts

# SCAN ORDER BY THE TREE
# Stitched by place alone, neighbours in a chain stood on leaves up to 74 ps
# apart, and shift hold took 8,048 buffers on SI pins. Ordered leaf by leaf
# within chains stitched by place, the chains crossed 410 to 494 leaves and
# took 1,164.
order_chains_by_tree 4 cts

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# only the tree gives.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
report_corner_slacks cts

# SLICE CLOCK ARRIVAL
# Each slice's clk pin, plus the slice's own insertion delay, against the
# mean arrival at the top's registers.
dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        with_output_to_variable text { report_arrival -scene $corner -digits 3 [$inst getName]/clk }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "cts: no clock arrival at [$inst getName]/clk"
        }
        set arrival [expr {($early + $late) / 2}]
        puts [format "cts: %s: %s clk at %.1f ps, top registers at %.1f ps" \
            $corner [$inst getName] $arrival $mean]
    }
}

# REPAIR
# Setup is repaired with scan_en low, since the shift paths are timed at
# 5 ns in their own mode. Hold waits for the extracted wires of the routed
# top (flow/top/eco.tcl): repaired on the placement's estimates, the input
# registers' paths came out 44 ps past the margin, five buffers a bit where
# one or two serve.
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
detailed_placement
check_placement

# CHECKS
global_connect
check_supplies -floorplanning
check_macros
check_constrained

# TIMING
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_corner_slacks cts
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/cts_paths.rpt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $build/cts_paths.rpt

write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v
