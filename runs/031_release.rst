Release 4.0
===========

Release 4.0 is built from commit da35feb. It adds the column derivative,
release 3.0's RTL, testbench, cases and timing grade laid out for a tall slot
as the levels ``aps_col_slice`` and ``aps_col`` (run records *Column slice*
and *Column top*), and keeps release 3.0's levels as released.
``signoff run --record`` wrote the column levels' rows of
``runs/signoff.csv`` from a whole sign-off run of each (both SIGNOFF PASS).
In clean checkouts of the commit, each with an empty home folder, ``make
signoff`` then rebuilt release 3.0's levels to their release digests and
signed them off, and ``make column-signoff`` rebuilt and signed off the
column levels with the project's checks on them and the hand-off. The
release runs used the column layouts of that checkout with their own output
folders.

First attempt
-------------

The first clean ``make column-signoff``, of commit 937908a, passed every
step up to the hand-off and stopped at the column slice's SDC, where line 30
of ``flow/handoff/write_sdc.tcl`` called ``corner_libs``, a procedure of the
top's configuration that the slice's does not have::

    make[2]: *** [flow/handoff/handoff.mk:78: build/aps_col_handoff/aps_slice/aps_slice_func.sdc] Error 1

The hand-off script named the view's level (``aps_slice``) in the same
variable that the slice's configuration sets to the build's level
(``aps_col_slice``), so it took the slice for a top. Release 3.0's levels
carry the module's name as their level, which is why ``make signoff`` of the
same commit passed its hand-off. The script now keeps the two names apart.
The hand-off of that checkout then passed (18 read-back sessions), and both
targets were run again from clean checkouts of the fixed commit.

``make signoff``
----------------

Clean checkout of da35feb, 58 minutes beside the column run:

=====================================  ========================================
step                                   result
=====================================  ========================================
whole sign-off, ``aps_slice``          SIGNOFF PASS, 29 checks
floorplan check, routed slice          passed: 56.3%, chains of 572, 572, 572,
                                       571, 16 clusters of spares, farthest
                                       logic cell 18.5 um from one
memory clock pins, routed slice        5 pins passed at SS, TT and FF
scan shift, slice                      SCAN PASS, 2,287 flip-flops on 4 chains
whole sign-off, ``aps``                SIGNOFF PASS, 30 checks
top floorplan check                    passed: 2.020, 607 signal ports, 40
                                       clusters of spares, 1,288 tree buffers
flat timing                            setup +14.9 ps at SS, hold +9.3 ps at
                                       FF in func; shift met; every launch
                                       into the slices 3.5 to 6.6 ps above
                                       its minimum in both modes
scan shift, top                        SCAN PASS, 31,675 flip-flops on 36
                                       chains, 0 model errors
equivalence, routed top against RTL    1,752 of 1,752 compare points proved
release 3.0's digests                  DEF and GDS of both levels: OK
four-state testbench                   12 of 12 runs passed
random-start testbench                 8 of 8 runs passed
hand-off read-back                     18 sessions passed
=====================================  ========================================

Release 3.0's layouts are the bytes of its release.

``make column-signoff``
-----------------------

Clean checkout of da35feb, 58 minutes:

=====================================  ========================================
step                                   result
=====================================  ========================================
whole sign-off, ``aps_col_slice``      SIGNOFF PASS, 29 checks
floorplan check, routed slice          passed: 56.2%, chains of 572, 572, 572,
                                       571, 16 clusters of spares, farthest
                                       logic cell 18.6 um from one
memory clock pins, routed slice        5 pins passed at SS, TT and FF
scan shift, slice                      SCAN PASS, 2,287 flip-flops on 4 chains
whole sign-off, ``aps_col``            SIGNOFF PASS, 30 checks (the levels
                                       check reads the column slice's run)
top floorplan check                    passed: 2.013, 607 signal ports, 40
                                       clusters of spares, 757 tree buffers
flat timing                            setup +12.5 ps at SS, hold +11.7 ps at
                                       FF in func; shift met; every launch
                                       into the slices 0.2 to 10.2 ps above
                                       its minimum in both modes
scan shift, top                        SCAN PASS, 31,675 flip-flops on 36
                                       chains, 0 model errors
equivalence, routed top against RTL    1,752 of 1,752 compare points proved
four-state testbench                   12 of 12 runs passed
random-start testbench                 8 of 8 runs passed
hand-off read-back                     18 sessions passed
=====================================  ========================================

The record check of both sign-off runs compared the figures with the rows
of ``runs/signoff.csv`` and passed.

The release runs on the column layouts::

    signoff run signoff/aps_col_slice.toml --release --out build/signoff_release/aps_col_slice
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aps_col_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/aps_col.toml --release --out build/signoff_release/aps_col
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS aps_col: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports mark the runs as release runs, and ``signoff/pending`` is
empty.

Figures
-------

=========================================  ==============  ==============  ==============
figure (sign-off)                          release 3.0     release 4.0     bar of 4.0
=========================================  ==============  ==============  ==============
period                                     800 ps          800 ps          800 ps
die, um                                    482.112 x       240.408 x       120,000 um2,
                                           238.68          483.84          1.8 to 2.2
power at the workload, slice               26.96 mW        26.86 mW        27.8 mW
power at the workload, whole block         231.25 mW       229.93 mW       238.2 mW
hold buffers, slice                        95              62              150
hold buffers, top                          773             1,307           1,569
clock tree buffers, top                    1,288           757             900
slice setup at SS, hold at FF              +33.2, +11.5    +21.5, +12.0    +10, +5
top setup at SS, hold at FF                +27.7, +8.9     +18.5, +7.7     +10, +5
flat setup at SS, hold at FF               +14.9, +9.3     +12.5, +11.7    +10, +5
drop, slice VDD and VSS                    0.19%, 0.18%    0.17%, 0.15%    0.95%
drop, top VDD and VSS                      1.36%, 1.38%    1.29%, 1.07%    1.90%
SLVT share, slice and top                  10.2%, 8.7%     8.7%, 7.7%      25%
cells, slice and top (routed)              16,215, 51,081  16,152, 51,379
=========================================  ==============  ==============  ==============

Every bar of release 4.0 is met. The mission figures are those of release
3.0: 1.0 samples a lane a cycle, bank latency 13 with a spread of 0, loop
latency 27.

Not checked: the memories' timing and power rest on their typical-only view,
DRC at the top ran on the windows that sign-off samples, and the fall of
``scan_en`` before a capture edge is timed only in the slice's flow, at the
top by no run.
