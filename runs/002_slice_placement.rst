Slice placement
===============

``make slice-place`` took the slice from synthesis through the floorplan,
memory and pin placement, taps, power grid, scan flip-flop swap and
timing-driven global placement.

Floorplan
---------

The memories take 3,613 um2 and the cells about 2,690 um2 once the clock
tree, repair and hold buffers are added (1,994 um2 at synthesis, 172 um2 for
the scan swap and 15% for the rest). At 56% that gives 11,250 um2, so the
core is 112.05 x 100.44 um (2,075 sites by 372 rows) and the die
114.21 x 102.60 um. The accumulator memories stand on the west (MY) and east
(R0) edges, the previous-pulse store (MY) and the register file (R0) on the
north edge, all with their pins towards the logic. Ports are on M5 along the
south edge.

Result
------

From ``build/aps_slice/place.log``::

    Design area 5954 um^2 53% utilization.
    worst slack max 27.4
    worst slack min -10.1
    wns max 0.0
    tns max 0.0

The worst path runs from ``u_phase.step[4]`` to ``u_phase.y[15]`` in the
phase conversion CORDIC (27 cells, 803 ps of arrival). Hold is not repaired
before the clock tree. The placement holds 15,146 cells, of which 12.5% are
SLVT. ``make slice-check`` passes the floorplan and scan targets, and
``make slice-equiv`` proves the placed netlist equal to the RTL with
``scan_en`` low. A trial global route (not committed) left no overflow.

.. image:: aps_slice_place.png

Not checked: the clock tree, hold repair, routing, the scan chains (the
scan inputs are tied to the flip-flops' own data) and IR drop.
