Top at the frozen outline
=========================

The top's outline follows from the slice's LEF: four slices and three 4.32 um
channels wide, two slices and the 55.08 um spine tall. With the slice at
109.89 x 102.60 um (*Slice at the frozen outline*) the die is
452.52 x 260.28 um, 117,782 um2 against the specification's goal of
120,000 um2. The narrower slice takes the ratio from 1.80:1 to 1.74:1, since the
spine's height stays. Every stage from synthesis to GDS was run again (under
four minutes on four threads), and the power grid was designed again for a
margin on both rails.

Power grid
----------

Sign-off feeds each slice's current in at the middle of each of its M6 supply
pins. On the first pass's layout the worst VSS node carried 2.3 mA, of which
1.7 mA ran 1.27 um along the slice's M6 pin to the nearest VSS M7 strap, about
2.9 of the 14.0 mV there. The M7 straps stood at one pitch over the whole die,
and a slice 109.89 um wide no longer repeats at the 10.8 um strap pitch, so on
the shrunk floorplan the nearest strap of a net stood up to 5 um from a pin's
middle. The flow's estimate of the old grid on the shrunk floorplan read 2.12%
on VDD and 2.37% on VSS, over the 2% budget.

- Each slice gets M7 straps of its own, placed from the slice's corner with a
  pair centred on the middle of its M6 pins, at the widest pitch up to 5.4 um
  that keeps every strap 0.5 um clear of the pins' ends (5.208 um here). The
  top's own M7 straps stay over the spine and the channels.
- The M8 and M9 straps are 2.0 um wide, the widest that M8 allows, with a gap
  of 1.2 um. Their centres, and so the bumps, stay where they were.
- pdngen ran the M9 straps and pins 9 nm past the die at both ends, which the
  hand-off read-back found in the LEF. They are now cut back to the die.

The feed points in the sign-off configuration are now written by
``flow/top/feeds.tcl`` from the floorplan's M9 straps (``make top-feeds``,
``signoff/aps_feeds.toml``), with the bump plan unchanged: each net's bumps on
every fourth strap of that net, rows 21.6 um apart, a 16 um pad along its
strap read as five points 4 um apart. On the shrunk die VDD has 330 points and
VSS 300, since the last VSS column would stand past the east edge. The
generator gives the hand-typed table of the first pass byte for byte on that
layout.

The flow's own estimate (``make top-power``) had read 42% less than sign-off
at the slices' pins. It now takes the workload's activity from a SAIF of the
testbench's workload run on the routed netlists, the same feed points, the
platform's sheet resistances with M8 and M9 at M7's value as sign-off takes
them, and each slice's power with the specification's memory power added as
sign-off adds it. It runs in two sessions, since with the memories' Liberty
loaded the slice's drop read 1.23% instead of 0.63%.

=================================  =========  =========  =============
layout                             rail       flow       sign-off
=================================  =========  =========  =============
first pass, old grid               VDD        1.64%      1.72%
first pass, old grid               VSS        1.97%      2.00%
shrunk floorplan, old grid         VDD, VSS   2.12%,     not run
                                              2.37%
shrunk routed trial, new grid      VDD        1.42%      1.42%
shrunk routed trial, new grid      VSS        1.49%      1.52%
slice, shrunk                      VDD, VSS   0.69%,     0.69%, 0.58%
                                              0.58%
=================================  =========  =========  =============

Hold buffers
------------

``flow/common/hold_buffers.tcl`` on the first pass's routed top::

    hold buffers: functional     1994     169.2 um2
    hold buffers: no load           9       0.7 um2
    hold buffers: scan SI        1200      94.5 um2
    hold buffers: total          3203

Most of them serve two groups of ends. The input registers behind
``s_axis_tdata`` took 1,117: their clock gate stands at the far west end of the
tree, and they were clocked 31 ps after the mean arrival from which the
inputs' minimum delay of 0 ps counts. The output FIFO's entries took 649 on
their SI pins, since each entry is gated and the chain crosses from one gated
leaf to the next. The nine buffers without a load had been left behind when a
later repair moved their loads to new buffers.

