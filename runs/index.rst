Runs
====

Each row is one run of the flow from committed files. Slack is the worst
setup slack at SS (0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty, on wires estimated from the placement and ideal clocks. Hold is
the worst hold slack before the clock tree and hold repair. Area is standard
cells without macros, taps and slices. Figures rest on the memories' typical
view and so are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - :doc:`001_first_synthesis`
     - both
     - synthesis
     - +19 (slice), +1 (top), estimates
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,644 a slice, 34,237 top
     - 2,093 a slice, 52,657 top with slices
   * - :doc:`002_slice_placement`
     - ``aps_slice``
     - global placement
     - 0 (worst +27.4)
     - 0
     - -10.1
     - not routed
     - not routed
     - 15,146
     - 2,341 (with taps)
   * - :doc:`003_top_placement`
     - ``aps``
     - global placement
     - -10.3 (func), -145.8 (scan_en free)
     - -61.5 (func)
     - not read
     - none at a trial global route
     - not routed
     - 40,231
     - 7,621
   * - :doc:`004_slice_first_pass`
     - ``aps_slice``
     - GDS, sign-off passed
     - 0 (worst +32.7, sign-off, extracted)
     - 0
     - +12.1 (FF, sign-off)
     - none
     - 0 (router and deck)
     - 17,202
     - 2,491
   * - :doc:`005_top_first_pass`
     - ``aps``
     - GDS, sign-off passed
     - 0 (worst +27.9, sign-off, extracted)
     - 0
     - +8.6 (FF, sign-off)
     - none
     - 0 (router and deck)
     - 50,540
     - 8,621
   * - :doc:`006_slice_outline`
     - ``aps_slice``
     - GDS, sign-off passed
     - 0 (worst +29.8, sign-off, extracted)
     - 0
     - +10.8 (FF, sign-off)
     - none
     - 0 (router and deck)
     - 16,094
     - 2,397
   * - :doc:`007_top_outline`
     - ``aps``
     - GDS, sign-off passed
     - 0 (worst +24.4 ps, sign-off, extracted)
     - 0
     - +7.5 ps (FF, sign-off)
     - none
     - 0 (router and deck)
     - 51,125
     - 8,640
   * - :doc:`008_release`
     - both
     - release 1.0, sign-off passed with the release bars
     - 0 (worst +24.4 top, +29.8 slice)
     - 0
     - +7.5 top, +10.8 slice (FF)
     - none
     - 0 (router and deck)
     - 51,125 top, 16,094 a slice
     - 8,640 top, 2,397 a slice
   * - :doc:`009_slice_2to1`
     - ``aps_slice``
     - GDS, sign-off passed
     - 0 (worst +25.4, sign-off, extracted)
     - 0
     - +11.4 (FF, sign-off)
     - none
     - 0 (router and deck)
     - 15,906
     - 2,377
   * - :doc:`010_top_2to1`
     - ``aps``
     - GDS, sign-off passed; spines of 164 and 180 rows to the routed repair
     - 0 (worst +24.8, sign-off, extracted)
     - 0
     - +5.1 (FF, sign-off)
     - none (1 track at 164 rows)
     - 0 (router and deck)
     - 51,442
     - 8,700
   * - :doc:`011_release`
     - both
     - release 1.1, sign-off passed with the release bars
     - 0 (worst +24.8 top, +25.4 slice)
     - 0
     - +5.1 top, +11.4 slice (FF)
     - none
     - 0 (router and deck)
     - 51,442 top, 15,906 a slice
     - 8,700 top, 2,377 a slice
   * - :doc:`012_spare_cells`
     - both
     - GDS, sign-off passed; four layouts with spares to the hold buffer count
     - 0 (worst +25.1 top, +25.4 slice, sign-off)
     - 0
     - +7.7 top, +10.7 slice (FF, sign-off)
     - none
     - 0 (router and deck)
     - 53,461 top, 16,284 a slice
     - 8,896 top, 2,427 a slice
   * - :doc:`013_release`
     - both
     - release 1.2, sign-off passed with the release bars
     - 0 (worst +25.1 top, +25.4 slice)
     - 0
     - +7.7 top, +10.7 slice (FF)
     - none
     - 0 (router and deck)
     - 53,461 top, 16,284 a slice
     - 8,896 top, 2,427 a slice
   * - :doc:`014_status_eco`
     - ``aps``
     - release 1.3's metal-only change, sign-off passed; six forms and three
       layer sets judged on extracted timing
     - 0 (worst +24.2, sign-off; +6.4 flat)
     - 0
     - +7.7 (FF, sign-off)
     - none
     - 0 (router and deck)
     - 53,461 (73 spares used)
     - 8,896
   * - :doc:`015_release`
     - both
     - release 1.3, sign-off passed with the release bars
     - 0 (worst +24.2 top, +25.4 slice)
     - 0
     - +7.7 top, +10.7 slice (FF)
     - none
     - 0 (router and deck)
     - 53,461 top, 16,284 a slice
     - 8,896 top, 2,427 a slice
   * - :doc:`016_power_split`
     - both
     - measurement of release 1.3: power split, hold buffers by class,
       clock figures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53,461 top, 16,284 a slice
     - 8,896 top, 2,427 a slice
   * - :doc:`017_clock_and_hold`
     - both
     - scan order by the tree, input gates, hold once on extracted wires,
       memories ahead; 24 routed variants on release 1.3's RTL
     - 0 (flow, worst +18.0 slice, +20.6 top in the kept runs)
     - 0
     - +9.1 slice, +7.4 top (FF, flow)
     - none
     - n/a
     - n/a
     - n/a
   * - :doc:`018_power_recovery`
     - both
     - clock gating, trees to the slew limit, recovery after routing;
       sign-off's record runs passed
     - 0 (worst +26.1 slice, +24.4 top)
     - 0
     - +11.2 slice, +8.8 top (FF)
     - none
     - 0 (router and deck)
     - 53,222 top, 16,036 a slice
     - 8,709 top, 2,399 a slice
   * - :doc:`019_release`
     - both
     - release 2.0, sign-off passed with the release bars; four bars of
       release 2.0 missed and pending
     - 0 (worst +24.4 top, +26.1 slice; +7.3 flat)
     - 0
     - +8.8 top, +11.2 slice (FF)
     - none
     - 0 (router and deck)
     - 53,222 top, 16,036 a slice
     - 8,709 top, 2,399 a slice
   * - :doc:`020_clock_trunk`
     - ``aps``
     - a drawn clock trunk to the slice pins, five variants at the tree
       stage, three routed; sign-off's record runs passed
     - 0 (worst +33.4, sign-off; +23.0 flow)
     - 0
     - +11.4 (FF, sign-off)
     - none
     - 0 (router and deck)
     - 52,836
     - 8,689
   * - :doc:`021_release`
     - both
     - release 2.0, second build, sign-off passed with the release bars;
       two of the slice's bars missed and pending
     - 0 (worst +33.4 top, +26.1 slice; +13.6 flat)
     - 0
     - +11.4 top, +11.2 slice (FF)
     - none
     - 0 (router and deck)
     - 52,836 top, 16,036 a slice
     - 8,689 top, 2,399 a slice
   * - :doc:`022_memory_clock_gates`
     - both
     - release 2.1's layouts: the correlation store behind its own gate,
       the slice's input minima from the top's launch, hold repaired only
       where it misses; sign-off's record runs passed
     - 0 (worst +26.3 slice, +35.3 top; +21.0 flat)
     - 0
     - +6.1 slice, +5.4 top (FF, sign-off)
     - none
     - 0 (router and deck)
     - 51,352 top, 15,761 a slice
     - 8,482 top, 2,380 a slice
   * - :doc:`023_release`
     - both
     - release 2.1, sign-off passed with the release bars; every bar of
       release 2.1 met
     - 0 (worst +26.3 slice, +35.3 top; +21.0 flat)
     - 0
     - +6.1 slice, +5.4 top (FF)
     - none
     - 0 (router and deck)
     - 51,352 top, 15,761 a slice
     - 8,482 top, 2,380 a slice
   * - :doc:`024_speed_grade_timing`
     - both
     - release 2.1's routed layouts timed at 800 ps; no change
     - -62.7 slice, -59.8 top, -67.0 flat
     - -25.2 ns slice, -44.9 ns top
     - +6.1 slice, +4.5 top (FF, layout tool)
     - none
     - 0 (router and deck)
     - 51,352 top, 15,761 a slice
     - 8,482 top, 2,380 a slice
   * - :doc:`025_speed_grade_layouts`
     - both
     - four trials at 800 ps to sign-off; the last is release 3.0's layout,
       and sign-off's record runs passed
     - 0 (worst +33.2 slice, +27.7 top; +14.9 flat)
     - 0
     - +11.5 slice, +8.9 top (FF, sign-off)
     - none
     - 0 (router and deck)
     - 51,081 top, 16,215 a slice
     - 8,589 top, 2,430 a slice
   * - :doc:`026_slice_drop`
     - ``aps_slice``
     - release 2.0's slice rebuilt for its drop analysis, beside release
       2.1's
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - 15,761 a slice (release 2.1)
     - 2,380 a slice (release 2.1)
   * - :doc:`027_release`
     - both
     - release 3.0 at 800 ps, sign-off passed with the release bars; every
       bar of release 3.0 met
     - 0 (worst +33.2 slice, +27.7 top; +14.9 flat)
     - 0
     - +11.5 slice, +8.9 top (FF)
     - none
     - 0 (router and deck)
     - 51,081 top, 16,215 a slice
     - 8,589 top, 2,430 a slice
   * - :doc:`028_levels_as_data`
     - both
     - release 3.0's levels rebuilt from the shared stages and level data, to
       the same DEF at every stage and the same digests
     - 0 (as release 3.0)
     - 0
     - as release 3.0
     - none
     - 0 (router and deck)
     - 51,081 top, 16,215 a slice
     - 8,589 top, 2,430 a slice
   * - :doc:`029_column_slice`
     - ``aps_col_slice``
     - routed and signed off four times; record run passed
     - 0 (worst +21.5 at sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - none
     - 0 (router and deck)
     - 16,152 a slice
     - 2,417 a slice
   * - :doc:`030_column_top`
     - ``aps_col``
     - tree plan on the clock-tree stage, four routed tops; record run
       passed
     - 0 (worst +18.5 at sign-off; +12.5 flat)
     - 0
     - +7.7 (FF, sign-off); +11.7 flat
     - none
     - 0 (router and deck)
     - 51,379 top
     - 8,553 top
   * - :doc:`031_release`
     - all four
     - release 4.0: release 3.0's levels rebuilt to their digests and signed
       off, the column levels rebuilt and signed off with the release bars;
       every bar of release 4.0 met (a first clean run stopped at the
       column slice's hand-off SDC)
     - 0 (worst +21.5 column slice, +18.5 column top; +12.5 flat)
     - 0
     - +12.0 column slice, +7.7 column top (FF); +11.7 flat
     - none
     - 0 (router and deck)
     - 51,379 column top, 16,152 a column slice
     - 8,553 column top, 2,417 a column slice
