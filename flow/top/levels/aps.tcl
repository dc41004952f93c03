# OUTLINE
# Two rows of four slices face a horizontal spine that holds all of the top's logic. Each slice
# has its column from the west and its row from the south on the grid of slices, and its
# orientation. Slices 0 to 3 stand in the upper row from west to east, R0 with their ports on the
# south edge. Slices 4 to 7 stand below them, mirrored (MX) so that their ports face north.
set spine_axis x
set slice_grid {
    0 {0 1 R0}  1 {1 1 R0}  2 {2 1 R0}  3 {3 1 R0}
    4 {0 0 MX}  5 {1 0 MX}  6 {2 0 MX}  7 {3 0 MX}
}

# A channel of 4.32 um is a whole number of sites (0.054) and of M5 tracks (0.048), so every
# slice lands on both grids. It carries only the clock and reset feed and the supply straps.
set channel 4.320

# The spine is 172 rows (46.44 um), which keeps the lengthwise nets at the fullest cut near half
# of the M4 tracks. The row count is 4 modulo 8, as is the slice's, so that the upper row stands
# on the M4 track pitch.
set spine_depth [expr {172 * 0.270}]
set spine_layers {M2 M4 M6}
set outline_ratio {1.90 2.10}        ;# width over height

# PINS
# The input stream enters on the spine's west edge and the output stream leaves on its east
# edge. The error bits leave on the west edge beside the configuration that sets them, and the
# tracker's strobe on the east edge. The top's own chains run from west to east.
set pin_edges {
    left  {s_axis_* status_error* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
    right {m_axis_* status_corr_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
}

# The slices' scan ports are timed at the functional period too, since the slice's view keeps
# its scan arcs whatever scan_en holds. A slice's chain ends about 240 ps after the clock edge,
# so each slice's scan inputs and outputs are on the edge nearer that slice. From the far end of
# the spine the outputs missed by 155 ps.
set slice_scan_edges {0 left 1 left 4 left 5 left 2 right 3 right 6 right 7 right}

# The clock, the reset and the scan enable reach every part of the die, so they come in at the
# north end of the centre channel, the boundary point nearest the middle of the spine, where
# their trees start.
set clock_pins {
    edge top  layer M5  channel {1 2}
    offsets {clk 0 rst_n -1.0 scan_en 1.0}
}

# LAUNCH AND RETURN REGISTERS
# A band of 16 rows along each slice's port edge.
set port_band [expr {16 * 0.270}]

# SLICE STRAPS
set slice_straps {layer M7 width 0.544 spacing 0.48 widest 5.4 step 0.064 clearance 0.5}

# SPARE CELLS
# Twenty by two clusters along the spine's rows.
set spare_columns 20
set spare_rows 2

# SCAN CHAINS
# The spine is cut by y into four strips of equal count, one a chain, and each chain sweeps
# columns of 5.4 um from the scan inputs on the west edge to the outputs on the east edge.
set chain_strips y
set chain_start west

# BUMPS
# Each net's bumps stand 43.2 um apart in x on straps of that net, in rows 21.6 um apart, and a
# 16 um pad is read as five points along its strap.
set bump_plan {pitch 43.2 row_pitch 21.6 pad 16.0 points {-8 -4 0 4 8}}

# CLOCK TRUNK
# One branch runs west and one east along the spine from the root, each to a buffer between
# the two columns of slices of its half.
set trunk_halves {west east}

# CLOCK TREE
set clock_max_skew 30                ;# the register tree's skew limit

# HOLD REPAIR
set hold_margin 10                   ;# the reasons are in flow/top/config.tcl, under REPAIR
set recover_hold_margin 10           ;# as the repair
