# HOLD REPAIR
# Ends that already meet the margin are left as they are. By default laypnr pads them as well,
# which put 222 hold buffers into a slice where 98 met a margin of 6 ps.
proc repair_hold {margin args} {
    repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args
}

# TIMING AGAINST AREA
# The price, in percent of area, of 1% of the period in timing repair. laypnr's default of 1.2
# stopped the repair with slack that the room in the core could still buy.
proc price_timing {share} {
    set_opt_config -area_per_period $share
}
