Column top
==========

The column top ``aps_col`` is release 3.0's top (module ``aps``, the same
synthesized netlist) laid out with two columns of four column slices beside
a vertical spine (specification, Column derivative). Its outline, slice
places, pins, port bands, straps, spares, bumps and trunk are the level's
data (``flow/top/levels/aps_col.tcl``). Figures rest on the memories'
typical-only views and are estimates.

First top
---------

The first column top took the first column slice's views and release 3.0's
tree settings (a skew limit of 30 ps). It routed with no overflow and no
DRC fault, and the placer put the crossbar, sequencer, schedule and
configuration beside the ingress at the north end. Its tree held 1,414
buffers, trunk included, against the bar of 900 (release 3.0's top: 1,288).

Tree plan
---------

The tree's count was measured on the clock-tree stage alone (about a
minute), first on release 3.0's placed top and then on the column's:

==============================================  =========  ======  ===========
tree settings                                   top        leaves  buffers
==============================================  =========  ======  ===========
skew limit 30 ps (release 3.0)                  3.0        1,017   1,277
price of period set after the tree              3.0        1,017   1,277
built without looking at the data paths         3.0        959     1,163
clusters of up to 32 sinks, 60 um across        3.0        1,005   1,170
clusters of up to 40 sinks, 120 um across       3.0        963     1,121
three delay buffers ahead of the register tree  3.0        1,033   1,204
skew limit 45, 50 or 60 ps                      3.0        706     755
skew limit 30 ps                                column     n/a     1,403 (first top)
skew limit 32 or 33 ps                          column     979     1,156
skew limit 34, 35, 38, 41 or 45 ps              column     711     740
==============================================  =========  ======  ===========

The builder keeps about 55 ps of its limit back for what cells, legalisation
and routing may add (``CTS-0911``). Up to 33 ps it balances the rest with
many small leaves, over a third of them driving seven registers or fewer on
release 3.0's top, and from 34 ps it builds about 710 leaves of 19 registers
on the mean. Neither the price of period, nor the data paths, nor the
clusters' size moved the count by more than a tenth. The column top's tree
is built to a limit of 45 ps.

Hold at the crossings
---------------------

Routed and repaired, the top with that tree took 1,584 hold buffers, over
the bar of 1,569, where the first top had taken 663. Most of them stand at
the slices' inputs (42 at ``u_slice_7/lane_sample``, 35 at
``u_slice_2/lane_sample``, 31 at ``u_slice_2/pulse_coef_b``, and so on for
every slice). The tree brought the top's registers to 357 ps at SS, where
the slices' ``clk`` pins came at 219 ps and the slices' registers about
220 ps after them, so each launch came 82 ps ahead of the slice registers
that capture it (release 3.0: about 25 ps). Two more of the register
buffer's cells in series ahead of the register tree brought the top's
registers to 387 ps, and the top took 834 hold buffers. Four brought them to
405 ps but the builder then made 892 buffers, so the plan keeps two.

Minimum input delays and hold margin
------------------------------------

The column slice was then laid out against minimum input delays derived from
this top's launch (run record *Column slice*). The top built on those views,
repaired for hold to 10 ps, launched at FF 0.4 ps above the new ``lane_``
minimum, 2.8 ps above ``pulse_`` and 1.3 ps above ``rot_``, and 0.4 ps under
the scan inputs' minimum of 0, so ``make top-flat`` failed its launch check::

    flat: launch FF func scan_in earliest -0.4 ps in the slice's constraints (u_slice_3/scan_in[0]) is below its minimum input delay of 0.0 ps
    flat: fast-func: setup 121.6 ps (tns 0.0), hold 4.7 ps (tns 0.0)

Flat hold was +4.7 ps, at the input registers behind ``s_axis_tdata``, under
the bar of +5 ps. The top's repair pads a crossing only up to the slice's
minimum and its own margin, so its launches move with the minima. The
column top is repaired to 14 ps, and holds 1,307 hold buffers.

Layout of record
----------------

==================================  ==============  ==============
figure                              release 3.0     column top
==================================  ==============  ==============
setup at SS, hold at FF             +27.7, +8.9     +18.5, +7.7
flat setup at SS, hold at FF        +14.9, +9.3     +12.5, +11.7
launch above the minima at FF       3.5 to 6.6 ps   0.2 to 10.2 ps
power at the workload, whole block  231.25 mW       229.93 mW
clock tree buffers, trunk included  1,288           757
hold buffers                        773             1,307
cells, SLVT share                   51,081, 8.7%    51,379, 7.7%
static drop, VDD and VSS            1.36%, 1.38%    1.29%, 1.07%
busiest spine cut, free tracks      45%             32%
==================================  ==============  ==============

The launch into ``lane_`` keeps 0.2 ps above its minimum of 21 ps
(``u_slice_2/lane_valid``), the least of any group. The tree holds 757
buffers, the trunk's 14 among them, and the builder's stage gave it 29.8 ps
of its own skew. The top's registers come at 379 ps at SS against 217 ps at
the slices' pins.

Power split
-----------

``make top-power-split`` and ``make slice-power-split`` on the column
levels, against release 3.0's (run record *Release 3.0*), at the workload
and the typical corner:

================================  =================  =================
group                             release 3.0        column derivative
================================  =================  =================
one slice                         26.96 mW           26.86 mW
of which memory clock pins        11.14 mW           11.14 mW
slice flip-flops                  3.43 mW            3.51 mW
slice tree (buffers)              1.00 mW (105)      0.95 mW (91)
slice other logic                 5.03 mW            4.94 mW
top's own cells                   15.55 mW           15.09 mW
top flip-flops                    5.69 mW            5.72 mW
top tree (buffers)                4.09 mW (1,288)    3.63 mW (757)
top clock gates                   0.56 mW            0.61 mW
top hold buffers                  0.36 mW (773)      0.42 mW (1,307)
top other logic                   4.66 mW            4.51 mW
whole block                       231.25 mW          229.93 mW
================================  =================  =================

The column derivative takes 0.6% less power than release 3.0, within the
bar of 3% over it (238.2 mW). The top's tree saves 0.46 mW, of which the
extra hold buffers take back 0.06 mW.
