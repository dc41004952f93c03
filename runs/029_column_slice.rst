Column slice
============

The column slice ``aps_col_slice`` is release 3.0's slice (module
``aps_slice``, the same synthesized netlist) laid out with every port on its
east edge, for the column top. Its outline, memory places, pin plan and chain
order are the level's data (``flow/slice/levels/aps_col_slice.tcl``), and the
specification (Column derivative) derives them. Four layouts were signed
off. Figures rest on the memories' typical-only views and are estimates.

First layout
------------

The first layout kept release 3.0's repair margins (35 ps of setup, 37 ps
in the power recovery) and spread the bank and phase inputs over the north
part of the edge. It passed every check of sign-off but the record, which
needs a record run. Setup at SS was +36.3 ps, hold at FF +11.2 ps, power
27.09 mW and utilisation 56.4%.

The review of the column plan then found that the lane inputs lay over 68.2
to 88.6 um of the edge, where release 3.0 packed them into 28.4 to 37.2 um,
which put the southern slices' farthest launch 13.7 um further from the
crossbar (design review, row D2). The lane inputs now take the north end of
the edge, nearest the crossbar.

View and margins
----------------

The top's sign-off holds each slice's ``clk`` pin to the minimum period of
its view, which the view writer gives without the common path's credit
(780.8 ps on release 3.0's slice, where the timer gives 762.8 ps), and so
release 3.0's slice is repaired to 35 ps. The column slice's views now state
the timer's own figure, in the same session of one corner, as the larger of
its least period and the period less the worst slack between registers
(``flow/common/view_period.tcl``). Both figures carry the uncertainty, the
derates and the common path's credit. The credit is sound in the top's
context, since the tree above the slice's ``clk`` pin is common to every
path that the figure stands for. The slice's port paths are not in it,
because the view's port arcs carry them. The session stops if the view has
no such group, if the timer gives no figure, or if the level names no rule
(each seen once on a bad input). On the column slice the writer's figure and
the timer's differ by under 1 ps at every corner, so the view changes little
there. The gain is the margin, which now answers only to the bar of +10 ps:
the repair aims at 15 ps and the recovery keeps 17 ps.

The extra repair was measured on the first pin plan, from two whole
sign-off runs (trial A with 35 ps and the writer's view, trial B with 15 ps
and the timer's view):

==================================  ==============  ==============
figure                              trial A         trial B
==================================  ==============  ==============
setup at SS, hold at FF             +36.3, +11.2    +21.2, +11.7
``power_mw``                        27.087          26.994
SLVT share (before the recovery)    10.8% (30.2%)   8.3% (21.9%)
cell area                           2,440.7 um2     2,427.4 um2
hold buffers                        58              61
view's minimum period at SS         771.5 ps        783.8 ps
==================================  ==============  ==============

The 20 ps of setup that trial A buys cost 2.5 points of SLVT share, 13.3 um2
of cells (0.55%) and 0.09 mW (0.35%).

Minimum input delays
--------------------

The column top built on the second layout launched into the slices' input
groups at FF at 27.7 ps (``lane_``), 24.3 ps (``pulse_``), 24.9 ps
(``rot_``), 24.1 ps (``corr_rd_``) and 33.0 ps (``rst_n``) in the slice's
constraints. Less 6 ps and rounded down, the column slice's minimum input
delays are 21, 18, 18, 18 and 27 ps (release 3.0's: 23, 24, 19, 17 and
27 ps), chosen by level in the slice's SDC (specification, Column
derivative). The slice was laid out once more against them.

Layout of record
----------------

The record run (``signoff run signoff/aps_col_slice.toml --record``) ended in
SIGNOFF PASS aps_col_slice, 28 checks passed::

    figures: ... die_area_um2=11277 core_area_um2=10821 cell_area_um2=2416.9
      power_mw=26.855 period_ns=0.8 setup_slack_ns=0.021457 hold_slack_ns=0.011954
    SIGNOFF PASS aps_col_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ==============  ==============
figure                              release 3.0     column slice
==================================  ==============  ==============
setup at SS, hold at FF             +33.2, +11.5    +21.5, +12.0
power at the workload               26.96 mW        26.86 mW (bar 27.8)
cells, SLVT share                   16,215, 10.2%   16,152, 8.7%
cell area                           2,430.4 um2     2,416.9 um2
hold buffers                        95              62
utilisation                         56.3%           56.2%
static drop, VDD and VSS            0.19%, 0.18%    0.17%, 0.15%
view's minimum period at SS         780.8 ps        783.1 ps
==================================  ==============  ==============

The floorplan check passes on the placed and the final layout (four
memories fixed and flush, pins facing rows, 184 ports on M4 along the east
edge, chains of 572, 572, 572 and 571 flip-flops, 16 spare clusters within
18.6 um of every logic cell). The memories' clock pins pass at SS, TT and
FF, and the scan shift test passes through every chain. The latencies are
release 3.0's: bank 13 with spread 0, loop 27.
