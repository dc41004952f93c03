Top at the 2:1 outline
======================

The top of release 1.0 was 452.52 x 260.28 um, 1.74:1, against the
specification's rectangle of about 2:1, and no check measured the ratio. The
floorplan check of the top (``check_macros`` in ``flow/top/checks.tcl``) now
holds the die's width over its height to 1.90 to 2.10. On the routed top of
release 1.0 it stops the run::

    macros: die 452.52 x 260.28 um, 1.739:1
    macros: the die's width over its height is 1.739, outside 1.90 to 2.10
    Error: ratio_check.tcl, 4 macros: 1 faults

The new outline comes from the spine's lengthwise traffic and the slice's
shape (specification, Floorplan, and *Slice at the 2:1 outline*). With the
slice at 117.288 x 96.12 um the die is four slices and three 4.32 um channels
wide and two slices and the spine tall. We derived a spine of 172 rows
(46.44 um) from the fullest cut of release 1.0, and tried the row counts
either side of it, 164 and 180, which keep the upper row on the M4 track
pitch. Each shape ran from the floorplan through global routing and its
repair on the same slice views, and was judged there.

Shapes tried
------------

Setup is at SS with ``scan_en`` low, with the scan flip-flops and clock gates
in, on wires estimated from the placement (placement) or from the global
routes (global route, before and after the repair on global routes). The cut
is the fullest layer at the fullest cut, M4 east of the centre. All three ran
with the setup repair's margin at 20 ps (see below).

=========================  ==================  ==================  ==================
figure                     164 rows            172 rows            180 rows
=========================  ==================  ==================  ==================
spine                      44.28 um            46.44 um            48.60 um
die                        482.11 x 236.52 um  482.11 x 238.68 um  482.11 x 240.84 um
die area                   114,029 um2         115,070 um2         116,112 um2
ratio                      2.04:1              2.02:1              2.00:1
setup, placement           +22.1 ps            +24.4 ps            +30.1 ps
global route overflow      1 track left        none left           none
tightest spot              110%                106%                109%
setup, global route        -88.8 / -10.8 ps    -19.7 / -5.0 ps     -19.1 / +14.9 ps
M4 at the east cut         387 of 922 (42%)    405 of 967 (42%)    418 of 1,012 (41%)
setup, routed (flow)       +2.6 ps             +7.0 ps             +21.3 ps
hold buffers               3,177               2,883               3,319
=========================  ==================  ==================  ==================

- 164 rows kept one track of overflow after global routing's own passes and
  lost setup at every stage, so it was dropped.
- 180 rows gave the most setup, but 3,319 hold buffers, over the 3,234 of
  release 1.0 that this outline must not exceed, and 1,042 um2 more die.
- 172 rows met every bar and is the outline of this release.

The global router reported two tracks of overflow on two gcell edges after
its first passes on the 172-row spine, and none after the repair's
incremental route. The tightest spot of all three lies at the lower row's
port edge near the centre (about 205, 100 um), where slice 6's inputs enter,
and detailed routing ended with no marker there.

Setup margin
------------

With the repair's margin at 5 ps, as in release 1.0, the 172-row spine
reached +5.4 ps at the routed repair where release 1.0 had +16.8 ps. The
worst paths were the tracker's gain product (``u_tracker.read_kp`` to
``u_tracker.scaled_phase_term``) and the first stage of its angle
(``u_tracker.u_cordic.g_stage[0]``). The tracker stands in a lower and
longer stretch of the spine than before (x = 138.7 to 260.6 um, y = 103.4 to
134.2 um, where it was 107 um long and 39 um tall). A margin of 20 ps gained
2.6 ps there, and on the same placement the hold buffers fell from 3,157 to
2,883, so the margin stays at 20 ps. Sign-off, with its own derates, reads
the worst setup at +24.8 ps.

Power grid and feed points
--------------------------

