Majalengka-APS integration note
===============================

Chip integration takes the top ``aps`` as one hard block. It holds the eight
hardened copies of ``aps_slice`` (``u_slice_0`` to ``u_slice_7``), so the
chip needs the top's views alone to place, route and time it. The slice's
views are handed off as well, for flat timing across both levels.
``make handoff`` writes the views of both levels to ``build/handoff/aps/``
and ``build/handoff/aps_slice/``, reads every one of them back and compares
the top's timing view with flat timing.

Unless a table names another source, the figures come from the routed
layouts of the run records *Slice first pass to GDS* and *Top first pass to
GDS*, taken through ``make handoff``. They will change when the layouts are
rebuilt.

Outline and pins
----------------

Every layer that a level uses is blocked over its whole outline in its LEF,
so the chip routes over neither level and connects only at the pins.

===========  ==================  ==============================  =====================  ===================
level        outline (um)        layers used                     signal pins            supply pins
===========  ==================  ==============================  =====================  ===================
aps          469.80 x 260.28     M1 to M7, supply mesh M8, M9    607 on M4 and M5       VDD, VSS on M9
aps_slice    114.21 x 102.60     M1 to M6                        184 on M5              VDD, VSS on M6
===========  ==================  ==============================  =====================  ===================

The top's input stream enters on the west edge and its output stream leaves
on the east edge, beside the spine that holds the top's logic (y = 102.60 to
157.68 um). Each slice's scan chains have their ports on the edge nearer the
slice, and the top's own chains run from west to east.

=====  =====  ==================================================================  ====================
edge   layer  ports                                                               position (um)
=====  =====  ==================================================================  ====================
west   M4     ``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``, ``tready``      y 121.25 to 146.30
west   M4     ``status_error``                                                    y 120.86 to 121.15
west   M4     ``scan_in`` of chains 0 to 11 and 20 to 27, ``scan_out`` of         y 102.72 to 157.54
              chains 4 to 11 and 20 to 27
east   M4     ``m_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``, ``tready``      y 104.64 to 155.14
east   M4     ``status_corr_valid``, ``status_corr_block``                        y 122.69 to 123.36
east   M4     ``scan_in`` of chains 12 to 19 and 28 to 35, ``scan_out`` of        y 102.72 to 157.54
              chains 0 to 3, 12 to 19 and 28 to 35
north  M5     ``rst_n``, ``clk``, ``scan_en``                                     x 233.90, 234.91,
                                                                                  235.87
=====  =====  ==================================================================  ====================

The slice has every port on its south edge, which faces the spine: the
``lane_``, ``pulse_`` and ``rot_`` inputs at x = 31.20 to 51.36 um, ``clk``,
``rst_n`` and the scan ports at x = 56.06 to 62.78 um, and the ``corr_`` and
``out_`` ports at x = 67.39 to 75.55 um. The upper row of slices is placed R0
and the lower row MX.

The top's M9 supply straps reach 9 nm past its south and north edges (y =
-0.009 to 260.289 um), in the LEF and in the GDS alike. The read-back fails
on this, and the top's grid must end on the die edge before the views are
released.

Supply and bumps
----------------

The top's supply pins are its M9 straps, 43 of VDD and 43 of VSS, each 1.6 um
wide and the full height of the die. Each net has a pitch of 10.8 um, with
VDD centred at x = 8.6 + 10.8k um and VSS at x = 5.4 + 10.8k um. The supply
pins also hold short stubs on M1, M2, M6 and M8 where rails and straps end on
the die edge, and these need no connection. Inside, the top's M7 straps cross
the slices' supply pins, which are 20 VDD and 20 VSS straps on M6 (0.288 um
wide, 5.4 um pitch).

Sign-off's drop analysis of the top feeds the M9 mesh at bumps in this
pattern, from the power sources of the top's sign-off configuration:

=====  ==========================  ==============================================  =====
net    bump columns, x (um)        bump rows, y (um)                               bumps
=====  ==========================  ==============================================  =====
VDD    8.6 + 43.2k, k = 0 to 10    32.94, 76.14, 119.34, 140.94, 184.14, 227.34    66
VSS    27.0 + 43.2k, k = 0 to 10   11.34, 54.54, 97.74, 162.54, 205.74, 248.94     66
=====  ==========================  ==============================================  =====

