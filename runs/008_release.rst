Release 1.0
===========

Release 1.0 is built from commit f90cd9d. ``make signoff`` in a clean checkout
of that commit rebuilt both levels from their sources to GDS, ran the whole
sign-off of each and the project's own checks, and wrote the hand-off views
(29 minutes on this machine). The sign-off command was then run on the same
layouts with its release bars, at which nothing may be open.

Shared procs
------------

Before this release the two levels' flows moved their repeated work into
shared files: ``flow/common/scan.tcl`` (flip-flop swap, chain stitch),
``flow/common/eco.tcl`` (the routed repair's cell snapshot and wire clearing,
and the removal of cells that drive nothing), ``flow/common/scan_order.tcl``
(chain order by clock leaf) and one GDS merge for both levels
(``flow/common/gds.py``). The move was proven by rebuilding both levels from an
empty build folder before and after it, first on the first pass's layouts and
again on the shrunk ones. Every DEF, netlist and SPEF was identical, and so
was every slack line. The GDS files differ only in the dates that the merge
writes into them. On the shrunk layouts (sha256, first 16 digits)::

    build/aps_slice/final.def  11e12828a60ac53a  before and after
    build/aps/final.def        9b2df295abbd8e0f  before and after

A second build of the unchanged flow also gave the same files, so the flow
repeats exactly at its pinned thread counts (eight for the slice, four for
the top). The merge's own checks had ended with status 0 on a failure; they now
stop make.

Results
-------

``make signoff`` (excerpts in ``runs/aps_slice_signoff.txt`` and
``runs/aps_signoff.txt``)::

    SIGNOFF PASS aps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aps: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat: slow-func: setup 16.8 ps (tns 0.0), hold 24.9 ps (tns 0.0)
    flat: slow-shift: setup 4128.8 ps (tns 0.0), hold 24.9 ps (tns 0.0)
    flat: fast-func: setup 210.8 ps (tns 0.0), hold 7.7 ps (tns 0.0)
    flat: fast-shift: setup 4322.8 ps (tns 0.0), hold 7.7 ps (tns 0.0)
    31319 flip-flops on 36 chains
    SCAN PASS
    read-back: 18 sessions passed

The floorplan check on the routed slice read 55.9% utilisation, four chains
of 564, 564, 564 and 563 flip-flops and 10.4% SLVT, and the four-state and
random-start testbenches passed every run.

The release runs on the same layouts::

    signoff run signoff/aps_slice.toml --release
    SIGNOFF PASS aps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/aps.toml --release
    PASS  drc          3 of 3 items passed, 1050 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aps: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports mark the runs as release runs, and no item is open, since the
project keeps no ``signoff/pending`` file.

=============================  =====================  =====================
figure                         ``aps_slice``          ``aps``
=============================  =====================  =====================
die                            109.89 x 102.60 um     452.52 x 260.28 um
die area                       11,275 um2             117,782 um2
setup at SS (sign-off)         +29.8 ps               +24.4 ps
hold at FF (sign-off)          +10.8 ps               +7.5 ps
drop VDD, VSS                  0.69%, 0.58%           1.42%, 1.52%
power at the workload          30.6 mW                260.8 mW
cells (placed)                 16,094                 51,125
=============================  =====================  =====================

Not checked: the memories' timing and power rest on their typical view and
the specification's figures, so every slack, power and drop figure is an
estimate. DRC ran on the windows that sign-off samples (36 of the slice's 121,
249 of the top's 1,242). The memories are empty cells in the GDS.
