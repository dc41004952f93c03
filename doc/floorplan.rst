Majalengka-APS floorplan note
=============================

The top ``aps`` is two rows of four hardened slices around a horizontal spine
that holds all of the top's own logic. The data flow sets the floorplan: the
input stream enters at the spine's west end, fans out to the eight slices
through launch registers beside each slice's port edge, comes back through
return registers beside the same edge, and leaves at the spine's east end.
The sizes below are derived in the specification (Floorplan) and measured on
the routed layouts of the run records *Slice at the frozen outline* and *Top
at the frozen outline*.

.. image:: ../runs/aps_final.png
   :width: 640

Slice
-----

.. image:: ../runs/aps_slice_final.png
   :width: 320

==============================  ===============================================
item                            value
==============================  ===============================================
die                             109.89 x 102.60 um (11,275 um2)
core                            107.73 x 100.44 um (1,995 sites by 372 rows)
ring between die and core       1.08 um
utilisation (own check)         56.0% of the core: 3,613 um2 of memories and
                                2,442 um2 of cells and taps
memories                        accumulators on the west (MY) and east (R0)
                                edges, previous-pulse store (MY) and register
                                file (R0) on the north edge, all flush with the
                                core and with their pins towards the logic
channels between memories       18.9 um beside each accumulator, 13.69 um for
                                the correlator between the two north memories
ports                           184 signal ports on M5 along the south edge
routing                         M1 to M6, supply pins on the M6 straps
==============================  ===============================================

The core keeps the height that the accumulators (84 um) and the port band
below them need, and its width follows from 56% utilisation of the routed
cells and memories. The bank inputs (``lane_``, ``pulse_``) and the phase
broadcast (``rot_``) enter in the west part of the port edge, the clock,
reset and scan ports in the middle, and the correlation read and the
presummed samples (``corr_``, ``out_``) leave in the east part. The mixer sits
behind the inputs, and the correlator and the filter stand between the
memories that they use.

Top
---

==============================  ===============================================
item                            value
==============================  ===============================================
die                             452.52 x 260.28 um (117,782 um2, 1.74:1)
slices                          upper row R0 at y = 157.68 um, lower row MX at
                                y = 0, at x = 0, 114.24, 228.432, 342.624 um
channels between slices         4.35, 4.302 and 4.302 um, blocked for cells
spine                           55.08 um (204 rows), y = 102.60 to 157.68 um
routing                         M1 to M7, grid on M7 over the slices and an M8
                                and M9 mesh
==============================  ===============================================

The floorplan asks for channels of 4.32 um, a whole number of sites
(0.054 um) and of M5 tracks (0.048 um). Placing a slice puts its corner on the
M5 track grid, so the slices stand at the positions above and the channels
come out 4.35, 4.302 and 4.302 um, all under the 10 um limit. The channels carry only the
clock, reset and scan enable feed and the supply straps.

The spine's height is set by the nets that cross it lengthwise. Global routing
of the routed top counts them at three cuts (``build/aps/route.log``)::

    route: spine cut west (x = 113.1 um): M2 212 of 1530 (14%) M4 304 of 1147 (27%) M6 149 of 860 (17%), 665 nets
    route: spine cut centre (x = 226.3 um): M2 401 of 1530 (26%) M4 417 of 1147 (36%) M6 221 of 860 (26%), 1039 nets
    route: spine cut east (x = 339.4 um): M2 332 of 1530 (22%) M4 457 of 1147 (40%) M6 261 of 860 (30%), 1050 nets

The fullest layer at any cut is M4 at 40%, and global routing ended with no
overflow, so the spine is not widened.

Units on the spine
------------------

Each unit's registers and named cells span the area below, from 5% to 95% of
them in each direction (``make top-places``, on the routed top). The spine
runs from y = 102.60 to 157.68 um.

==================  ======  ====================  ====================
unit                cells   x (um)                centre (um)
==================  ======  ====================  ====================
ingress             523     1.0 to 39.7           18.4, 127.5
configuration       334     42.0 to 86.5          63.4, 121.9
schedule            286     44.0 to 77.2          61.8, 120.4
crossbar            1,335   23.6 to 108.5         70.9, 130.3
sequencer           236     65.2 to 140.0         104.7, 134.3
tracker             3,077   131.1 to 238.1        175.1, 129.6
gather              1,057   186.7 to 411.6        305.0, 129.9
output FIFO         5,217   280.0 to 424.4        350.6, 130.1
==================  ======  ====================  ====================

Each lane's launch and return registers (178, in ``g_lane[k].u_port``) are held
in a band of 16 rows beside the slice's port edge, at y = 153.4 to 156.1 um for
the upper row and 104.0 to 106.7 um for the lower row, within the slice's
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
