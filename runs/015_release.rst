Release 1.3
===========

Release 1.3 is built from commit f99d1b1. It is release 1.2's layout with
the top's status clear made write-one-to-clear in the metal layers
(*Status clear by a metal-only change*). ``make signoff`` in a clean checkout
of that commit rebuilt the slice and the top of release 1.2 from their
sources, found both equal to the digests that release 1.2 recorded, made the
change, and ran the whole sign-off of each level, the change's own
configuration and the project's checks on all of them, then wrote the
hand-off views of both releases (68 minutes, with the release runs
beside it). The release runs used the same layouts with their own output
folders.

``make signoff``
----------------

=====================================  ========================================
step                                   result
=====================================  ========================================
whole sign-off, ``aps_slice``          SIGNOFF PASS, 29 checks
floorplan check, routed slice          passed: 56.2%, chains of 572, 572, 572,
                                       571, 16 clusters of spares
scan shift, slice                      SCAN PASS, 2,287 flip-flops on 4 chains
whole sign-off, ``aps`` (1.2 top)      SIGNOFF PASS, 30 checks
flat timing, 1.2 top                   setup +17.3 ps at SS, hold +7.8 ps at FF
scan shift, 1.2 top                    SCAN PASS, 31,695 flip-flops on 36
                                       chains
equivalence, 1.2 top                   1,752 of 1,752 compare points proved
digests of release 1.2                 all four equal
whole sign-off, ``aps_eco`` (1.3 top)  SIGNOFF PASS, 31 checks, frozen
                                       13 of 13
flat timing, 1.3 top                   setup +6.4 ps at SS, hold +7.8 ps at FF
                                       in func; shift met
scan shift, 1.3 top                    SCAN PASS, 31,695 flip-flops on 36
                                       chains, 0 model errors
equivalence, 1.3 top, new RTL          1,752 of 1,752 compare points proved
mask list                              no base layer differs; M2, V1, V2, M3,
                                       V3, M4, V4 and M5 change
four-state testbench                   12 of 12 runs passed
random-start testbench                 8 of 8 runs passed
hand-off read-back, 1.2 and 1.3        18 sessions each passed
=====================================  ========================================

The release runs on the same layouts::

    signoff run signoff/aps_slice.toml --release --out build/signoff_release/aps_slice
    SIGNOFF PASS aps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/aps_eco.toml --release --out build/signoff_release/aps_eco
    PASS  frozen       13 of 13 items passed, 255 s
    PASS  drc          3 of 3 items passed, 1739 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aps_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both reports mark the runs as release runs. ``signoff/pending`` holds only
the project's own rows for the hold buffer counts, which the command does
not judge.

==============================  =====================  =====================
figure                          ``aps_slice``          ``aps`` (1.3)
==============================  =====================  =====================
setup at SS (sign-off)          +25.4 ps               +24.2 ps
hold at FF (sign-off)           +10.7 ps               +7.7 ps
flat setup at SS, hold at FF    both levels together   +6.4 ps, +7.8 ps
drop VDD, VSS                   0.71%, 0.72%           1.54%, 1.57%
power at the workload           30.6 mW                261.9 mW
cells (placed)                  16,284                 53,461
spare cells free                160                    927 (73 used)
hold buffers                    300                    3,139
==============================  =====================  =====================

Not checked: DRC at the top ran on the 236 windows of 1,176 that the command
draws, and the memories are empty cells in the GDS. The hold buffer bars of
release 1.1 are missed (*Spare cells*).
