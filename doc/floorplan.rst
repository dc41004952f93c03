Majalengka-APS floorplan note
=============================

The top ``aps`` is two rows of four hardened slices around a horizontal spine
that holds all of the top's own logic. The data flow sets the floorplan: the
input stream enters at the spine's west end, fans out to the eight slices
through launch registers beside each slice's port edge, comes back through
return registers beside the same edge, and leaves at the spine's east end.
The sizes below are derived in the specification (Floorplan) and measured on
the routed layouts of release 2.0, whose floorplans are those of release 1.2
with spare cells at both levels (run records *Spare cells* and *Release
2.0, second build*).

.. image:: ../runs/aps_final.png
   :width: 640

Slice
-----

.. image:: ../runs/aps_slice_final.png
   :width: 320

==============================  ===============================================
item                            value
==============================  ===============================================
die                             117.288 x 96.12 um (11,274 um2)
core                            115.128 x 93.96 um (2,132 sites by 348 rows)
ring between die and core       1.08 um
utilisation                     56.3% of the core by sign-off: 3,613 um2 of
                                memories, 2,430 um2 of logic cells and the taps
memories                        accumulators on the west (MY) and east (R0)
                                edges, previous-pulse store (MY) and register
                                file (R0) on the north edge, all flush with the
                                core and with their pins towards the logic
channels between memories       18.9 um beside each accumulator, 21.09 um for
                                the correlator between the two north memories
ports                           184 signal ports on M5 along the south edge
routing                         M1 to M6, supply pins on the M6 straps
==============================  ===============================================

The core's height holds the accumulators (84 um) and a port band of 9.96 um
below them, and sets the top's ratio together with the spine. Its width
follows from 56% utilisation of the routed cells and memories. The pin placer
puts every port between x = 29.6 and 78.7 um, between the accumulators. The
bank inputs (``lane_``, ``pulse_``) and the phase broadcast (``rot_``) enter
in the west part of the port edge, the clock, reset and scan ports in the
middle, and the correlation read and the presummed samples (``corr_``,
``out_``) leave in the east part. The mixer sits behind the inputs, and the
correlator and the filter stand between the memories that they use.

Top
---

==============================  ===============================================
item                            value
==============================  ===============================================
die                             482.112 x 238.68 um (115,070 um2, 2.02:1)
slices                          upper row R0 at y = 142.56 um, lower row MX at
                                y = 0, at x = 0, 121.632, 243.216, 364.8 um
channels between slices         4.344, 4.296 and 4.296 um, blocked for cells
spine                           46.44 um (172 rows), y = 96.12 to 142.56 um
routing                         M1 to M7, grid on M7 over the slices and an M8
                                and M9 mesh
==============================  ===============================================

The floorplan asks for channels of 4.32 um, a whole number of sites
(0.054 um) and of M5 tracks (0.048 um). Placing a slice puts its corner on the
M5 track grid, so the slices stand at the positions above and the channels
come out 4.344, 4.296 and 4.296 um, all under the 10 um limit. The channels
carry only the clock, reset and scan enable feed and the supply straps.

The spine's height is set by the nets that cross it lengthwise and by the
top's cell area. Global routing of the routed top counts the nets at three
cuts, against the tracks of each layer that the rails and straps leave free
(``build/aps/route.log``)::

    route: spine cut west (x = 120.5 um): M2 158 of 1038 (15%) M4 249 of 967 (26%) M6 158 of 636 (25%), 565 nets
    route: spine cut centre (x = 241.1 um): M2 345 of 1038 (33%) M4 363 of 967 (38%) M6 208 of 636 (33%), 916 nets
    route: spine cut east (x = 361.6 um): M2 271 of 1038 (26%) M4 376 of 967 (39%) M6 220 of 636 (35%), 867 nets

The fullest layer at any cut is M4 at 39%, and global routing ended with no
overflow. Spines of 164 and 180 rows were tried too (*Top at the 2:1
outline*). The lower one kept a track of overflow and lost setup, and the
higher one gained setup but needed more hold buffers than release 1.1
allowed.

The mesh is fed at bumps on M9, 43.2 um apart along a row, with the VSS bumps
on the VSS straps nearest the middle between them. The eleven rows are 21.6 um
apart and centred on the die, and alternate from VSS next to both edges, so
VSS has six rows and VDD five. The integration note gives the positions.

