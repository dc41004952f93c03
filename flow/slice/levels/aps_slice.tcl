# OUTLINE
# The row count is 4 modulo 8, which puts the core's top edge on the 0.048 um pitch of the M4
# tracks, so that the memories stand flush with it and their pins fall on tracks. The height
# keeps the accumulators' 84 um and a port band below them, and with the spine's height sets
# the top's ratio near 2:1. The width then gives 56% utilisation to the routed cells, taps and
# memories.
set core_width 115.128               ;# 2132 sites
set core_height 93.96                ;# 348 rows

# MEMORIES
# Each memory's column and row: flush with a core edge, or a gap away from a memory placed
# before it. The accumulators stand on the west and east edges, the previous-pulse store and the
# register file on the north edge between them. The channel between a side memory and a
# far-edge memory leaves 14.58 um of rows inside the two halos, since a row piece under 14 um
# gets no tap.
set memory_places {
    even     fakeram_256x128   *even* MY {west}           {north}
    odd      fakeram_256x128   *odd*  R0 {east}           {north}
    previous fakeram_256x64    *      MY {after even 18.9} {north}
    sums     fakeregfile_32x46 *      R0 {before odd 18.9} {north}
}

# PINS
# Every port is on the edge that faces the top's logic. Inputs of the bank path and the phase
# broadcast take the west part, the clock, reset and scan the middle, and the correlation read
# and the presummed samples the east part, in the order in which the top's logic runs.
set pin_edge bottom
set pin_groups {
    {lane_* pulse_* rot_*} 0.02 0.45
    {clk rst_n scan_*}     0.45 0.55
    {corr_* out_*}         0.55 0.98
}

# SCAN
# The flops are cut by x into four strips of equal count, one a chain. A chain climbs the west
# half of its strip and comes down the east half, in bands of two rows that alternate in x, so
# that it starts and ends near the ports in the middle of the south edge.
set chain_strips x

# REPAIR
# Hold is repaired once, on the extracted wires of the routed slice, to 9 ps beyond the 8 ps of
# uncertainty: sign-off's 5 ps and 4 ps for flat timing across both levels, which has read hold
# inside a slice up to 6 ps worse than the slice alone. Ends that meet the margin are left as they
# are, where the default repair padded them as well and left the slice at +11.2 ps with 283
# buffers.
set hold_margin 9

# Setup is repaired to 35 ps. The top's sign-off holds the slice to the minimum period of its
# timing view, which counts the derates on the whole clock path without the common path's
# credit, about 30 ps more than the slice's own sign-off at 800 ps.
set setup_margin 35

set recover_setup_margin 37   ;# the repair's 35 ps and 2 ps for the reroute
set recover_hold_margin 11    ;# the repair's 9 ps and 2 ps for the reroute after it (6.1 ps fell to 5.9 in release 2.0)

# TIMING VIEW
set view_min_period model     ;# as the model writer states it
