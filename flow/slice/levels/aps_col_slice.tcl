# OUTLINE
# The slice of the column top stands with its port edge on the east, facing the vertical spine.
# Its core keeps release 3.0's area, and its height keeps that slice's pin-edge length. The row
# count is 4 modulo 8, which puts the core's top edge on the M4 track pitch, so the memories
# stand flush with the north edge.
set core_width 93.636                ;# 1734 sites
set core_height 115.56               ;# 428 rows

# MEMORIES
# An accumulator and the previous-pulse store need 130.3 um of height in one column, so each
# memory has a column of its own. The accumulators face each other across the filter's channel
# from the west edge, the previous-pulse store stands back to back with the odd accumulator and
# faces the band beside the ports, and the register file stands on the west edge below the even
# accumulator, with its pins towards the band below the accumulators.
set memory_places {
    even     fakeram_256x128   *even* MY {west}            {north}
    odd      fakeram_256x128   *odd*  R0 {after even 21.06} {north}
    previous fakeram_256x64    *      MY {after odd 4.32}   {north}
    sums     fakeregfile_32x46 *      MY {west}            {below even 4.32}
}

# PINS
# Every port is on the east edge. The spine runs from the crossbar in the north to the gather in
# the south, so the bank and phase inputs take the north part, the clock, reset and scan the
# middle, and the correlation read and the presummed samples the south part. The lane inputs
# take the north end of the input part, nearest the crossbar, since the lane path from the
# crossbar to the southmost slices is the longest stage of the bank path.
set pin_edge right
set pin_groups {
    {lane_*}           0.80 0.98
    {pulse_* rot_*}    0.55 0.80
    {clk rst_n scan_*} 0.45 0.55
    {corr_* out_*}     0.02 0.45
}

# SCAN
# The flops are cut by y into four strips of equal count, one a chain. A chain runs west through
# the south half of its strip and comes back east through the north half, so that it starts and
# ends near the ports on the east edge.
set chain_strips y

# REPAIR
# The views state the timer's least period, with the common path's credit, so the setup margin
# answers only to the bar of 10 ps at SS. The flow's timer has read the routed slice's paths
# between registers 4 to 8 ps worse than sign-off, and its port paths 15 ps worse or more, so
# 15 ps in the repair keeps the bar with 5 ps to spare for the reroute after it.
set setup_margin 15
set recover_setup_margin 17   ;# the repair's 15 ps and 2 ps for the reroute

# Hold as in release 3.0's slice. The recovery leaves 11 ps, sign-off's 5 ps and the 6 ps by which
# flat timing has read hold inside a slice worse than the slice alone.
set hold_margin 9
set recover_hold_margin 11

# TIMING VIEW
set view_min_period timer     ;# the timer's least period, with the common path's credit