Spare cells
-----------

Both levels hold spare cells in clusters on a regular grid over their logic
area (specification, Spare cells). The slice has 16 clusters of 10 cells and
a tie cell, on a grid of four columns and four rows with the points that fall
in a memory's halo moved just outside it. The top has 40 clusters of 25 cells
and three tie cells in twenty columns and two rows along the spine's rows. On
the final layouts the farthest logic cell lies 18.1 um from the middle of its
nearest cluster in the slice (limit 20 um) and 16.4 um at the top (limit
30 um).

Units on the spine
------------------

Each unit's registers and named cells span the area below, from 5% to 95% of
them in each direction (``make top-places``, on the routed top). The spine
runs from y = 96.12 to 142.56 um.

==================  ======  ====================  ====================
unit                cells   x (um)                centre (um)
==================  ======  ====================  ====================
ingress             523     1.0 to 46.5           24.0, 120.3
configuration       319     60.2 to 93.3          76.0, 119.4
schedule            287     62.3 to 88.1          75.5, 120.8
crossbar            1,334   26.2 to 121.0         75.1, 117.7
sequencer           218     86.1 to 209.7         115.9, 122.1
tracker             3,087   139.8 to 263.6        189.8, 119.9
gather              1,060   233.5 to 437.0        327.3, 121.3
output FIFO         5,217   297.5 to 458.2        379.4, 119.3
==================  ======  ====================  ====================

Each lane's launch and return registers (178, in ``g_lane[k].u_port``) are held
in a band of 16 rows beside the slice's port edge, at y = 138.2 to 141.2 um for
the upper row and 97.2 to 100.2 um for the lower row, within the slice's
width. The pipeline therefore runs from the west end (input register,
sequencer and crossbar) through the lane launch registers beside each slice,
and back from the return registers to the tracker in the centre and the gather
and FIFO at the east end.

Measured latencies
------------------

The testbench measures both latencies from the ports (specification,
Pipeline). Every lane has the same register count from the ingress to its
slice, so the farthest slices (lanes 0, 3, 4 and 7, at the ends of the spine)
show the same counts as the nearest.

========================================  ====================================
figure                                    value
========================================  ====================================
bank latency, largest over samples        13 cycles (limit 14)
bank latency from the completing beat     12 cycles in every lane, 0 to 7
bank latency spread over lanes            0 cycles
tracking loop latency                     27 cycles (limit 30)
========================================  ====================================

The figures come from the testbench's workload run (``make bench``,
``test=workload``) on the RTL. Sign-off's gate-level runs of the same
testbench on the synthesized and routed netlists of both levels report the
same figures.

Column derivative
-----------------

The column top ``aps_col`` stacks four slices on each side of a vertical
spine that holds all of the top's logic. The input stream enters at the
spine's north end, fans out to the launch registers beside each slice's port
edge and comes back through the return registers beside the same edge, and
the presummed stream leaves at the south end. The sizes are derived in the
specification (Column derivative). The figures below are the routed layouts'
of the column derivative.

.. image:: ../runs/aps_col_final.png
   :width: 300

Column slice
~~~~~~~~~~~~

.. image:: ../runs/aps_col_slice_final.png
   :width: 260

==============================  ===============================================
item                            value
==============================  ===============================================
die                             95.796 x 117.72 um (11,277 um2, goal 11,450)
core                            93.636 x 115.56 um (1,734 sites by 428 rows)
ring between die and core       1.08 um
utilisation                     56.2% of the core by sign-off
memories                        even accumulator at the west edge (MY), odd
                                accumulator (R0) 21.06 um east of it, facing
                                it, previous-pulse store (MY) back to back
                                with the odd one, all flush with the north
                                edge, and the register file (MY) on the west
                                edge 4.32 um below the even accumulator
band beside the port edge       18.10 um (15.94 um of rows)
strip below the accumulators    29.40 um of rows over the whole width
ports                           184 signal ports on M4 along the east edge:
                                lane inputs at 80% to 98% of its length,
                                pulse control and phase broadcast at 55% to
                                80%, clock, reset and scan in the middle,
                                correlation and sample outputs at 2% to 45%