- The hold margin went from 10 ps to 4 ps beyond the 8 ps of uncertainty,
  since flat timing reads the top's own paths as the top alone does. On the
  same placement a margin of 10 ps gave 3,414 buffers and 4 ps gave 3,349, so
  the margin was not the cause.
- Cells that drive nothing are now removed after every repair, at both levels
  (``remove_unloaded_cells`` in ``flow/common/eco.tcl``). On this layout the
  repair on global routes left three such buffers.
- We tried to clock the input registers' gate two buffers higher in its
  branch, about 45 ps earlier. The hold buffers rose from 3,039 to 3,937,
  since the registers behind the input registers then needed them instead,
  so the change was dropped.

On the final layout::

    hold buffers: functional     2040     168.3 um2
    hold buffers: mixed             7       0.5 um2
    hold buffers: scan SI        1187      92.0 um2
    hold buffers: total          3234

Results
-------

=============================  ===================  ===================
figure                         first pass           this run
=============================  ===================  ===================
die                            469.80 x 260.28 um   452.52 x 260.28 um
die area                       122,280 um2          117,782 um2
cells (placed, top)            50,540               51,125
hold buffers                   3,203                3,234
WNS, sign-off SS               +27.9 ps             +24.4 ps
TNS                            0                    0
hold, sign-off FF              +8.6 ps              +7.5 ps
flat setup SS, hold FF         +13.2, +8.6 ps       +16.8 ps, +7.7 ps
global route overflow          0                    0
tightest spot                  96%                  101%
router markers                 0                    0
drop on VDD, sign-off          1.72%                1.42%
drop on VSS, sign-off          2.00%                1.52%
power at the workload          261.0 mW             260.8 mW
=============================  ===================  ===================

Global routing ends with no overflow. The spine's cuts (``build/aps/route.log``)::

    route: spine cut west (x = 113.1 um): M2 212 of 1530 (14%) M4 304 of 1147 (27%) M6 149 of 860 (17%), 665 nets
    route: spine cut centre (x = 226.3 um): M2 401 of 1530 (26%) M4 417 of 1147 (36%) M6 221 of 860 (26%), 1039 nets
    route: spine cut east (x = 339.4 um): M2 332 of 1530 (22%) M4 457 of 1147 (40%) M6 261 of 860 (30%), 1050 nets

The first whole ``signoff run signoff/aps.toml`` on this layout passed every
check but ``record``, which still held the first pass's outline::

    PASS  ir           2 of 2 items passed, 701 s
    PASS  drc          3 of 3 items passed, 998 s
            note: the deck ran on 249 of the die's 1242 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       18 of 20 items passed, 0 s
            fail die_area_um2: 1.1778e+05, recorded as 1.2228e+05 (within 2.45e+03)

``make record`` then wrote ``runs/signoff.csv`` from the two levels' runs,
and ``make signoff`` in a clean checkout of commit f90cd9d rebuilt both levels
from their sources in 29 minutes and passed both whole runs
(``runs/aps_signoff.txt``, ``runs/aps_slice_signoff.txt``)::

    PASS  ir           2 of 2 items passed, 698 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aps: 30 passed; not applicable: frozen, antenna, rebuilt, faults
Flat timing on the routed netlists of both levels with their extracted
parasitics (``make top-flat``) reads::

    flat: slow-func: setup 16.8 ps (tns 0.0), hold 24.9 ps (tns 0.0)
    flat: slow-shift: setup 4128.8 ps (tns 0.0), hold 24.9 ps (tns 0.0)
    flat: fast-func: setup 210.8 ps (tns 0.0), hold 7.7 ps (tns 0.0)
    flat: fast-shift: setup 4322.8 ps (tns 0.0), hold 7.7 ps (tns 0.0)

Not checked: the DRC deck ran on the windows that sign-off samples on a die of
this size. The memories' timing rests on their typical view, so every slack is
an estimate.

.. image:: aps_final.png
