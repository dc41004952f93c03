Spare cells
===========

Release 1.2 puts spare cells into both levels (specification, Spare cells):
16 clusters of 10 cells and a tie cell in the slice, 40 clusters of 25 cells
and three tie cells at the top, on a regular grid over the logic area. The
plan was reviewed before the layouts of record (rows P1 to P7 of the design
review), which moved the marking of spare flip-flops to the end of the final
stage, left the tie nets unmarked, changed how a grid point leaves a memory's
halo and raised the top's AO21 count.

The first trial of the top placed the grid over the core, which at the top
is the whole die, so the legaliser pushed the clusters that fell on the
slices onto the spine's edge rows. The grid now covers the rows, which at
the top are the spine's alone.

Placement and the floorplan checks
----------------------------------

The checks of both levels count the spares by master and measure the
greatest distance from a logic cell to the middle of the nearest cluster. On
the routed layouts of release 1.1, which hold no spares, they fail::

    MISS: aps_slice has no spare cells
    FLOORPLAN CHECK FAILED: 1 misses in .../aps_slice/final.def
    MISS: aps has no spare cells

On the final layouts of release 1.2::

    spares: aps_slice: 16 clusters, farthest logic cell 18.1 um from a cluster (at 57.8, 1.5), reach 20 um
    spares: aps: 40 clusters, farthest logic cell 16.4 um from a cluster (at 288.8, 141.3), reach 30 um

Hold buffers
------------

The bars of release 1.1 include its hold buffer counts, 273 a slice and
2,883 at the top. Every layout with spares needed more, and four attempts
were made. The counts are those of ``flow/common/hold_buffers.tcl`` on the
final database.

==============================================  ===========  ===========
layout                                          slice        top
==============================================  ===========  ===========
release 1.1, no spares                          273          2,883
spares inserted after global placement          1,014        3,454
their places kept free through placement        300          3,139
as above, setup repair on global routes keeps   300          3,145
buffers
as above, spare flip-flops left out of the      (not run)    3,186
top's chains
==============================================  ===========  ===========

Inserted after global placement, the clusters moved their neighbours in
legalisation. The slice's setup repair after the tree then started from
-9.4 ps instead of -2.6 ps, resized 12,562 cells where release 1.1 resized
4,404, and left 316 hold endpoints for repair instead of 101. The memories'
hold buffers rose from 48 to 282 as the register tree came out 3 to 6 ps
earlier against the memories' own clock branches. We then kept each
cluster's place free through global placement with a placement blockage of
the cluster's rows, taken out just before the spares go in, so that no cell
is moved by them. The slice came within 27 buffers of its bar (functional
204, memories 53, scan inputs 43, against 190, 48 and 35) and the top's
functional buffers matched release 1.1 (1,975 against 1,978).

The top's scan-input buffers rose from 899 to 1,161. The setup repair on
global routes removes about 1,000 buffers, some of them the tree stage's
hold buffers, so we tried it with ``-skip_buffer_removal``. The count stayed
at 3,145 and setup fell from +17.3 to +11.6 ps, so that was not kept.
Leaving the 120 spare flip-flops out of the chains gave 1,132 scan-input
buffers and 3,186 in all, so the rise does not come from the spares in the
chains, which stay. We read the rest as the hold repair's response to a
changed placement and tree: the chains cross 1,818 clock leaves at the top
against 1,597 in release 1.1.

The bars stand in ``signoff/pending`` with the best figures (300 and 3,139)
and this cause. Both are hold buffers of 0.08 um2 each, and hold is met at
sign-off at both levels.
