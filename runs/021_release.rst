Release 2.0, second build
=========================

Release 2.0 is built from commit ea61f2b. Against its first build (commit
44dec19, run record *Release 2.0*) it carries the top's clock trunk (run
record *Clock trunk*), the recovery's hold repair held to the setup margin,
the top's recovery margin of 30 ps, and the exception on the setup of
``scan_in`` in the top's func mode (integration note, Scan). The slice's layout is the
first build's to the byte. ``make record`` wrote ``runs/signoff.csv`` from a
whole sign-off run of each level (both SIGNOFF PASS). ``make signoff`` in a
clean checkout of the commit, with an empty home folder, then rebuilt both
levels from their sources to the same DEF bytes as those record runs, signed
them off and ran the project's checks and the hand-off (43 minutes). The
release runs used the same layouts with their own output folders.

A first clean run, of commit bc49d25, also had the exception in the slice's
constraints. ``make signoff`` passed there, but CI's early sign-off of the
placed slice failed, because its chains are stitched after placement and the
exception matched no path::

    FAIL  exceptions   2 of 3 items passed, 52 s
            fail paths: 1 of 3 exceptions match no path in any mode: set_false_path at constraints/aps_slice.sdc:71

The slice now times ``scan_in`` against its own budget, its record run was
made again (10,084 timed ends, 2 exceptions), and the release was rebuilt
from commit ea61f2b. The layouts did not change.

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
flat timing                            setup +13.6 ps at SS, hold +11.5 ps at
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
    SIGNOFF PASS aps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/aps.toml --release --out build/signoff_release/aps
    PASS  drc          3 of 3 items passed, 1122 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aps: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports mark the runs as release runs. ``signoff/pending`` holds only
the project's own rows, which the command does not judge: the slice's hold
buffer count and its power, two bars of release 2.0 that are missed.

Figures
-------

=========================================  ==============  ==============
figure (sign-off)                          first build     second build
=========================================  ==============  ==============
slice setup at SS, hold at FF              +26.1, +11.2    +26.1, +11.2
                                           ps              ps
top setup at SS, hold at FF                +24.4, +8.8 ps  +33.4, +11.4
                                                           ps
flat setup at SS, hold at FF               +7.3, +9.0 ps   +13.6, +11.5
                                                           ps
power at the workload, slice               29.77 mW        29.77 mW
power at the workload, whole block         252.30 mW       252.63 mW
drop, slice VDD and VSS                    0.71%, 0.72%    0.71%, 0.72%
drop, top VDD and VSS                      1.50%, 1.53%    1.50%, 1.53%
hold buffers, slice and top                283, 1,661      283, 1,247
SLVT share, slice and top                  6.2%, 5.0%      6.2%, 4.2%
cells, slice and top (placed)              16,036, 53,222  16,036, 52,836
clock slew at TT, slice and top            40.3, 37.6 ps   40.3, 36.1 ps
=========================================  ==============  ==============

Release 2.0's bars on the top's hold buffers (at most 1,569) and on flat
setup (at least +10 ps) are now met, and their rows have left
``signoff/pending``. The whole block's power rose by 0.33 mW with the
trunk's larger tree and stays under its bar of 252.8 mW. Two bars stay
missed in the slice, which this build did not change: its power (29.77 mW
against 29.7 mW) and its hold buffers (283 against 150).

In the first build the worst flat path ran from the top's ``scan_in[30]``
port into a slice's chain. In the func mode ``scan_en`` is low and no SI pin
is read, which both levels' equivalence proofs show with ``scan_en`` held at
0 against RTL that never reads ``scan_in``, so its setup is no longer timed
there. Sign-off then takes ``scan_in`` for an asynchronous input in that
mode and finds it at the slices' pins; it is listed as a static crossing,
which sign-off prints as not verified. The worst flat path is now the
``m_axis_tvalid`` output.

Not checked: the power split's timer reads 17.9 ps on a slice's
``scan_out`` path through the slice's view, where sign-off reads 57.7 ps, and
the cause of that difference was not found. The split now compares the two
timers at sign-off's worst end, where they read 29.6 and 33.4 ps.
