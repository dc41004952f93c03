Majalengka-APS integration note
===============================

Chip integration takes the top ``aps`` as one hard block. It holds the eight
hardened copies of ``aps_slice`` (``u_slice_0`` to ``u_slice_7``), so the
chip needs the top's views alone to place, route and time it. The slice's
views are handed off as well, for flat timing across both levels.
``make handoff`` writes the views of both levels to ``build/handoff/aps/``
and ``build/handoff/aps_slice/``, reads every one of them back and compares
the top's timing view with flat timing.

The layouts are those of release 2.0, with clock gating, a new clock tree and
scan order, a power recovery after routing (run record *Power recovery*) and
the top's clock trunk (run record *Clock trunk*). Unless a table names
another source, the figures come from the routed layouts of the run record
*Release 2.0, second build*, taken through ``make handoff``.

Outline and pins
----------------

Every layer that a level uses is blocked over its whole outline in its LEF,
so the chip routes over neither level and connects only at the pins.

===========  ==================  ==============================  =====================  ===================
level        outline (um)        layers used                     signal pins            supply pins
===========  ==================  ==============================  =====================  ===================
aps          482.112 x 238.68    M1 to M7, supply mesh M8, M9    607 on M4 and M5       VDD, VSS on M9
aps_slice    117.288 x 96.12     M1 to M6                        184 on M5              VDD, VSS on M6
===========  ==================  ==============================  =====================  ===================

The top's input stream enters on the west edge and its output stream leaves
on the east edge, beside the spine that holds the top's logic (y = 96.12 to
142.56 um). Each slice's scan chains have their ports on the edge nearer the
slice, and the top's own chains run from west to east. The positions are the
pins' centres.

=====  =====  ==================================================================  ====================
edge   layer  ports                                                               position (um)
=====  =====  ==================================================================  ====================
west   M4     ``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``, ``tready``      y 106.09 to 131.34
west   M4     ``status_error``                                                    y 105.32 to 106.00
west   M4     ``scan_in`` of chains 0 to 11 and 20 to 27, ``scan_out`` of         y 96.20 to 142.48
              chains 4 to 11 and 20 to 27
east   M4     ``m_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``, ``tready``      y 98.12 to 140.17
east   M4     ``status_corr_valid``, ``status_corr_block``                        y 123.76 to 124.72
east   M4     ``scan_in`` of chains 12 to 19 and 28 to 35, ``scan_out`` of        y 96.20 to 142.48
              chains 0 to 3, 12 to 19 and 28 to 35
north  M5     ``rst_n``, ``clk``, ``scan_en``                                     x 240.06, 241.07,
                                                                                  242.08
=====  =====  ==================================================================  ====================

The slice has every port on its south edge, which faces the spine: the
``lane_``, ``pulse_`` and ``rot_`` inputs at x = 29.58 to 52.72 um, the
scan inputs beside them at x = 52.81 to 53.10 um, ``rst_n``, ``scan_en``,
the scan outputs and ``clk`` at x = 55.50 to 59.53 um, and the ``corr_``
and ``out_`` ports at x = 70.57 to 78.73 um. The upper row of slices is
placed R0 and the lower row MX.

Supply and bumps
----------------

The top's supply pins are its M9 straps, 44 of VDD and 45 of VSS, each 2.0 um
wide and the full height of the die. Each net has a pitch of 10.8 um, with
VDD centred at x = 8.6 + 10.8k um (k = 0 to 43) and VSS at x = 5.4 + 10.8k um
(k = 0 to 44). The supply pins also hold short stubs where rails and straps
end on the die edge, on M1, M2, M6 and M8 at the west and east edges and on
M7 at the south and north edges, and these need no connection.

Inside, each slice has M7 straps of its own in the top's grid, 21 of VDD and
21 of VSS, 0.544 um wide at a pitch of 5.4 um, with a pair centred on the
middle of the slice's supply pins. They cross those pins, which are 18 VDD
and 18 VSS straps on M6 across the slice's core (0.288 um wide, 5.4 um
pitch). The top's own M7 straps cover only the spine and the channels.

Sign-off's drop analysis of the top feeds the M9 mesh at bumps in this
pattern. ``make top-feeds`` generates it from the floorplan's M9 straps into
the power sources of the top's sign-off configuration:

