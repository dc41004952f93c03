Release 2.0
===========

Release 2.0's first build is commit 44dec19. The release now stands at
commit ea61f2b (run record *Release 2.0, second build*). It is a new base:
release 1.3's status clear in the sources, the registers that hold for many
cycles behind clock gates, both levels laid out again with the clock tree,
scan order and hold repair of run record *Clock tree, scan order and hold
repair*, and the power recovery of run record *Power recovery*. ``make
record`` wrote ``runs/signoff.csv`` from a whole sign-off run of each level
(both SIGNOFF PASS). ``make signoff`` in a clean checkout of the commit,
with an empty home folder, then rebuilt both levels from their sources to
the same DEF bytes as those record runs, signed them off and ran the
project's checks and the hand-off (47 minutes). The release runs used the
same layouts with their own output folders.

``make signoff``
----------------

=====================================  ========================================
step                                   result
=====================================  ========================================
whole sign-off, ``aps_slice``          SIGNOFF PASS, 29 checks
floorplan check, routed slice          passed: 56.0%, chains of 572, 572, 572,
                                       571, 16 clusters of spares, farthest
                                       logic cell 18.4 um from one
scan shift, slice                      SCAN PASS, 2,287 flip-flops on 4 chains
whole sign-off, ``aps``                SIGNOFF PASS, 30 checks
flat timing                            setup +7.3 ps at SS, hold +9.0 ps at FF
                                       in func; shift met
scan shift, top                        SCAN PASS, 31,675 flip-flops on 36
                                       chains, 0 model errors
equivalence, routed top against RTL    1,752 of 1,752 compare points proved
four-state testbench                   12 of 12 runs passed
random-start testbench                 8 of 8 runs passed
hand-off read-back                     18 sessions passed
=====================================  ========================================

The release runs on the same layouts::

    signoff run signoff/aps_slice.toml --release --out build/signoff_release/aps_slice
    SIGNOFF PASS aps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/aps.toml --release --out build/signoff_release/aps
    PASS  drc          3 of 3 items passed, 1205 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aps: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports mark the runs as release runs. ``signoff/pending`` holds only
the project's own rows, which the command does not judge: the hold buffer
counts of both levels, the slice's power and flat setup, four bars of
release 2.0 that are missed.

Figures
-------

=========================================  ==============  ==============
figure (sign-off)                          release 1.3     release 2.0
=========================================  ==============  ==============
slice setup at SS, hold at FF              +25.4, +10.7    +26.1, +11.2
                                           ps              ps
top setup at SS, hold at FF                +24.2, +7.7 ps  +24.4, +8.8 ps
flat setup at SS, hold at FF               +6.4, +7.8 ps   +7.3, +9.0 ps
power at the workload, slice               30.65 mW        29.77 mW
power at the workload, whole block         261.9 mW        252.3 mW
drop, slice VDD and VSS                    0.71%, 0.72%    0.71%, 0.72%
drop, top VDD and VSS                      1.54%, 1.57%    1.50%, 1.53%
hold buffers, slice and top                300, 3,139      283, 1,661
SLVT share, slice and top                  7.8%, 11.4%     6.2%, 5.0%
cells, slice and top (placed)              16,284, 53,461  16,036, 53,222
clock slew at TT, slice and top            n/a             40.3, 37.6 ps
=========================================  ==============  ==============

The worst flat setup path is the func-mode path from the top's
``scan_in[30]`` port into a slice's chain. The chains of release 2.0 are
walked down the tree and end beside their scan outputs, but a chain's first
flip-flop is where its stretch of the walk starts, which can be across the
slice from its ``scan_in`` pin. Every functional crossing of the slice
boundary keeps 327.9 ps of setup or more at SS.

After the release layouts we tried three ways to mend that path, each
through the slice and the top to flat timing:

==============================================  ==============  ==============  ==================
trial                                           scan input      flat setup at   hold buffers,
                                                path at SS      SS, worst       slice and top
==============================================  ==============  ==============  ==================
release 2.0                                     +7.3 ps         +7.3 ps         283, 1,661
chains that also start beside their scan        +46.8 ps        -10.1 ps        277, 1,563
inputs (the flip-flop nearest it first)         
slice scan ports budgeted at 500 ps in func     +42.8 ps        +3.1 ps         n/a
mode, as the top's scan pins deliver them
both                                            +48.5 ps        -8.3 ps, hold   n/a
                                                                -3.4 ps at FF
==============================================  ==============  ==============  ==================

Each mends the scan input path, and in each the top, laid out again around
the new slice, then sets flat setup at its ``m_axis`` outputs (from the
output FIFO's registers to the east edge). None is in the release, and the
bar stands in ``signoff/pending``.
