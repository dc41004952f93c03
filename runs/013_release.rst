Release 1.2
===========

Release 1.2 is built from commit 897b1d3. It adds spare cells to both levels
(*Spare cells*) and keeps the outlines, grids and bump rows of release 1.1.
In a clean checkout of commit 8faf708, ``make record`` rebuilt both levels
from their sources to GDS and ran the sign-off command's own record runs
(slice, then top, 38 minutes). The record was committed as 897b1d3, whose
only other change is ``signoff/pending``, and ``make signoff`` then ran in
the same checkout at 897b1d3. It found every layout up to date and ran the
whole sign-off of each level, the project's own checks and the hand-off (55
minutes, with the release runs beside it). The release runs used the same
layouts with their own output folders.

``make signoff``
----------------

=====================================  ========================================
step                                   result
=====================================  ========================================
whole sign-off, ``aps_slice``          SIGNOFF PASS, 29 checks
floorplan check, routed slice          passed: 56.2%, chains of 572, 572, 572,
                                       571, SLVT 7.8%, 16 clusters of spares,
                                       farthest logic cell 18.1 um
scan shift, slice                      SCAN PASS, 2,287 flip-flops on 4 chains,
                                       0 model errors
whole sign-off, ``aps``                SIGNOFF PASS, 30 checks
flat timing                            setup +17.3 ps at SS, hold +7.8 ps at FF
                                       in func; shift met
scan shift, top                        SCAN PASS, 31,695 flip-flops on 36
                                       chains, 0 model errors
equivalence of the routed top          1,752 of 1,752 compare points proved
four-state testbench                   12 of 12 runs passed
random-start testbench                 8 of 8 runs passed
hand-off read-back                     18 sessions passed
=====================================  ========================================

The release runs on the same layouts::

    signoff run signoff/aps_slice.toml --release --out build/signoff_release/aps_slice
    SIGNOFF PASS aps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/aps.toml --release --out build/signoff_release/aps
    PASS  drc          3 of 3 items passed, 2424 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aps: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports mark the runs as release runs. ``signoff/pending`` holds only
the project's own rows for the hold buffer counts, which the command does
not judge.

The digests of each level's final DEF and GDS are in
``runs/release_1.2.sha256``. The GDS is written without time stamps, so a
rebuild of the same layout gives the same bytes, and the change of release
1.3 starts only from layouts that match them.

==============================  =====================  =====================
figure                          ``aps_slice``          ``aps``
==============================  =====================  =====================
die                             117.288 x 96.12 um     482.112 x 238.68 um
setup at SS (sign-off)          +25.4 ps (1.1: +25.4)  +25.1 ps (1.1: +24.8)
hold at FF (sign-off)           +10.7 ps (1.1: +11.4)  +7.7 ps (1.1: +5.1)
drop VDD, VSS                   0.71%, 0.72%           1.54%, 1.57%
power at the workload           30.6 mW                261.8 mW
cells (placed)                  16,284 (1.1: 15,906)   53,461 (1.1: 51,442)
spare cells with ties           176                    1,120
hold buffers                    300 (1.1: 273)         3,139 (1.1: 2,883)
utilisation (own check)         56.2% (1.1: 55.8%)
SLVT share                      7.8% (1.1: 10.3%)      11.4% (1.1: 12.9%)
==============================  =====================  =====================

Not checked: DRC at the top ran on 236 of the 1,176 windows that the command
draws, and the memories are empty cells in the GDS. The hold buffer bars of
release 1.1 are missed (*Spare cells*).