=====  ==========================  ==============================================  =====
net    bump columns, x (um)        bump rows, y (um)                               bumps
=====  ==========================  ==============================================  =====
VDD    8.6 + 43.2k, k = 0 to 10    32.94, 76.14, 119.34, 162.54, 205.74            55
VSS    27.0 + 43.2k, k = 0 to 10   11.34, 54.54, 97.74, 140.94, 184.14, 227.34     66
=====  ==========================  ==============================================  =====

Each bump sits on every fourth strap of its net, on a pad that covers 16 um
of the strap, and the analysis feeds it at five points 4 um apart (275 points
on VDD, 330 on VSS). Each VSS column takes the VSS strap nearest the middle
between two VDD columns (18.4 um from one and 24.8 um from the other), and
each net has eleven, since a twelfth would fall past the east edge of the
die. The rows are 21.6 um apart and centred on the die, as many as fit with
their 16 um pads on the die in an odd count, which gives eleven. They
alternate from VSS next to both edges, so VSS has six rows and VDD five,
because VSS drops more than VDD at the same feed. Neighbouring VDD and VSS
bumps are about 28 um apart. A chip that places its bumps otherwise must run
the drop analysis again.

The power and drop come from the whole sign-off runs of both levels on these
layouts, at the typical corner with the testbench's workload at 1.25 GHz as
activity.

==============================  ===========================================
figure                          value
==============================  ===========================================
top at the workload             231.25 mW
of which in the eight slices    215.70 mW
one slice                       26.96 mW, of which 17.39 mW in its memories
static drop at the top          1.36% on VDD, 1.38% on VSS
static drop in a slice          0.19% on VDD, 0.18% on VSS
==============================  ===========================================

At 0.7 V the top draws about 0.33 A on each net, 6.0 mA a VDD bump and
5.0 mA a VSS bump on average. The limit is 3% a rail, shared as 1% in a slice
and 2% at the top. The drops of the two levels add to 1.55% on VDD and 1.56%
on VSS. These figures follow each release.

Clock
-----

``clk`` is the only clock, 800 ps in function (888 ps in releases up to 2.1)
and 5 ns in shift. It enters at
the north edge above the central channel, and a trunk carries it to the
slices' pins and to the root of the top's register tree (specification,
Clock distribution). The views give the insertion delay from the pin to the sinks of the tree as
their clock tree paths, for a rising edge that is sharp at the pin and
without derates. An edge of 20 ps adds 3 to 6 ps, the most at SS.

=======  ====================  ====================
corner   aps (ps)              aps_slice (ps)
=======  ====================  ====================
SS       225.5 to 332.1        73.1 to 163.9
TT       181.5 to 255.3        59.8 to 126.1
FF       156.3 to 215.8        51.9 to 105.4
=======  ====================  ====================

The trunk reaches each slice's ``clk`` pin early by about the slice's own
insertion delay: at SS the slices' pins at 187.9 to 190.2 ps and the top's
registers at 350.8 ps on the mean, with the slice's own tree at 192 ps on the
mean (``make top-power-split``, ``make slice-power-split``). The lowest
figures of the slice's view are its memories, which are clocked ahead of its
tree.

Reset
-----

``rst_n`` is synchronous and active low, and it must stay low for at least
16 cycles. The top registers it at the pin, so ``s_axis_tready``,
``m_axis_tvalid`` and ``status_corr_valid`` are low from the second edge at
which it is low until the logic behind them is out of reset. The memories are
not reset. ``rst_n`` enters at the north edge beside ``clk`` and is timed as a
data input with the budget of the other inputs. Its setup and hold at the pin
are given under Port timing.

Port timing
-----------

The top's ports have budgets of 0 to 355 ps of input delay and 0 to 445 ps
of output delay. Like the slice's (Slice budgets), they count from the mean
clock arrival at the level's own registers, with a setup uncertainty of
27 ps and a hold uncertainty of 8 ps.

The handed-off SDC gives every port delay with ``-reference_pin`` to the
register whose clock arrival is nearest the mean at all three corners
(``u_out_fifo.g_entry[13].beat[4]$_DFF_P_/CLK`` at the top and
``corr_sum[7]$_DFFE_PP_/CLK`` in the slice), so the budgets follow the tree
in a timer that reads the routed netlist and its SPEF. Timed so, with the
slices' views, the top's ports keep these margins in the func mode at
800 ps (the read-back of ``make handoff``):

