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
