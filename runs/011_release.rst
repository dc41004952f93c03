Release 1.1
===========

Release 1.1 is built from commit a1454f4. It puts the top at 2:1
(*Slice at the 2:1 outline*, *Top at the 2:1 outline*), adds testbench checks
that catch the mutants that release 1.0 argued away, cleans the start of the
scan shift test, and proves the routed top against its RTL. ``make signoff``
in a clean checkout of that commit rebuilt both levels from their sources to
GDS, ran the whole sign-off of each and the project's own checks, and wrote
the hand-off views (35 minutes on this machine). The sign-off command was
then run on the same layouts with its release bars, at which nothing may be
open. Release 1.0 still rebuilds from commit f90cd9d (*Release 1.0*).

``make signoff``
----------------

=====================================  ========================================
step                                   result
=====================================  ========================================
whole sign-off, ``aps_slice``          SIGNOFF PASS, 29 checks
floorplan check, routed slice          passed: 55.8%, chains of 564, 564, 564,
                                       563, SLVT 10.3%
scan shift, slice                      SCAN PASS, 2,255 flip-flops on 4 chains,
                                       0 model errors
whole sign-off, ``aps``                SIGNOFF PASS, 30 checks
flat timing                            setup +11.8 ps at SS, hold +6.2 ps at FF
                                       in func; shift met
scan shift, top                        SCAN PASS, 31,319 flip-flops on 36
                                       chains, 0 model errors
equivalence of the routed top          1,752 of 1,752 compare points proved
four-state testbench                   12 of 12 runs passed
random-start testbench                 8 of 8 runs passed
hand-off read-back                     18 sessions passed
=====================================  ========================================

The release runs on the same layouts::

    signoff run signoff/aps_slice.toml --release
    SIGNOFF PASS aps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/aps.toml --release
    PASS  drc          3 of 3 items passed, 1168 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aps: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports mark the runs as release runs, and no item is open, since the
project keeps no ``signoff/pending`` file.

=============================  =====================  =====================
figure                         ``aps_slice``          ``aps``
=============================  =====================  =====================
die                            117.288 x 96.12 um     482.112 x 238.68 um
die area                       11,274 um2             115,070 um2
ratio                                                 2.02:1
setup at SS (sign-off)         +25.4 ps               +24.8 ps
hold at FF (sign-off)          +11.4 ps               +5.1 ps
drop VDD, VSS                  0.71%, 0.72%           1.53%, 1.57%
power at the workload          30.5 mW                260.1 mW
cells (placed)                 15,906                 51,442
hold buffers                   273                    2,883
mutants, all and control       29 of 30, 20 of 20     30 of 30, 20 of 20
=============================  =====================  =====================

Not checked: the memories' timing and power rest on their typical view and
the specification's figures, so every slack, power and drop figure is an
estimate. DRC ran on the windows that sign-off samples (36 of the slice's 120
and 236 of the top's 1,176). Two more draws at the top passed on the same
layout, each of 236 windows that may overlap the others::

    signoff run signoff/aps.toml --only drc --seed 1 --out build/signoff_drc/seed1
    PASS  drc          3 of 3 items passed, 1720 s
    signoff run signoff/aps.toml --only drc --seed 2 --out build/signoff_drc/seed2
    PASS  drc          3 of 3 items passed, 1682 s

The top's equivalence proof holds ``scan_en`` low, and shift mode is covered
by the scan shift test alone.