The die is 238.68 um tall, which leaves room for eleven rows of bumps 21.6 um
apart with their 16 um pads on the die, where release 1.0 had twelve. The
feed point generator (``flow/top/feeds.tcl``) now takes as many rows as fit,
in an odd count, alternating from VSS at both edges, so VSS has six rows and
VDD five (330 and 275 points). The grid itself is unchanged. The slice
straps' pitch search settled on 5.4 um.

Results
-------

=============================  ===================  ===================
figure                         release 1.0          this run
=============================  ===================  ===================
die                            452.52 x 260.28 um   482.11 x 238.68 um
die area                       117,782 um2          115,070 um2
ratio                          1.74:1               2.02:1
spine                          55.08 um             46.44 um
utilisation of the spine rows  36.3%                41.0%
channels as placed             4.35, 4.302, 4.302   4.344, 4.296, 4.296
cells (placed, top)            51,125               51,442
hold buffers                   3,234                2,883
WNS, sign-off SS               +24.4 ps             +24.8 ps
TNS                            0                    0
hold, sign-off FF              +7.5 ps              +5.1 ps
flat setup SS, hold FF         +16.8, +7.7 ps       +11.8, +6.2 ps
global route overflow          0                    0
tightest spot                  101%                 106%
router markers                 0                    0
drop on VDD, sign-off          1.42%                1.53%
drop on VSS, sign-off          1.52%                1.57%
power at the workload          260.8 mW             260.1 mW
SLVT                           8.1%                 12.9%
=============================  ===================  ===================

The spine's cuts after global routing (``build/aps/route.log``)::

    route: spine cut west (x = 120.5 um): M2 188 of 1038 (18%) M4 276 of 967 (29%) M6 148 of 636 (23%), 612 nets
    route: spine cut centre (x = 241.1 um): M2 365 of 1038 (35%) M4 359 of 967 (37%) M6 216 of 636 (34%), 940 nets
    route: spine cut east (x = 361.6 um): M2 254 of 1038 (24%) M4 405 of 967 (42%) M6 245 of 636 (39%), 904 nets

Flat timing of both routed levels with their extracted parasitics
(``make top-flat``) reads::

    flat: slow-func: setup 11.8 ps (tns 0.0), hold 20.3 ps (tns 0.0)
    flat: slow-shift: setup 4123.8 ps (tns 0.0), hold 20.3 ps (tns 0.0)
    flat: fast-func: setup 196.4 ps (tns 0.0), hold 6.2 ps (tns 0.0)
    flat: fast-shift: setup 4308.4 ps (tns 0.0), hold 6.2 ps (tns 0.0)

The worst flat setup path runs from a slice's scan output to its top port
(boundary ``scan_out``, +11.8 ps), since the die is 30 um wider and the slices'
scan outputs leave on the nearer end of the spine. The slices' scan ports are
timed at the functional period too, since the slice's view keeps its scan
arcs whatever ``scan_en`` holds.

The first whole ``signoff run signoff/aps.toml`` on this layout passed every
check but ``levels``, which failed with the slice's ``record``, and its own
``record``::

    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       17 of 20 items passed, 0 s
            fail core_area_um2: 21348, recorded as 23947 (within 479)
            fail die_area_um2: 1.1507e+05, recorded as 1.1778e+05 (within 2.36e+03)
            fail wire_length_um: 4.7941e+05, recorded as 4.6793e+05 (within 9.36e+03)

``make record`` now accepts a top whose only other failure is ``levels``
when the slice's run failed on ``record`` alone, and wrote
``runs/signoff.csv`` from the two runs. ``make signoff`` in a clean checkout
of commit a1454f4 then rebuilt both levels in 35 minutes and passed both
whole runs (``runs/aps_signoff.txt``, ``runs/aps_slice_signoff.txt``), flat
timing, the scan shift through all 36 chains, the top's equivalence proof,
the four-state and random-start testbenches and the hand-off read-back::

    PASS  drc          3 of 3 items passed, 1253 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aps: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not checked: the DRC deck ran on the windows that sign-off samples on a die
of this size. The memories' timing rests on their typical view, so every
slack is an estimate.

.. image:: aps_final.png