Each bump sits on every fourth strap of its net, on a pad that covers 16 um
of the strap, and the analysis feeds it at five points 4 um apart. The twelve
rows are 21.6 um apart. Over each row of slices VSS takes three rows and VDD
two, and the two VDD rows over the spine stand side by side, because the
slices' VSS drops more than their VDD at the same feed. Neighbouring VDD and
VSS bumps are about 28 um apart. A chip that places its bumps otherwise must
run the drop analysis again.

The power comes from the sign-off runs recorded in the two run records, at
the typical corner with the testbench's workload as activity.

==============================  ===========================================
figure                          value
==============================  ===========================================
top at the workload             261.0 mW
of which in the eight slices    245.0 mW
one slice                       30.6 mW, of which 21.4 mW in its memories
static drop at the top          1.72% on VDD, 2.00% on VSS
static drop in a slice          0.63%
==============================  ===========================================

At 0.7 V the top draws about 0.37 A on each net, 5.6 mA a bump on average.
The limit is 3% a rail, shared as 1% in a slice and 2% at the top, so the
top's VSS has no margin at this feed.

Clock
-----

``clk`` is the only clock, 888 ps in function and 5 ns in shift. It enters at
the north edge in the middle of the spine, where the top's tree starts. The
views give the insertion delay from the pin to the registers as their clock
tree paths, for a rising edge that is sharp at the pin and without derates.
An edge of 20 ps adds about 6 ps.

=======  ====================  ====================
corner   aps (ps)              aps_slice (ps)
=======  ====================  ====================
SS       293.4 to 342.5        114.7 to 145.3
TT       219.8 to 253.8        86.1 to 107.8
FF       178.2 to 206.7        69.6 to 87.4
=======  ====================  ====================

The top's tree reaches each slice's ``clk`` pin early by the slice's own
insertion delay, so the slices' flip-flops are clocked within about 5 ps of
the top's registers (run record *Top first pass to GDS*).

Reset
-----

``rst_n`` is synchronous and active low, and it must stay low for at least
16 cycles. The top registers it at the pin, so ``s_axis_tready``,
``m_axis_tvalid`` and ``status_corr_valid`` are low from the second edge at
which it is low until the logic behind them is out of reset. The memories are
not reset. ``rst_n`` enters at the north edge beside ``clk`` and is timed as a
data input with the budget of the other inputs. At the pin it needs a setup
of -122.6 ps at SS and a hold of 139.0 ps at FF.

Port timing
-----------

The port budgets count from the mean clock arrival at the level's own
registers, with a setup uncertainty of 27 ps and a hold uncertainty of 8 ps.

===========  ====================  ====================
level        input delay           output delay
===========  ====================  ====================
aps          0 to 355 ps           0 to 445 ps
aps_slice    0 to 300 ps           0 to 300 ps
===========  ====================  ====================

The handed-off SDC gives every port delay with ``-reference_pin`` to the
register whose clock arrival is nearest the mean at all three corners
(``u_crossbar.window[331]$_SDFF_PP0_/CLK`` at the top and
``u_filter.u_product_a_q.product[10]$_DFF_P_/CLK`` in the slice), so the
budgets follow the tree in a timer that reads the routed netlist and its
SPEF. Timed so, with the slices' views, the top's ports keep these margins in
the func mode:

=========================  =====================================  =====================================
ports                      setup slack at SS                      hold slack at FF
=========================  =====================================  =====================================
``s_axis_`` inputs         215.2 ps (``s_axis_tdata[94]``)        23.8 ps (``s_axis_tdata[191]``)
``m_axis_tready``          149.5 ps                               25.9 ps
``rst_n``                  262.2 ps                               36.1 ps
``scan_in``                125.8 ps (``scan_in[26]``)             39.1 ps (``scan_in[19]``)
``s_axis_tready``          216.2 ps                               53.5 ps
``m_axis_`` outputs        44.7 ps (``m_axis_tdata[149]``)        31.6 ps (``m_axis_tdata[123]``)
``status_`` outputs        80.9 ps (``status_corr_block[1]``)     61.9 ps (``status_error[3]``)
``scan_out``               18.6 ps (``scan_out[13]``)             43.8 ps (``scan_out[0]``)
=========================  =====================================  =====================================

The slice's ports, timed the same way on its own netlist, keep at least
277.5 ps of setup slack at SS (``scan_out[1]``) and 16.5 ps of hold slack at
FF (``lane_sample[26]``).

In the top's view each port is timed against the edge at the ``clk`` pin. A
negative setup means that the input may change after that edge, because the
insertion delay is longer than the path from the pin to its register. The
figures below are the view timed with the project's 5% derates, next to flat
timing of both levels' routed netlists with their SPEF under the same
constraints (``flow/handoff/compare_views.tcl``).

