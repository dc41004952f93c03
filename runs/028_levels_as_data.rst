Levels as data
==============

The column derivative is configuration, not a copy: its slice and its top are
built by the stages that build release 3.0's, with the outline, the memory
places, the pin plan, the chain order, the port bands, the slice straps, the
spare grid, the bump plan and the trunk of each level read from the level's
own data (``flow/slice/levels`` and ``flow/top/levels``). ``make`` takes the
levels from ``SLICE_LEVEL`` and ``TOP_LEVEL`` (release 3.0's ``aps_slice``
and ``aps`` unless named), and each level has its own build folder and
sign-off configuration. What both tops' configurations share stands in
``signoff/top_common.toml``, and the slices' in ``signoff/slice_common.toml``.

Release 3.0 unchanged
---------------------

The refactor must not change release 3.0's layouts. Each stage of both
levels was rebuilt from the refactored scripts and compared byte for byte
with release 3.0's record build:

==========  ====================================================  ==========
level       DEF of each stage                                     result
==========  ====================================================  ==========
aps_slice   floorplan, macros, pins, pdn, scan, place, stitch,    identical
            cts, route, final (and the synthesized netlist)
aps         floorplan, place, scan, cts, route, final, and the    identical
            feed table, the synthesized netlist and the slice
            views
==========  ====================================================  ==========

The views of the slice and the top's copies of them are identical too. The
digests of release 3.0's final DEF and GDS of both levels, from a clean
``make signoff`` of commit 78f6fa7 and from our own record runs (the same
four values), are committed as ``runs/release_3.0.sha256``, and ``make
signoff`` checks the rebuilt files against them.

A failure on the way
--------------------

The first ``make signoff`` from a clean checkout of the refactored sources
stopped after the slice's sign-off (SIGNOFF PASS aps_slice, 29 passed) at the
scan shift test::

    make[1]: *** No rule to make target '/final.v', needed by 'slice-shift'.  Stop.

The scan shift test's make include named the netlists from the levels'
folders, but it was read before the folders were set, so its prerequisites
took an empty folder. It is now read after both levels' folders. No run in
the working tree had reached the scan test since the change.
