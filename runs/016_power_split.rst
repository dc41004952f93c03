Power split of release 1.3
==========================

Release 2.0 takes back power and hold buffers, so we first measured where
release 1.3 spends them. ``make slice-power-split`` and ``make
top-power-split`` group the per-instance power of the sign-off command's own
power run (the ``workload`` activity at the typical corner), sort the hold
buffers by the pins they serve, and read the clock at SS and FF with the
parasitics and derates of sign-off's timing runs. The groups must add up to
sign-off's ``power_mw`` to 0.01 mW, and the script stops on a missing or
truncated table, an instance that the database lacks, or a view that is not
the one sign-off read (a truncated ``instances.tsv`` stopped it with
``unparsed line``). The figures below are from the sign-off folders of the
clean ``make signoff`` of release 1.3 (``build/signoff/aps_slice`` and
``build/signoff/aps_eco``, with the databases ``build/aps_slice/final.odb``
and ``build/aps_eco/final.odb``). Memory power rests on the memories'
typical view, so every figure here is an estimate.

Power
-----

============================  ===================  ====================
group (mW)                    slice                top, own cells
============================  ===================  ====================
memories (Liberty)            15.79                none
specification's memory power  5.60                 none
flip-flops                    3.59 (2,255)         6.44 (13,279)
spare cells                   0.05 (176)           0.17 (1,047)
clock tree buffers            1.14 (112)           4.36 (1,262)
clock gates                   0.02 (8)             0.40 (227)
hold buffers                  0.03 (300)           0.63 (3,139)
other logic                   4.43                 4.71
leakage (inside the above)    0.54                 0.14
total                         30.65                16.71, 261.88 with
                                                   eight slices
============================  ===================  ====================

In the slice 579 of the 2,255 flip-flops are behind clock gates. An
ungated flip-flop that holds its value costs about 1.4 uW at its clock pin,
a gated idle one about 0.2 uW. About 400 ungated flip-flops of a slice hold
their value for many cycles at the workload (the correlation sum, the
coefficient and phase copies, the word offset). At the top 11,967 of 13,279
flip-flops are already gated, and the tree costs more than the flip-flops'
clock pins.

Hold buffers
------------

The class is the kind of pin that a buffer serves. Skew is the capture
clock's late arrival less the launch clock's early one at FF with sign-off's
derates, over the endpoints of the class.

==============================  =====  ===========  ==============  ======
class                           slice  skew (ps)    top             skew
==============================  =====  ===========  ==============  ======
scan inputs                     43     15.5 (24.9)  1,164           29.7
port inputs                     191    10.1 (17.7)  1,064           28.9
memory pins                     53     -8.6         none            n/a
other, register to register     9      21.4         911             41.2
scan enables                    4      n/a          none            n/a
==============================  =====  ===========  ==============  ======

The causes, read from the paths:

- Scan inputs cross clock leaves, 100% of the endpoints. At the top a chain
  crossed 410 to 494 leaves, and neighbours in a chain often part near the
  root, so the 5% derates count on most of the 370 ps of insertion.
- Port inputs launch at the mean arrival with no minimum delay, and the
  capture register sits 10 ps (slice) and 29 ps (top) later by the derated
  tree. At the top the input registers are behind a gate that the tree
  reaches 31 ps after the mean.
- Memory pins need 50 ps of hold, and the memories are clocked only about
  50 ps ahead of the registers that drive them.
- At the top most of the other class sits at the return registers beside
  the slices, whose outputs launch from the slices' own trees.

Clock
-----

==========================================  ===============  ================
figure (SS, func mode)                      slice            top
==========================================  ===============  ================
insertion at flip-flops, min/mean/max (ps)  165.5/172.3/     355.1/370.2/
                                            179.5            381.2
insertion at memory or slice clock pins     114.2 to 137.4   196.6 to 204.6
skew by the tree (ps)                       14.0             26.1
skew by the timer, 5% derates (ps)          41.3             77.2
levels                                      5                9
tree buffers                                112              1,262
clock wire (um)                             3,777            46,724
clock power (tree, gates, flip-flops'       4.34             10.83
internal power, mW)
==========================================  ===============  ================

At the top the slices' pins are reached through 3 levels at about 200 ps,
and the top's registers are then delayed to about 370 ps to meet the
slices' own insertion, through up to 9 levels. That insertion is what the
derates scale, on every hold path that leaves a common branch near the root.