=====================  =============  ===========  ==========
input                  corner, check  view (ps)    flat (ps)
=====================  =============  ===========  ==========
``s_axis_tdata[0]``    SS, setup      -81.5        -81.5
``s_axis_tdata[255]``  SS, setup      -78.6        -78.6
``s_axis_tvalid``      SS, setup      -78.2        -78.2
``s_axis_tlast``       SS, setup      -89.7        -89.7
``m_axis_tready``      SS, setup      -7.0         -7.0
``scan_in[4]``         SS, setup      -55.0        -54.3
``s_axis_tdata[0]``    FF, hold       130.2        130.2
``s_axis_tvalid``      FF, hold       138.9        138.9
``m_axis_tready``      FF, hold       149.3        149.3
``scan_in[4]``         FF, hold       111.3        110.6
=====================  =============  ===========  ==========

=====================  ==========================  ===========  ==========
output                 clock to output             view (ps)    flat (ps)
=====================  ==========================  ===========  ==========
``s_axis_tready``      SS, latest                  519.8        519.5
``m_axis_tdata[0]``    SS, latest                  630.4        629.3
``m_axis_tdata[255]``  SS, latest                  498.1        497.8
``m_axis_tvalid``      SS, latest                  582.3        581.5
``m_axis_tlast``       SS, latest                  627.9        627.0
``status_corr_valid``  SS, latest                  630.1        629.2
``scan_out[4]``        SS, latest                  585.8        583.4
``s_axis_tready``      FF, earliest                252.2        252.2
``m_axis_tdata[0]``    FF, earliest                302.7        302.8
``m_axis_tvalid``      FF, earliest                287.8        287.9
``scan_out[4]``        FF, earliest                284.1        283.5
=====================  ==========================  ===========  ==========

The view and flat timing agree within 2.4 ps at every port compared
(``scan_out[4]`` at SS, through slice 0's view), and within 1.1 ps on the
stream ports. Note that the views' setup and hold checks already hold the
derates, while their clock-to-output and clock tree arcs do not. A timer must
therefore apply the 5% derates to the views' arcs as to its own cells.
Without them the top's clock to output is up to 30.1 ps early at SS
(``m_axis_tdata[0]``).

Scan
----

Every flip-flop is a mux-D scan flip-flop with an inverted output only. The
36 chains shift at 200 MHz with ``scan_en`` high, and chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``.

=================  ===========  ================================  ==========================================
chains             held by      flip-flops                        port edges
=================  ===========  ================================  ==========================================
0 to 3             the top      3,320, 3,320, 3,320, 3,319        in on the west, out on the east
4 + 4s to 7 + 4s   slice s      564, 564, 564, 563                west for slices 0, 1, 4 and 5, east for
                                                                  slices 2, 3, 6 and 7
=================  ===========  ================================  ==========================================

Each flip-flop inverts, so the chains of odd length (3 and 7 + 4s) return
the complement of what is shifted in. ``make top-shift`` on these netlists
flushed all 36 chains, 31,319 flip-flops, and passed.

``scan_en`` enters at the north edge beside ``clk``. Both modes of the SDC
hold it constant (0 in func, 1 in shift), so only the views time its
changes. They were written with it free and ask for a setup of 578.0 ps at
SS and a hold of 117.4 ps at FF at the pin, which the shift period leaves
ample room for.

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

It was seen to fail on an SDC with a misspelt port, on a Liberty without one
pin and on an SDC that sources a script.

Not checked
-----------

- The memories have a typical view only, so every slack through them, the
  power and the drop are estimates. Their views give the slice's memories
  about four times the specification's power, so the drop is overstated.
- The memories are empty cells in the GDS, since the platform holds no
  layout for them.
- Sign-off's DRC ran on sampled windows, 254 of the top's 1,269 and 36 of
  the slice's 132.
- Each SPEF holds the one RC corner of the kit's rules, so no RC spread
  between corners is in the views.
- The SDC names one reference register for all corners, where sign-off
  chooses one at each corner. The budgets then move by the spread of the
  port registers about the mean arrival, which the top's sign-off run puts
  at 5.5 ps.
- The GDS was not read back by the read-back. Its bounding box was read in
  KLayout once and shows the 9 nm overhang of the M9 straps.
- The views of the top hold no on-chip variation beyond the 5% derates.
