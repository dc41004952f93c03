Release 2.1
===========

Release 2.1 is built from commit 13e5449. Against release 2.0 (commit
ea61f2b) it carries the correlation store's own clock gate, the slice's
minimum input delays from the top's launch, hold repair that leaves the ends
that meet its margin, the slice views' clock fix for a gate on the port's
net, and flat timing in sign-off's frame for the top's ports (run record
*Memory clock gates*). The testbench and its cases are release 1.3's.
``make record`` wrote ``runs/signoff.csv`` from a whole sign-off run of each
level (both SIGNOFF PASS). ``make signoff`` in a clean checkout of the
commit, with an empty home folder, then rebuilt both levels from their
sources to the same DEF bytes as those record runs, signed them off and ran
the project's checks and the hand-off (40 minutes). The release runs used the
same layouts with their own output folders. CI (``.ci/run`` on a clean clone
with an empty home folder) passed on the commit in 11.7 minutes.

``make signoff``
----------------

=====================================  ========================================
step                                   result
=====================================  ========================================
whole sign-off, ``aps_slice``          SIGNOFF PASS, 28 checks (the lock check
                                       has nothing to compare in a clean
                                       checkout)
floorplan check, routed slice          passed: 55.8%, chains of 572, 572, 572,
                                       571, 16 clusters of spares, farthest
                                       logic cell 18.4 um from one
scan shift, slice                      SCAN PASS, 2,287 flip-flops on 4 chains
whole sign-off, ``aps``                SIGNOFF PASS, 29 checks
flat timing                            setup +21.0 ps at SS, hold +6.7 ps at
                                       FF in func; shift met
scan shift, top                        SCAN PASS, 31,675 flip-flops on 36
                                       chains, 0 model errors
equivalence, routed top against RTL    1,752 of 1,752 compare points proved
four-state testbench                   12 of 12 runs passed
random-start testbench                 8 of 8 runs passed
hand-off read-back                     18 sessions passed
=====================================  ========================================

The release runs on the same layouts::

    signoff run signoff/aps_slice.toml --release --out build/signoff_release/aps_slice
    SIGNOFF PASS aps_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff run signoff/aps.toml --release --out build/signoff_release/aps
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aps: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both reports mark the runs as release runs, and ``signoff/pending`` is
empty.

Figures
-------

=========================================  ==============  ==============  ==============
figure (sign-off)                          release 2.0     release 2.1     bar of 2.1
=========================================  ==============  ==============  ==============
power at the workload, slice               29.77 mW        24.73 mW        26.0 mW
power at the workload, whole block         252.63 mW       211.22 mW       223.0 mW
hold buffers, slice                        283             86              150
hold buffers, top                          1,247           691             1,569
slice setup at SS, hold at FF              +26.1, +11.2    +26.3, +6.1     +20, +5
top setup at SS, hold at FF                +33.4, +11.4    +35.3, +5.4     +20, +5
flat setup at SS, hold at FF               +13.6, +11.5    +21.0, +6.7     +10, +5
drop, slice VDD and VSS                    0.71%, 0.72%    0.18%, 0.16%    0.95%
drop, top VDD and VSS                      1.50%, 1.53%    1.24%, 1.27%    1.90%
SLVT share, slice and top                  6.2%, 4.2%      6.1%, 4.6%      25%
clock slew at TT, slice and top            40.3, 36.1 ps   42.4, 39.9 ps   60 ps
cells, slice and top (placed)              16,036, 52,836  15,761, 51,352
=========================================  ==============  ==============  ==============

Every bar of release 2.1 is met, and ``signoff/pending`` is empty. The
memories' clock pins take 10.04 mW a slice (15.15 mW in release 2.0) and
80.3 mW in the block (121.2 mW). The mission figures are unchanged: 1.0
samples a lane a cycle, bank latency 13 with a spread of 0, loop latency 27.
The slice's utilisation is 55.8% (56.0%), since it has 197 fewer hold
buffers.

Commit 84bba62 adds the memory clock check (``make slice-memory-clocks``) to
``make signoff``. ``make signoff`` of that commit in a clean checkout passed
as well (42 minutes), with the same layouts and all five memory clock pins
within their limits at each corner, and CI passed on it in 13.4 minutes.

Not checked in this build: the memories' clock pins' slew, which no check of
the project's read at the commit (``make slice-memory-clocks`` reads it
since), and the flat launch figures against the slice's minima, which only
the boundaries' flat hold covers.