=========================  =====================================  =====================================
ports                      setup slack at SS                      hold slack at FF
=========================  =====================================  =====================================
``s_axis_`` inputs         87.5 ps (``s_axis_tvalid``)            13.6 ps (``s_axis_tdata[28]``)
``m_axis_tready``          34.0 ps                                18.6 ps
``rst_n``                  206.7 ps                               19.0 ps
``scan_in``                not timed in this mode                 19.6 ps (``scan_in[21]``)
``s_axis_tready``          77.1 ps                                63.6 ps
``m_axis_`` outputs        19.9 ps (``m_axis_tuser[0]``)          33.1 ps (``m_axis_tdata[115]``)
``status_`` outputs        27.9 ps (``status_corr_valid``)        61.1 ps (``status_error[2]``)
``scan_out``               22.0 ps (``scan_out[0]``)              48.1 ps (``scan_out[20]``)
=========================  =====================================  =====================================

The slice's ports, timed the same way on its own netlist, keep at least
13.4 ps of setup slack at SS (``scan_out[2]``, against its 620 ps of output
delay; 84.2 ps at ``corr_rd_en`` among the other ports) and 12.1 ps of hold
slack at FF (``rot_phase[2]``).

In the top's view each port is timed against the edge at the ``clk`` pin. A
negative setup means that the input may change after that edge, because the
insertion delay is longer than the path from the pin to its register. The
figures below are the view timed with the project's 5% derates, next to flat
timing of both levels' routed netlists with their SPEF under the same
constraints (``flow/handoff/compare_views.tcl``, in ``make handoff``).

=====================  ==============  ==============  ==============  ==============
input                  setup at SS,    setup at SS,    hold at FF,     hold at FF,
                       view (ps)       flat (ps)       view (ps)       flat (ps)
=====================  ==============  ==============  ==============  ==============
``s_axis_tdata[0]``    -143.4          -143.4          163.8           163.8
``s_axis_tdata[255]``  -141.4          -141.4          162.8           162.8
``s_axis_tvalid``      -28.8           -28.8           163.1           163.1
``s_axis_tlast``       -146.0          -146.0          165.2           165.2
``s_axis_tuser[1]``    -151.6          -151.6          164.2           164.2
``m_axis_tready``      11.5            11.6            169.6           169.6
``rst_n``              -169.0          -169.0          171.8           171.8
``scan_en``            949.0           955.9           118.9           118.9
``scan_in[0]``         -163.5          -163.5          163.4           163.3
``scan_in[4]``         -61.0           -54.3           141.8           138.2
=====================  ==============  ==============  ==============  ==============

=====================  ==============  ==============  ==============  ==============
output                 latest at SS,   latest at SS,   earliest at     earliest at
                       view (ps)       flat (ps)       FF, view (ps)   FF, flat (ps)
=====================  ==============  ==============  ==============  ==============
``s_axis_tready``      564.8           564.6           284.1           284.1
``m_axis_tdata[0]``    601.6           600.7           305.3           305.3
``m_axis_tdata[255]``  534.7           534.2           270.0           270.0
``m_axis_tvalid``      583.2           582.8           292.3           292.4
``m_axis_tlast``       601.5           600.9           294.4           294.7
``m_axis_tuser[0]``    630.6           629.6           308.1           308.1
``status_corr_valid``  614.8           613.9           324.6           324.6
``status_error[0]``    581.1           581.0           291.4           291.4
``scan_out[0]``        620.4           619.7           333.0           333.3
``scan_out[4]``        510.6           502.2           275.1           272.9
=====================  ==============  ==============  ==============  ==============

The output figures are clock to output. The view and flat timing agree
within 1.0 ps at every port of the top's own registers. Through slice 0's
view they differ by up to 8.4 ps (``scan_out[4]`` at SS) and 6.7 ps
(``scan_in[4]``), and at ``scan_en`` by 6.9 ps, where the view is the
earlier or the tighter, since the chains start and end deeper inside the
slice. Note that the views' setup and hold checks already hold the derates,
while their clock-to-output and clock tree arcs do not. A timer must
therefore apply the 5% derates to the views' arcs as to its own cells.
Without them the top's clock to output is up to 30.0 ps early at SS and
17.6 ps late at FF (``m_axis_tuser[0]``, ``scan_out[0]``).

