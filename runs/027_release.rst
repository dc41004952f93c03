Release 3.0
===========

Release 3.0 is built from commit da5803c. It is a speed grade of release 2.1
(commit 13e5449) at 800 ps, with release 2.1's RTL, testbench and cases, the
slice's outline and pins, and the top's outline, floorplan, bumps and clock
trunk (run records *Release 2.1 at 800 ps* and *Speed grade layouts*).
``make record`` wrote ``runs/signoff.csv`` from a whole sign-off run of each
level (both SIGNOFF PASS). ``make signoff`` in a clean checkout of the
commit, with an empty home folder, then rebuilt both levels from their
sources to the same DEF bytes as those record runs, signed them off and ran
the project's checks and the hand-off (47 minutes). The release runs used the
same layouts with their own output folders.

``make signoff``
----------------

=====================================  ========================================
step                                   result
=====================================  ========================================
whole sign-off, ``aps_slice``          SIGNOFF PASS, 28 checks (the lock check
                                       has nothing to compare in a clean
                                       checkout)
floorplan check, routed slice          passed: 56.3%, chains of 572, 572, 572,
                                       571, 16 clusters of spares, farthest
                                       logic cell 18.5 um from one
memory clock pins, routed slice        5 pins passed at SS, TT and FF
scan shift, slice                      SCAN PASS, 2,287 flip-flops on 4 chains
whole sign-off, ``aps``                SIGNOFF PASS, 29 checks
flat timing                            setup +14.9 ps at SS, hold +9.3 ps at
                                       FF in func; shift met; every launch
                                       into the slices 3.5 to 6.6 ps above
                                       its minimum in both modes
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
figure (sign-off)                          release 2.1     release 3.0     bar of 3.0
=========================================  ==============  ==============  ==============
period                                     888 ps          800 ps          800 ps
power at the workload, slice               24.73 mW        26.96 mW        28.9 mW
power at the workload, whole block         211.22 mW       231.25 mW       246.4 mW
hold buffers, slice                        86              95              150
hold buffers, top                          691             773             1,569
slice setup at SS, hold at FF              +26.3, +6.1     +33.2, +11.5    +10, +5
top setup at SS, hold at FF                +35.3, +5.4     +27.7, +8.9     +10, +5
flat setup at SS, hold at FF               +21.0, +6.7     +14.9, +9.3     +10, +5
drop, slice VDD and VSS                    0.18%, 0.16%    0.19%, 0.18%    0.95%
drop, top VDD and VSS                      1.24%, 1.27%    1.36%, 1.38%    1.90%
SLVT share, slice and top                  6.1%, 4.6%      10.2%, 8.7%     25%
cells, slice and top (routed)              15,761, 51,352  16,215, 51,081
=========================================  ==============  ==============  ==============

Every bar of release 3.0 is met. The mission figures are unchanged: 1.0
samples a lane a cycle, bank latency 13 with a spread of 0, loop latency 27.
The whole block takes 185.0 pJ a cycle against 187.8 pJ in release 2.1, so
a sample costs 1.5% less energy. The slice's utilisation is 56.3%.

Not checked: the memories' timing and power rest on their typical-only view,
DRC at the top ran on the windows that sign-off samples, and the fall of
``scan_en`` before a capture edge is timed only in the slice's flow, at the
top by no run.
