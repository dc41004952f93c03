Slice first pass to GDS
=======================

``make slice-views`` took the slice on from its global placement through the
scan stitch, the clock tree, global and detailed routing, a routed repair and
the GDS merge, and wrote the views that the top reads. ``signoff run
signoff/aps_slice.toml`` then passed every check on that layout. The whole
flow from synthesis takes under two minutes on eight threads, and the sign-off
run takes about five.

Stages
------

The stitch stage cuts the 2,255 flip-flops by x into four strips and runs each
chain up the west half of its strip and down the east half, so that all four
start and end near the scan ports in the middle of the south edge. The chains
hold 564, 564, 564 and 563 flip-flops and invert at every stage. The same
stage puts a buffer on every input and output port (99 and 84), since sign-off
wants one between each port and the register behind it. ``scan_en`` drives a
tree of buffers whose widest net has 33 loads.

The tree is built from LVT buffers with the clock wires priced as M5. The
memories stay on the tree builder's own macro tree, which clocks them about
40 ps ahead of the registers at the slow corner (109 ps against 150 ps in the
slow timing view). Hold repair then sees the slow and the fast corner
together, with a margin of 10 ps on top of the memories' own 50 ps.

Global routing ends with no overflow. Its tightest spot is the channel beside
the register file at the north edge (108% of what detailed routing can fill,
0.1% of the die over 100%), and the total use is 11.9%. Fill goes into every
row before detailed routing, which ends with no violation. The routed repair
on extracted wires found 4 hold misses and inserted 390 hold buffers, most of
them for ends that met hold by less than the margin, and rerouted 1,041 nets. Detailed routing was again
clean.

Causes and fixes
----------------

The first sign-off run failed static drop on VSS at the register file::

    FAIL  ir           1 of 2 items passed, 322 s
            fail drop/VSS: 1.0733 % (at most 1), 7.51 mV at u_correlator.u_ram.u_macro (74.47, 92.496)

The rest of the grid dropped about 1 mV. The register file's view gives it
6.1 mW, against the 0.4 mW that the specification takes for it, and at an M5
pitch of 2.7 um its VSS pins met only two straps, since the third stood on the
pin's end. We halved the M5 pitch to 1.35 um in ``flow/slice/pdn.tcl`` and ran
the flow again from the grid.

=========================  ==============  ===============
figure                     M5 at 2.7 um    M5 at 1.35 um
=========================  ==============  ===============
drop on VDD                0.83%           0.59%
drop on VSS                1.07%           0.63%
setup slack, SS            26.7 ps         32.7 ps
hold slack, FF             11.4 ps         12.1 ps
global route use           10.9%           11.9%
wire length                95,032 um       96,019 um
=========================  ==============  ===============

Two ideas were judged before routing and dropped:

- A fanout limit of 24 on every net, meant for the ``scan_en`` tree, buffered
  311 nets and took setup at placement from +22.9 ps to -43.7 ps. The repair
  of capacitance and slew alone gives ``scan_en`` its tree.
- Hanging the memories' clock pins on the nearest register leaves after the
  tree was built clocked them up to 100 ps after the registers, because the
  leaves near them are gated and the ungated ones stand up to 66 um away.
  Hold then took 2,818 buffers at the tree stage, against 849 with the macro
  tree.

Result
------

From ``build/signoff/aps_slice/report.json``::

    PASS  slack        36 of 36 items passed, 45 s
    PASS  clocks       10 of 10 items passed, 102 s
    PASS  routing      6 of 6 items passed, 112 s
    PASS  drc          3 of 3 items passed, 228 s
    PASS  ir           2 of 2 items passed, 255 s
    SIGNOFF PASS aps_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================================  ===================
figure                                  value
======================================  ===================
setup slack, func, SS                   +32.7 ps
hold slack, func, FF                    +12.1 ps
clock latency, SS                       146 ps
clock skew                              11.7 ps
port registers from the mean arrival    5.0 ps (at most 44.4)
clock pin slew, TT                      35.4 ps (at most 60)
router violations                       0
placed cells (fill and taps aside)      17,202
cell area                               2,491 um2
utilization                             54.6%
SLVT share                              8.6%
power                                   30.6 mW
IR drop                                 0.63%
======================================  ===================

The slow, typical and fast timing views were written from ``final.odb``, each
in its own session and from the constraints without port drivers.

.. image:: aps_slice_final.png

Unchecked
---------

- Every figure that passes through a memory rests on its typical view, so the
  slack, the hold margin at the memories, the power and the drop are
  estimates. The memories' views give them 21.4 mW of the 30.6 mW, about four
  times the specification's figure, so the drop is overstated.
- The platform holds no layout for the memories, so they are empty cells in
  the GDS and sign-off takes them as black boxes with their LEF pins.
- Sign-off's DRC ran on 36 of the die's 132 windows.
- The scan chains are traced by ``make slice-check-final`` on the routed DEF,
  but no shift simulation through them has run yet.
- Equivalence is proved by sign-off with ``scan_en`` low only.
- Hold repair added about 1,480 buffers over all stages. Which ends they
  serve was not counted, and a lower margin in the routed repair would spare
  some.
