Slice at the frozen outline
===========================

The specification's outline goal puts the slice's die at 11,450 um2 or less,
with its cells and memories at 56% of the core. The first pass left the die at
11,718 um2 and the core at 54.6%, so we derived the core again from the routed
cell area and cut the hold buffers that the layout carried. Each try below was
a whole flow from synthesis to GDS (under a minute on eight threads), judged at
global routing and on the routed repair's extracted slack.

Hold buffers by the end they serve
----------------------------------

``flow/common/hold_buffers.tcl`` follows each buffer that hold repair inserted
through buffers and inverters to the pins it finally drives. On the first
pass's layout::

    hold buffers: functional      792      69.5 um2
    hold buffers: memory          270      24.8 um2
    hold buffers: scan SI         420      31.3 um2
    hold buffers: total          1482

Three causes stood behind them.

- The memories hung on leaves of the register tree and were clocked with the
  registers (83.7 ps at FF against 82 ps for the registers that write them),
  so every input needed its 50 ps of hold beyond a register's clock to output.
- The chains were stitched by place before the tree, so neighbours in a chain
  stood on different leaves.
- Repair aimed at 10 ps beyond the 8 ps of hold uncertainty, and sign-off
  read +12.1 ps.

Changes
-------

- Each memory now takes its clock from the trunk through a buffer of its own
  beside its clock pin (``flow/slice/cts.tcl``). The memories are clocked 5 to
  15 ps ahead of the registers at FF, and their reads gain as much.
- The chains are ordered leaf by leaf after the tree, along the course of the
  stitch (``flow/common/scan_order.tcl``), so they still end beside the scan
  outputs in the middle of the port edge.
- The hold margin is 6 ps. Flat timing reads hold inside a slice 4 to 6 ps
  worse than the slice alone, which the margin covers.
- The core keeps its 372 rows (100.44 um), which hold the accumulators' 84 um
  and the port band, and takes its width from the routed cells, taps and
  memories at 56%. A narrower slice shrinks the top four times over, where a
  lower one would add to the spine's share of the height and leave the top
  over its own goal (120,344 um2 for a core of 114.16 x 96.12 um).

Tries that were dropped
-----------------------

- Each memory moved one buffer up its own branch. The leaves that fed them
  were long, so the memories were then clocked up to 20 ps after the
  registers, and the memories' hold buffers rose from 270 to 688 at the tree.
- The eight clock gates fed from the trunk like the memories. Gated and free
  registers then met within 6 ps, but the tree's hold buffers rose from 370 to
  663, since the paths out of the gated registers lost what the paths into
  them gained.
- Chains ordered by leaf in columns, as at the top. A chain then ended at the
  far edge of the slice, 454 ps from the clock at SS, and the top's func mode,
  which times the slice's scan outputs, missed by 11.6 ps on ``scan_out[13]``.

The core width went from 2,075 sites to 2,023, 2,008 and 1,995 as the routed
area fell with each change. At 1,995 sites (107.73 um) the routed cells, taps
and memories filled 56.0% of the core.

Results
-------

=========================  ==================  ==================
figure                     first pass          this run
=========================  ==================  ==================
die                        114.21 x 102.60 um  109.89 x 102.60 um
die area                   11,718 um2          11,275 um2
core utilisation           54.6%               55.9%
cells (placed)             17,202              16,094
cell area with taps        2,532 um2           2,438 um2
hold buffers, functional   792                 227
hold buffers, memory       270                 51
hold buffers, scan SI      420                 51
WNS, sign-off SS           +32.7 ps            +29.8 ps
TNS                        0                   0
hold, sign-off FF          +12.1 ps            +10.8 ps
global route overflow      0                   0
tightest spot              108%                117%
router markers             0                   0
drop (sign-off, worst)     0.63%               0.69%
=========================  ==================  ==================

The core was derived at 1,995 sites from a layout that still held two clock
buffers without a load, left where the memories' old branch had been. Every
repair and the memories' clock move now end by removing such cells
(``remove_unloaded_cells`` in ``flow/common/eco.tcl``), and the final layout
above is the one after that change, at 55.9%.

The tightest spot of global routing is the channel at the register file's pin
edge on the north side (117% of what detailed routing can fill, 0.1% of the
die above 100%), whose width the narrower core took from 18.01 to 13.69 um
between the previous-pulse store and the register file. Detailed routing
ended with no marker there. The project's floorplan check on the routed DEF
reads::

    utilisation 55.9%
    chains of 564, 564, 564, 563 flip-flops
    SLVT 10.4% of 16094 cells
    FLOORPLAN CHECK PASSED: build/aps_slice/final.def

The first whole ``signoff run signoff/aps_slice.toml`` on this outline passed
every check but ``record``, which compares with the first pass's figures in
``runs/signoff.csv``::

    FAIL  record       16 of 20 items passed, 0 s
            fail die_area_um2: 11275, recorded as 11718 (within 234)

``make record`` then wrote the file from that run, and the whole run on the
final layout passed. The excerpt in ``runs/aps_slice_signoff.txt`` is from the
same layout rebuilt by ``make signoff`` in a clean checkout::

    PASS  ir           2 of 2 items passed, 368 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked here: the memories' timing rests on their typical view, so every
slack is an estimate.
