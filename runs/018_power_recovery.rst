Power recovery
==============

Release 2.0 took back power and hold buffers at both levels with four
changes, all judged on routed and extracted layouts: clock gating in the RTL
(specification, Clock gating), the clock tree and hold repair of run record
*Clock tree, scan order and hold repair*, the tree built to sign-off's slew
limit of 60 ps at SS, and a recovery after routing. The figures come from the
sign-off command's record runs of release 2.0 (``signoff run --record``, both
SIGNOFF PASS) and from ``make slice-power-split`` and ``make
top-power-split`` on them. Power rests on the memories' typical view and is
an estimate.

Recovery after routing
----------------------

``flow/common/recover.tcl`` runs in the routed-repair stage of each level,
after the last repair and before the incremental route. Each logic cell
whose setup slack exceeds 22 ps tries a smaller drive or a higher threshold
voltage, never a lower one, and keeps it only where setup stays over 22 ps,
hold over its floor (8 ps in the slice, 7 ps at the top) and no slew or load
limit breaks, on the cell and its neighbours. The clock tree, spare cells,
hold buffers and the cells on port nets are left alone: in a first top run
the recovery shrank 822 hold buffers and 184 input buffers, and sign-off then
read 3.0 ps of hold at the top's inputs where the flow read 7.5 ps, because
the two time the port paths from different reference registers. Swaps of the
threshold alone keep their wires. After the route, the extracted layout is
timed again, and a recovered cell on a path under 22 ps goes back to its
former flavour, which needs no new wires.

``repair_timing -recover_power`` was tried first. At the same margin it saved
0.046 mW in the slice of release 1.3, upsized 213 cells and moved 91 to SLVT,
and in one run it took back every change. The own pass saved about twice as
much with neither.

========================================  ===============  ===============
recovery (release 1.3's layouts)          slice            top
========================================  ===============  ===============
cells resized, swapped, both              521, 1,396, 154  4,211, 5,157,
                                                           2,510
SLVT share                                7.8% to 4.5%     11.4% to 4.1%
cell power at the workload (sign-off)     9.26 to 9.16 mW  16.71 to
                                                           16.31 mW
========================================  ===============  ===============

Tree slew
---------

Sign-off limits the clock slew at the register pins to 60 ps at the typical
corner. The trees were built to 48 ps at SS, which reads about 37 ps at TT.
Built to 60 ps at SS, the slice's tree has 96 buffers in place of 133, and
its insertion fell from 186 to 170 ps at SS (flow run ``q1`` against
``q0``); the slice's power fell from 29.90 to 29.77 mW and the clock slew in
sign-off is 40.3 ps at TT. At the top, on the same placement, the hold
buffers fell from 2,458 to 1,661, those at the output FIFO's entries from
1,322 to 85, and the slew in sign-off is 37.6 ps at TT. The FIFO entries'
gates clocked a level up as well gave 1,362 with the slew aim, but 2,525
without it, so the move serves no cause of its own and was not kept; the
difference lies at the ingress and the crossbar, where the repairs land
otherwise. Larger leaf clusters
and smaller feed buffers for the memories were tried in the slice and not
kept (29.79 mW, and 522 hold buffers with BUFx4 feeds).

Before and after
----------------

=========================================  ==============  ==============  ==============  ==============
group (mW, workload, typical corner)       slice 1.3       slice 2.0       top 1.3, own    top 2.0, own
=========================================  ==============  ==============  ==============  ==============
memories (Liberty)                         15.79           15.79           none            none
specification's memory power               5.60            5.60            none            none
flip-flops                                 3.59            3.06            6.44            5.12
spare cells                                0.05            0.05            0.17            0.17
clock tree buffers                         1.14            0.88            4.36            3.58
clock gates                                0.02            0.03            0.40            0.45
hold buffers                               0.03            0.03            0.63            0.50
other logic                                4.43            4.33            4.71            4.33
total                                      30.65           29.77           16.71           14.15
whole block                                                                261.88          252.30
=========================================  ==============  ==============  ==============  ==============

==============================================  ==============  ==============  ==============  ==============
figure                                          slice 1.3       slice 2.0       top 1.3         top 2.0
==============================================  ==============  ==============  ==============  ==============
flip-flops behind gates                         579 of 2,255    2,177 of 2,255  11,967 of       13,056 of
                                                                                13,279          13,259
insertion at flip-flops, mean, SS (ps)          172.3           191.8           370.2           395.0
insertion at memory or slice clock pins (ps)    114 to 137      105 to 129      197 to 205      229 to 237
skew by the tree, by the timer (ps)             14.0, 41.3      26.3, 53.8      26.1, 77.2      63.5, 116.7
levels                                          5               4               9               11
tree buffers                                    112             96              1,262           1,261
clock wire (um)                                 3,777           4,245           46,724          48,409
clock power, tree, gates and clock pins (mW)    4.34            3.56            10.83           8.77
hold buffers                                    300             283             3,139           1,661
  on scan inputs                                43              10              1,164           18
  on port inputs                                191             219             1,064           697
  at memory pins                                53              42              none            none
  register to register                          9               9               911             946
==============================================  ==============  ==============  ==============  ==============

The scan chains of release 2.0, walked down the tree, cross these leaves
(tree stage of each level):

=========  ===========================  ===================================
level      flip-flops a chain           clock leaves crossed a chain
=========  ===========================  ===================================
aps_slice  572, 572, 572, 571           35, 14, 14, 24 (release 1.3: 30,
                                        29, 34, 30)
aps        3,345, 3,345, 3,345, 3,344   224, 360, 239, 246 (release 1.3:
                                        433, 481, 494, 410)
=========  ===========================  ===================================

Against the bars of release 2.0:

- The top's power, 252.3 mW, meets its 252.8 mW. The top's own cells fell by
  2.56 mW, more than the 1.67 mW asked, and the slices by 0.88 mW each.
- The slice's 29.77 mW misses its 29.7 mW by 0.07 mW. Gating saved about
  0.6 mW, the tree 0.13 mW and the recovery 0.1 mW. Of the slice's 3.06 mW of
  flip-flops, 1,323 are the pipeline's, which run with the data at 85% of the
  cycles. It stands in ``signoff/pending``.
- The hold buffers, 283 a slice and 1,661 at the top, miss their 150 and
  1,569. The scan inputs are nearly free of them now. A slice's port inputs
  need two buffers a bit, and the top's ``s_axis`` inputs about 2.7, since
  an input counts from the mean arrival with no minimum delay. On the same
  RTL and flow the top's count ranged from 942 to 2,458 with the slice's
  tree, which shows how much of it the tree decides. Both stand in
  ``signoff/pending``.
- The top's insertion did not fall. Its registers wait for the slices' own
  insertion, and the gated subtrees add a level, so the timer's skew rose
  from 77 to 117 ps, and the top's registers are 395 ps from the port at SS.
  Setup at SS is +26.1 ps (slice) and +24.4 ps (top) in sign-off, and hold
  at FF +11.2 ps and +8.8 ps.