Slice budgets
-------------

Every slice is built to the same port budgets in both modes (the
specification, Slice port budgets). An input may arrive up to 300 ps after
the clock arrival at the slice's register nearest the mean, and an output
must be ready 300 ps before the next edge. Of the 800 ps period, 27 ps go to
setup uncertainty and 300 ps to the top, and the slice keeps 473 ps between
its pin and its register. The scan outputs must be ready 620 ps before the
next edge, since they run on across the top to its own scan ports. The
inputs' minimum delays are the earliest launch into each group at FF over
three tops laid out at 800 ps less 6 ps, counted from that register's early
arrival, and the outputs' minimum is 0. A top that launches earlier than a
minimum fails flat timing. The slice is timed with a ``BUFx4_ASAP7_75t_L``
driving each input and 10 fF on each output.

The slack is the worst over the paths through the interface's pins of all
eight slices, in flat timing of both levels' routed netlists with their SPEF
in the func mode (``make top-flat``, run record *Speed grade layouts*). Over
all paths flat timing leaves 14.9 ps of setup slack at SS and 9.3 ps of hold
slack at FF. The setup of paths from ``scan_in`` is not timed in the func
mode (Scan). Flat timing reads the top's constraints as the top's sign-off
read them back, so that the top's port budgets count from the same register.

Flat timing reads the flow's own parasitics, the SPEF that the routed-repair
stage of each level extracts with the platform's rules, while sign-off
extracts each level again with its own. The flow's capacitances run 3 to 7%
above sign-off's (16.4 against 15.3 fF at the output of an AO32x1 on a long
net of release 1.3), so the flat setup figures are the more conservative.

================================  ======  =====  ======================  =================  =================
interface                         pins    dir.   budget (ps)             setup slack at SS  hold slack at FF
================================  ======  =====  ======================  =================  =================
``lane_``                         34      in     input delay 23 to 300   244.9 ps           18.1 ps
``pulse_``                        36      in     input delay 24 to 300   498.6 ps           16.5 ps
``rot_``                          17      in     input delay 19 to 300   313.5 ps           14.6 ps
``corr_rd_addr``, ``corr_rd_en``  6       in     input delay 17 to 300   253.1 ps           16.7 ps
``corr_sum``, ``corr_valid``      47      out    output delay 0 to 300   399.6 ps           21.9 ps
``out_``                          33      out    output delay 0 to 300   437.6 ps           9.3 ps
``rst_n``                         1       in     input delay 27 to 300   not listed         14.5 ps
``scan_in``                       4       in     input delay 0 to 300    not timed (func)   24.9 ps
``scan_out``                      4       out    output delay 0 to 620   39.0 ps            41.0 ps
================================  ======  =====  ======================  =================  =================

The top's earliest launch into each group, in the slice's constraints and
less 2 ps for the slice's port driver and its wire to the first load, keeps
6.1 ps above the minimum at ``lane_``, 5.3 ps at ``pulse_``, 6.6 ps at
``rot_``, 4.2 ps at ``corr_rd_`` and 3.5 ps at ``rst_n``, at FF in both
modes. Flat timing fails where a launch falls below its minimum. Of each
crossing at SS the top takes 121 to 134 ps of the inputs' 300 ps and 118 to
163 ps of the outputs' (lines ``flat: budget``).

Every functional crossing is a single register-to-register path, from the
top's launch register in the band beside the slice's port edge to the
slice's register beside its pin, or from the slice's output register to the
top's return register, so the budgets only split that one path between the
levels. The slices' scan chains are the exception. They run straight to the
top's scan ports, and their paths also carry the top's own port budget, which
leaves ``scan_out`` the least setup slack.

Scan
----

Every flip-flop is a mux-D scan flip-flop with an inverted output only. The
36 chains shift at 200 MHz with ``scan_en`` high, and chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``.

=================  ===========  ================================  ==========================================
chains             held by      flip-flops                        port edges
=================  ===========  ================================  ==========================================
0 to 3             the top      3,345, 3,345, 3,345, 3,344        in on the west, out on the east
4 + 4s to 7 + 4s   slice s      572, 572, 572, 571                west for slices 0, 1, 4 and 5, east for
                                                                  slices 2, 3, 6 and 7
