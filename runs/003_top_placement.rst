Top placement
=============

``make top-place`` wrote the slice's LEF and one Liberty a corner from the
placed slice, synthesized the top with the slice as a black box, and placed
it on the floorplan of two rows of four slices around a 55.08 um spine.

Floorplan
---------

The die is 469.80 x 260.28 um (1.80:1): four slices of 114.21 um and three
channels of 4.32 um wide, two slices of 102.60 um and the spine tall. The
channels carry only the clock, reset and scan enable feed and are blocked
for cells. The upper row is R0 and the lower row MX, so that every slice's
ports face the spine. Each slice's port registers are held in a 16-row band
along its port edge. M7 straps cross the slices' M6 supply pins under an
M8 and M9 mesh.

Result
------

From ``build/aps/place.log``::

    place: scan_en low: wns -10.3 ps, tns -61.5 ps
    place: 40231 cells of the top, 7621 um2, SLVT 13.9%, die 469.800 x 260.280 um

With ``scan_en`` free, as the flow's SDC leaves it, WNS is -145.8 ps. Every
such path ends at a slice's ``scan_en`` pin, whose view asks for 411 ps of
setup because the placed slice has no buffer tree on ``scan_en`` yet.

The worst functional path first ran from ``m_axis_tready`` into the output
FIFO's count, through an adder, and missed by 21.4 ps with the 355 ps input
budget. The FIFO now forms its next count and read pointer from registers
alone, and ``m_axis_tready`` only selects among them.

================================  ==========  =========
functional timing at SS           before      after
================================  ==========  =========
WNS (ps)                          -21.4       -10.3
TNS (ps)                          -135.1      -61.5
================================  ==========  =========

A trial global route (not committed) left no overflow after five extra
iterations, with M4 25% and M6 23% used, so the spine is not widened
(design-review R6). The placer puts the crossbar west of the centre, beside
the ingress. Fences that held the crossbar and tracker at the centre cost
141 ps more and about 14,000 buffers, so they were taken out.

.. image:: aps_place.png

Not checked: clock tree, routing, hold, the fast corner, shift mode, IR drop
and the top's own scan chains.