routing                         M1 to M6, supply pins on the M6 straps
==============================  ===============================================

Column top
~~~~~~~~~~

==============================  ===============================================
item                            value
==============================  ===============================================
die                             240.408 x 483.84 um (116,319 um2, 2.01:1)
slices                          west column R0 at x = 0, east column MY at
                                x = 144.612 um, both at y = 366.096, 244.08,
                                122.016 and 0 um (slices 0 and 4 north)
channels between slices         4.296, 4.344 and 4.296 um, blocked for cells
spine                           48.816 um, x = 95.796 to 144.612 um
north edge, within the spine    ``s_axis_``, ``s_axis_tready``,
                                ``status_error``, the top's scan inputs, the
                                scan ports of slices 0, 1, 4 and 5
south edge, within the spine    ``m_axis_``, ``m_axis_tready``,
                                ``status_corr_``, the top's scan outputs, the
                                scan ports of slices 2, 3, 6 and 7
west edge, centre channel       ``clk``, ``rst_n`` and ``scan_en`` on M4
routing                         M1 to M7, M7 straps over the slices crossing
                                their M6 pins (pitch 5.4 um in both columns),
                                and an M8 and M9 mesh
bumps                           VSS in six columns from x = 5.4 um and VDD in
                                five between them, 43.2 um apart, in 21 rows
                                21.6 um apart, VSS next to both die edges:
                                66 VSS and 50 VDD bumps
==============================  ===============================================

The bumps keep release 3.0's pitches. The first column is VSS's, since the
slices' VSS drops more than their VDD at the same feed, and with VDD first the
narrower die gave VDD six columns and VSS five (60 and 55 bumps).

Units on the column's spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-places`` on the routed column top gives each unit's span from 5%
to 95% of its cells, in um from the die's south-west corner. The placer put
the crossbar, the sequencer, the schedule and the configuration beside the
ingress at the north end, the tracker north of the centre, and the gather
and the FIFO at the south end.

==================  ======  ====================  ====================
unit                cells   y (um)                centre (um)
==================  ======  ====================  ====================
ingress             523     441.2 to 479.8        119.4, 458.0
configuration       319     386.1 to 428.5        114.8, 408.5
schedule            287     392.9 to 427.4        114.4, 407.3
crossbar            1,334   361.8 to 462.5        120.9, 406.3
sequencer           218     308.9 to 401.2        126.0, 371.0
tracker             3,087   220.9 to 339.7        119.5, 292.8
gather              1,060   35.1 to 307.8         121.3, 160.1
output FIFO         5,217   20.2 to 181.7         119.4, 100.5
==================  ======  ====================  ====================

Each lane's launch and return registers stand in a band 4.32 um wide beside
its slice's port edge, at x = 97.0 to 98.8 um for the west column and 140.3
to 142.1 um for the east column.

Spine cut
~~~~~~~~~

Global routing of the column top counts the nets across three cuts of the
spine (``flow/top/route.tcl``, against the free tracks of the vertical
layers):

====================  =====  =============  =============  =============
cut                   nets   M3             M5             M7
====================  =====  =============  =============  =============
north, y = 362.9 um   598    295 of 1,341   183 of 987     120 of 677
centre, y = 241.9 um  850    456 of 1,341   248 of 987     146 of 677
south, y = 121.0 um   974    450 of 1,341   321 of 987     203 of 677
====================  =====  =============  =============  =============

The fullest cut, south of the centre beside the gather and the FIFO, takes
32% of the free vertical tracks, with M3 at 34%. The plan's traffic between
units (``python3 flow/top/spine_cut.py``) gave at most 590 nets at any cut
with the crossbar beside the ingress, and 1,042 with it at the centre, for
which the spine's 48.816 um keep 45%.

Pin edge and lengths
~~~~~~~~~~~~~~~~~~~~

=========================================  ==============================  ==============================
figure                                     release 3.0                     column
=========================================  ==============================  ==============================
slice signal ports                         184 on M5 in 49.1 um            184 on M4 along 115.56 um
pins per um, share of the edge's tracks    3.75, 18% of M5                 1.59, 7.6% of M4
``clk`` pin to the farthest slice pin      331 um                          327.6 um
=========================================  ==============================  ==============================