=================  ===========  ================================  ==========================================

Each flip-flop inverts, so the chains of odd length (3 and 7 + 4s) return
the complement of what is shifted in. ``make top-shift`` on the routed
netlists flushed all 36 chains, 31,675 flip-flops, and passed.

``scan_en`` enters at the north edge beside ``clk``. Both modes of the SDC
hold it constant (0 in func, 1 in shift), so only the views time its
changes. They were written with it free and ask for the setup and hold given
under Port timing, for which the shift period leaves ample room.

In the func mode the top does not time the setup of paths from ``scan_in``,
because ``scan_en`` low deselects every SI pin. The equivalence proofs of
both levels hold ``scan_en`` at 0 against RTL that never reads ``scan_in``,
so in that mode no register and no output but ``scan_out`` depends on it.
Its hold is timed in both modes, and its setup in the shift mode. The slice
keeps timing it against its own budget, since its chains are stitched after
placement, and on a placed slice the exception would match no path.

Spare cells
-----------

Both levels carry spare cells for a later change of function in the metal and
via layers (specification, Spare cells). Each slice holds 160 in 16 clusters
and the top 1,000 in 40 clusters along the spine, not counting their tie
cells. They are marked dont_touch in each level's layout database, so that no
repair resizes or removes them. The mark is not written into the netlist, so a
flow that reads the handed-off netlist must keep them by itself. The gates'
outputs are left open, and a timer lists them among the drivers without
parasitics, which the read-back accepts. The 32 spare flip-flops of each slice
and the 120 of the top sit in the scan chains and are counted in the chain
lengths above.

Release 1.3
-----------

Release 1.3 changes the top in its metal layers only. It uses 73 of the
top's spare gates to make the status clear write-one-to-clear (interface
note, Status bits), and leaves every cell, pin, port and the clock tree of
release 1.2 where it was. At its commit, ``make eco-handoff`` writes its views to
``build/handoff_eco``: the top's GDS, netlist, SPEF, Liberty and SDC come
from the changed layout, and the LEF and the slice's views are those of
release 1.2. The masks that change are M2 to M5 and V1 to V4, listed shape
by shape in ``aps_masks.rst`` beside the views (``runs/aps_eco_masks.rst``).
The change added no port path, and sign-off of release 1.3 gave setup
+24.2 ps at SS and hold +7.7 ps at FF inside the top (run record *Status
clear by a metal-only change*). The port figures above are release 2.0's,
whose sources hold the same clear.

Views
-----

==============================================  ==========================================================
file                                            content
==============================================  ==========================================================
``aps.gds``, ``aps_slice.gds``                  merged layout, the top's with the slices' layout in it
``aps.lef``, ``aps_slice.lef``                  abstract with the outline, the pins and their layers,
                                                every used layer blocked and the supply pins
``aps_slow.lib``, ``_typical``, ``_fast``       timing model of each corner (SS 0.63 V 100 C, TT 0.70 V
                                                25 C, FF 0.77 V 0 C), and the slice's alike
``aps.v``, ``aps_slice.v``                      routed netlist, without supply connections, with the fill,
                                                decap and tap cells
``aps_slow.spef``, ``_typical``, ``_fast``      extracted parasitics, and the slice's alike
``aps_func.sdc``, ``aps_shift.sdc``             constraints of each mode, and the slice's alike
==============================================  ==========================================================

The layouts are read from the flow's build folders, and ``HANDOFF_SLICE``,
``HANDOFF_TOP`` and ``HANDOFF_ABSTRACT`` on the make command line name other
copies of them (``HANDOFF`` names the output folder). The GDS, the netlist
and the SPEF are the routed layouts' own. The kit's
extraction rules hold one RC corner, so the three SPEF files of a level hold
the same parasitics and are named by corner for the timer's sake. The top's
SPEF covers the top's nets, and flat timing reads the slice's file for each
instance (``read_spef -path u_slice_k``).

