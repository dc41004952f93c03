# OUTLINE
# Two columns of four slices face a vertical spine that holds all of the top's logic. Each slice
# has its column from the west and its row from the south on the grid of slices, and its
# orientation. Slices 0 to 3 form the west column from north to south, R0 with their ports on
# the east edge. Slices 4 to 7 stand beside them, mirrored (MY) so that their ports face west.
set spine_axis y
set slice_grid {
    0 {0 3 R0}  1 {0 2 R0}  2 {0 1 R0}  3 {0 0 R0}
    4 {1 3 MY}  5 {1 2 MY}  6 {1 1 MY}  7 {1 0 MY}
}

# Channels of about 16 rows between the slices of a column, with no rows. They carry the supply
# straps, and the centre channel of the west column the clock, reset and scan enable feed. The
# slice is 2,452.5 M4 tracks (0.048 um) tall, so channels of 4.32 um would leave u_slice_0, 2, 4
# and 6 half a track off the top's M4 grid with every pin. The channels are 4.296, 4.344 and
# 4.296 um from the south instead, which puts every slice's origin on that grid.
set channel {4.296 4.344 4.296}

# The spine is 113 steps of 0.432 um wide (48.816 um), a whole number of sites (0.054) and of M5
# tracks (0.048). Its long buses run on the vertical layers. Sized to keep the busiest cut under
# half of their free tracks wherever the placer puts the crossbar, it took 1,062 nets at the cut
# south of the centre, 39% of the free M3 tracks and a third of M5 and M7.
set spine_depth [expr {113 * 0.432}]
set spine_layers {M3 M5 M7}
set outline_ratio {1.80 2.20}        ;# height over width

# PINS
# The range compressor lies to the north and the azimuth processor to the south. The input
# stream enters on the spine's north edge, and s_axis_tready goes back north with it. The output
# stream leaves on the south edge, and m_axis_tready comes from the south with it. The error bits
# leave on the north edge beside the configuration that sets them, and the tracker's strobe on
# the south edge. The top's own chains run from north to south.
set pin_edges {
    top    {s_axis_* status_error* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
    bottom {m_axis_* status_corr_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
}

# The slices' scan ports are timed at the functional period, so each slice's scan inputs and
# outputs are on the end of the spine nearer that slice.
set slice_scan_edges {0 top 1 top 4 top 5 top 2 bottom 3 bottom 6 bottom 7 bottom}

# The clock, the reset and the scan enable reach every part of the die, so they come in on the
# west edge at the centre channel of the west column, the boundary point nearest the middle of
# the spine, where their trees start.
set clock_pins {
    edge left  layer M4  channel {1 2}
    offsets {clk 0 rst_n -1.0 scan_en 1.0}
}

# LAUNCH AND RETURN REGISTERS
# A band of 80 sites (4.32 um) along each slice's port edge, the area of release 3.0's bands.
set port_band [expr {80 * 0.054}]

# SLICE STRAPS
set slice_straps {layer M7 width 0.544 spacing 0.48 widest 5.4 step 0.064 clearance 0.5}

# SPARE CELLS
# Two by twenty clusters along the spine's rows.
set spare_columns 2
set spare_rows 20

# SCAN CHAINS
# The spine is cut by x into four strips of equal count, one a chain, and each chain sweeps rows
# of 5.4 um from the scan inputs on the north edge to the outputs on the south edge.
set chain_strips x
set chain_start north

# BUMPS
# As release 3.0's plan, but the first column is VSS's. On the narrower die VDD first took six
# columns and VSS five (60 and 55 bumps), where the slices' VSS drops more than their VDD at the
# same feed and release 3.0 gave VSS the larger share.
set bump_plan {pitch 43.2 row_pitch 21.6 pad 16.0 points {-8 -4 0 4 8} first VSS}

# CLOCK TRUNK
# One branch runs south and one north along the spine from the root, each to a buffer between
# the two rows of slices of its half.
set trunk_halves {south north}

# The register tree below the trunk's register buffer is built to a skew limit of 45 ps. The
# builder keeps about 55 ps of its limit back for what cells, legalisation and routing may add.
# At 30 ps it balanced the rest with 1,017 leaves, over a third of them driving seven registers
# or fewer, and 1,277 buffers on release 3.0's top. From 34 ps up it built 706 leaves and 755
# buffers there, with 42 ps of its own skew.
set clock_max_skew 45
set tree_buffer_limit 900           ;# trunk included

# That tree brings the top's registers to about 357 ps at SS, where the slices' pins come at
# 219 ps and their registers about 220 ps later, so the launch into each slice came 82 ps ahead
# of the slice's registers and the top needed 1,584 hold buffers, most of them at the slices'
# inputs. Two more of the register buffer's cells in series ahead of it bring the top's
# registers to 387 ps, and the top needed 834.
set trunk_register_delays 2

# HOLD REPAIR
# The column slice's minimum input delays are the first column top's launch less 6 ps. A top
# repaired to 10 ps then launched 0.4 to 2.8 ps above them at FF, and scan_in 0.4 ps under its
# minimum of 0, while flat timing read the input registers behind s_axis_tdata at +4.7 ps. The
# repair's margin is 14 ps.
set hold_margin 14
set recover_hold_margin 14           ;# as the repair
