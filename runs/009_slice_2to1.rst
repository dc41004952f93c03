Slice at the 2:1 outline
========================

Release 1.0 left the top at 1.74:1, where the specification asks for about
2:1. The top's ratio is set by the slice's height and the spine's, since the
slice's core area is fixed by 56% utilisation (specification, Floorplan). We
lowered the spine to 46.44 um and the slice to 348 rows (93.96 um), and
widened the slice to 2,132 sites (115.128 um), so that the core keeps the
area that the routed cells, taps and memories need at 56%. The outline was
reviewed before its first layout (rows O1 to O4 of the design review). The
review moved the width from 2,129 to 2,132 sites, since the wider rows carry
125 more taps.

Everything else in the slice's flow is as in release 1.0: the memories on the
west, north and east edges with their pins towards the logic, the ports on
M5 along the south edge, now 117 um long, the memories clocked from the trunk
and the chains ordered by clock leaf. The flow from synthesis to the routed
repair took under a minute on eight threads.

The lower core leaves 9.96 um below the accumulators, of which 7.8 um are
rows outside their halos. The pin placer put every port between x = 29.6 and
78.7 um, between the accumulators, so no port register stands in that band.
The channel for the correlator between the previous-pulse store and the
register file widened from 13.69 to 21.09 um and now holds rows, and the
tightest spot of global routing moved from the register file's pin edge
(115% on the first routes of release 1.0's layout) into the middle of the
core (107%).

Results
-------

The first column is release 1.0 (*Slice at the frozen outline*), the second
this run, both judged by ``signoff run signoff/aps_slice.toml`` on the routed
layout.

=========================  ==================  ==================
figure                     release 1.0         this run
=========================  ==================  ==================
die                        109.89 x 102.60 um  117.288 x 96.12 um
die area                   11,275 um2          11,274 um2
core                       1,995 x 372         2,132 x 348
                           (sites x rows)      (sites x rows)
core utilisation           55.9%               55.8%
cells (placed)             16,094              15,906
cell area with taps        2,438 um2           2,421 um2
hold buffers               329                 273
WNS at global route        +19.1 ps            +17.1 ps
WNS, sign-off SS           +29.8 ps            +25.4 ps
TNS                        0                   0
hold, sign-off FF          +10.8 ps            +11.4 ps
global route overflow      0                   0
tightest spot              115%                107%
router markers             0                   0
drop VDD, VSS (sign-off)   0.69%, 0.58%        0.71%, 0.72%
power at the workload      30.6 mW             30.5 mW
SLVT                       10.4%               10.3%
=========================  ==================  ==================

The hold buffers on the final layout (``flow/common/hold_buffers.tcl``)::

    hold buffers: functional      190      16.2 um2
    hold buffers: memory           48       3.7 um2
    hold buffers: scan SI          35       2.7 um2
    hold buffers: total           273

The drop on VSS rose from 0.58% to 0.72%. The slice now has 18 M6 pins a net
where it had 19, and the worst node of both rails lies at the register file
on the north edge (77.5, 86.8 um). Both rails stay under the 0.95% that we
hold the slice to. The project's floorplan check on
the routed DEF reads::

    utilisation 55.8%
    184 signal ports on the bottom edge
    chains of 564, 564, 564, 563 flip-flops
    SLVT 10.3% of 15906 cells
    FLOORPLAN CHECK PASSED: build/aps_slice/final.def

The first whole sign-off run on this outline passed every check but
``record``, which still held release 1.0's figures::

    FAIL  record       19 of 20 items passed, 0 s
            fail wire_length_um: 94756, recorded as 98492 (within 1.97e+03)

``make record`` wrote ``runs/signoff.csv`` from that run and the top's
(*Top at the 2:1 outline*).

Not checked here: the memories' timing rests on their typical view, so every
slack is an estimate.