The slice's LEF and Liberty are those that its flow writes, and the hand-off
stops if they differ from the views that the top was built on. The top's
LEF is written from its routed database, and its Liberty in one session a
corner, with the slices' view of the same corner loaded and the handed-off
SPEF read. Both levels' timing views come from the SDC without port drivers,
because the timing model would count the clock's driving cell into every
arc, and with ``scan_en`` free, so that one view carries the arcs of both
modes.

Each SDC is written by the timer after it has read the project's SDC with
the mode named, as sign-off reads it. Every number is resolved, in ps and fF,
which ``set_units`` states, and no variable or sourced script is left. The
driving cell (``BUFx4_ASAP7_75t_L``) is named without its library, so that
the file reads at every corner.

The read-back runs in ``make handoff`` and fails on any fault. For each level
and corner it checks these points:

- The LEF in the placer holds one block with the netlist's ports and no other
  signal pin, every pin lies on one edge and inside the outline, and the VDD
  and VSS pins have shapes.
- The Liberty in the timer has the netlist's ports, setup and hold on every
  input, a clock arc on every output, both clock tree paths, VDD and VSS, and
  the kit's voltage and temperature of its corner.
- A netlist that places the level as one cell links against both views with
  every port wired and no endpoint left untimed.
- The routed netlist links, its SPEF annotates every net with a load, and
  each SDC applies with no unmatched object and no gap in ``check_setup``. It
  must hold its mode's period and ``scan_en`` value and depend on nothing
  around it.

All 18 sessions pass on these layouts. The read-back was seen to fail on an
SDC with a misspelt port, on a Liberty without one pin, on an SDC that
sources a script, and on a top whose M9 straps ran 9 nm past the die.

Column derivative
-----------------

The column derivative hands off the top ``aps_col`` (module ``aps``) and its
slice ``aps_col_slice`` (module ``aps_slice``) in the same views as release
3.0's levels. ``make SLICE_LEVEL=aps_col_slice TOP_LEVEL=aps_col handoff``
writes them to ``build/aps_col_handoff/aps/`` and
``build/aps_col_handoff/aps_slice/``, reads every one of them back and
compares the top's timing view with flat timing. The figures come from the
routed layouts of the run record *Column top*.

=============  ==================  ==============================  =====================  ===================
level          outline (um)        layers used                     signal pins            supply pins
=============  ==================  ==============================  =====================  ===================
aps_col        240.408 x 483.84    M1 to M7, supply mesh M8, M9    607 on M4 and M5       VDD, VSS on M9
aps_col_slice  95.796 x 117.72     M1 to M6                        184 on M4              VDD, VSS on M6
=============  ==================  ==============================  =====================  ===================

The input stream enters on the north edge and the output stream leaves on
the south edge, within the spine (x = 95.796 to 144.612 um). Each slice's
scan chains have their ports on the end nearer the slice, beside the
spine's west edge for the west column and its east edge for the east
column, and the top's own chains run from north to south. The positions are
the pins' centres.

=====  =====  ==================================================================  ====================
edge   layer  ports                                                               position (um)
=====  =====  ==================================================================  ====================
north  M5     ``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``, ``tready``      x 103.98 to 134.51
north  M5     ``status_error``                                                    x 128.36 to 132.59
north  M5     ``scan_in`` and ``scan_out`` of chains 4 to 11 and 20 to 27         x 95.92 to 97.36 and
                                                                                  143.05 to 144.49
north  M5     ``scan_in`` of chains 0 to 3                                        x 142.48 to 142.76
south  M5     ``m_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``, ``tready``      x 100.81 to 142.57
south  M5     ``status_corr_valid``, ``status_corr_block``                        x 129.32 to 130.00
south  M5     ``scan_in`` and ``scan_out`` of chains 12 to 19 and 28 to 35        x 95.92 to 97.36 and
                                                                                  143.05 to 144.49
south  M5     ``scan_out`` of chains 0 to 3                                       x 142.67 to 142.96
west   M4     ``rst_n``, ``clk``, ``scan_en``                                     y 240.92, 241.93,
                                                                                  242.89
=====  =====  ==================================================================  ====================

The column slice has every port on its east edge, which faces the spine:
the ``lane_`` inputs at y = 94.19 to 112.14 um, ``pulse_`` and ``rot_`` at
y = 64.81 to 74.51 um, ``clk``, ``rst_n``, ``scan_en`` and the scan ports at
y = 53.00 to 64.72 um, the ``out_`` outputs at y = 34.48 to 47.63 um and the
``corr_`` ports at y = 11.63 to 27.37 um. The west column of slices is
placed R0 and the east column MY, which keeps that order along the edge.

