# HOLD REPAIR
# Ends that already meet the margin are left as they are. By default laypnr pads them as well,
# which put 222 hold buffers into a slice where 98 met a margin of 6 ps.
proc repair_hold {margin args} {
    repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args
}