The top's supply pins are its M9 straps, 22 of VDD and 22 of VSS, 2.0 um
wide and the full height of the die, VDD centred at x = 8.6 + 10.8k um and
VSS at x = 5.4 + 10.8k um (k = 0 to 21). Each slice has M7 straps of its own
in the top's grid at a pitch of 5.4 um, crossing its 18 VDD and 18 VSS M6
supply pins, in both columns. Sign-off's drop analysis feeds the M9 mesh at
bumps in this pattern (``make top-feeds``):

=====  ===========================  ==============================  =====
net    bump columns, x (um)         bump rows, y (um)               bumps
=====  ===========================  ==============================  =====
VSS    5.4 + 43.2k, k = 0 to 5      25.92 + 43.2k, k = 0 to 10      66
VDD    30.2 + 43.2k, k = 0 to 4     47.52 + 43.2k, k = 0 to 9       50
=====  ===========================  ==============================  =====

Each bump is fed at five points 4 um apart on the strap under its 16 um
pad. VSS takes the first column and the extra row, because the slices' VSS
drops more than their VDD at the same feed.

==============================  ===========================================
figure                          value
==============================  ===========================================
top at the workload             229.93 mW
of which in the eight slices    214.84 mW
one slice                       26.86 mW, of which 17.35 mW in its memories
static drop at the top          1.29% on VDD, 1.07% on VSS
static drop in a slice          0.17% on VDD, 0.15% on VSS
==============================  ===========================================

At 0.7 V the top draws about 0.33 A on each net, 6.6 mA a VDD bump and
5.0 mA a VSS bump on average. The drops of the two levels add to
1.46% on VDD and 1.22% on VSS, against 3% a rail.

The column slice's port budgets are release 3.0's, but for the minimum input
delays, which are the column top's earliest launch into each group at FF
less 6 ps: 21 ps at ``lane_``, 18 ps at ``pulse_``, ``rot_`` and
``corr_rd_``, and 27 ps at ``rst_n``. The column slice's views state the
timer's least period, with the common path's credit, as their minimum
period (783.1 ps at SS). Flat timing of the column levels leaves
+12.5 ps of setup slack at SS and +11.7 ps of hold slack at FF, and
the top keeps 0.2 to 10.2 ps above the minima at FF in both modes.

Not checked
-----------

- The memories have a typical view only, so every slack through them, the
  power and the drop are estimates. With the specification's 5.6 mW added
  to their views' power, the slice's memories take 17.4 mW at 1.25 GHz, so
  the drop is overstated.
- The memories are empty cells in the GDS, since the platform holds no
  layout for them.
- Sign-off's DRC ran on the windows that it samples on a die of this size,
  at the top and in the slice.
- Each SPEF holds the one RC corner of the kit's rules, so no RC spread
  between corners is in the views.
- The SDC names one reference register for all corners, where sign-off
  chooses one at each corner. The budgets then move by the spread of the
  port registers about the mean arrival, which the sign-off runs of release
  2.0 put at 36.7 ps at the top and 16.0 ps in the slice.
- Release 3.0's slice view states a minimum period without the common
  path's credit on its clock tree (780.8 ps at SS, where the timer gives
  762.8 ps with it), which the top's sign-off holds to the period. A chip
  that reads the view with another period gets that pessimism. The column
  slice's views state the timer's figure.
- The top leaves the fall of ``scan_en`` before a capture edge untimed. Both
  of sign-off's modes hold it constant, and every setup repair and setup
  figure of the top's flow holds it at 0, so no run times the top's paths
  from the port to the SE pins, the clock gates' test enables and the
  slices' ``scan_en`` pins. ``scan_en`` must fall at least its setup under
  Port timing (955.9 ps at SS) before a capture edge. A capture at the
  200 MHz shift clock meets this, and a capture one functional cycle after
  the fall does not. The slice's flow repairs setup with ``scan_en`` free.
- The read-back reads no GDS. The bounding box of each level's GDS, read once
  in KLayout, is its outline.
- The views of the top hold no on-chip variation beyond the 5% derates.
