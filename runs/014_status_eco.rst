Status clear by a metal-only change
===================================

Release 1.3 makes the status clear write-one-to-clear (specification,
Configuration and pulse control, and RTL freeze). The RTL, model, cases and
testbench changes are patches in ``eco/``, which ``make`` applies to a copy
of the sources in ``build/eco/src``. The layout change starts from the routed
top of release 1.2, rebuilt from the sources of this repository and checked
against the digests that release 1.2 recorded::

    build/aps_slice/final.def: OK
    build/aps_slice/final.gds: OK
    build/aps/final.def: OK
    build/aps/final.gds: OK

Function first
--------------

The new case ``error_clear`` (played by the ``errors`` run after the
``errors`` case) sets several bits and clears one, clears with data 0,
raises an error in the cycle of its own clear and clears from two lanes of
one beat. On release 1.2's RTL with the new testbench and cases it fails,
and the other eleven runs pass::

    FAIL  test=errors   0.6 s  FAIL cycle 7108: status_error at check 2: expected a seen 0

On the patched RTL all twelve runs pass.

The change in the layout
------------------------

In release 1.2 the four status registers' next states read one inverted
clear, an OAI21 of the configuration write and two AND-OR gates whose
products are the eight lanes' hits on ``ERROR_CLEAR``. The change gives each
bit its own clear, the write and the OR over the lanes of hit and data bit,
and moves each register's pin from the old clear to it. The old clear's
gates stay in place and drive nothing.

``flow/top/status_eco_pick.tcl`` finds these nets by structure on the
release 1.2 database, builds the new gates from spare cells and writes
``eco/status_clear.edits``, 234 lines of instance, pin and net. The stage
``flow/top/status_eco.tcl`` applies the list, takes the wires off every net
that lost or gained a pin, routes those nets again and checks that no
instance was added, removed, resized or moved. It used 73 spares (AO21,
OA21, NAND2, NOR2 and one inverter) and took the wires off 143 nets. Sign-off
counts 148 nets rerouted, since the router moved the wires of five more nets
while it routed these.

Four things decided the form of the change, each judged on the extracted
layout at SS with ``scan_en`` low:

=================================================  ==================
attempt                                            worst slack at SS
=================================================  ==================
AND-OR pairs for every bit, nearest free spare     -190.3 ps
each, routed on M2 and M3
a shorter form for bit 3, whose register reads     -202.4 ps
the clear three gates before its D
OA21 for the early ANDs, NAND2 terms for bits 1    -142.0 ps
and 2, spares chosen near the latest inputs
as above, routed on M2 to M5                       -67.0 ps
spares then swapped to shorten the new nets        +8.5 ps (M2 to M5),
                                                   +3.0 ps (M2 to M4),
                                                   -15.0 ps (M2 and M3)
inputs taken from copies with no wire above M5,    +6.4 ps
bit 3's nets weighted twice
=================================================  ==================

The spares near the configuration block are few for 73 gates (ten clusters
within 30 um), so the first choices spread the later gates up to 76 um away,
and single-drive AO21 and NAND2 cells then took 70 to 145 ps on each long
net. Swapping spares to shorten the new nets brought every bit into slack.

The version routed on M2 to M4 changed M5 and M6 as well: a net that gains
a load loses its wires and is routed again, and several of the data and hit
nets, and the old clear that bit 3's register leaves, had wires on M5 and
M6. The change therefore takes each input from the copy of its signal, among
the source gate's output and the buffered copies behind it, that has no wire
above M5, and routes on M2 to M5.

Sign-off and the project's checks
---------------------------------

These figures come from the changed layout in the working tree, the same
one that ``make signoff`` rebuilds (*Release 1.3* gives the clean run).
``signoff run signoff/aps_eco.toml --record`` passed, with the frozen table
held::

    PASS  frozen       13 of 13 items passed
    SIGNOFF PASS aps_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Each frozen item (base layers, ports, pins, outline, clock tree, M6 to M9
and V5 to V8) reports 0 changes, and the figures give 0 cells added,
removed, resized or moved and 148 nets rerouted. The proof of the routed top
against the patched RTL (``make eco-equiv``) passed with 1,752 of 1,752
compare points, and against release 1.2's RTL it fails::

    equiv: FAIL: verdict NOT-EQUIVALENT, exit 1: the designs differ at status_error[3] in frame 26

The scan shift test passed through all 36 chains (31,695 flip-flops, 0 model
errors), the chains of release 1.2. Flat timing of both levels gives setup
+6.4 ps at SS on bit 3's new clear and hold +7.8 ps at FF in func, and shift
is met.

Masks
-----

``make eco-masks`` compares every GDS layer of the top between the two
releases (``runs/aps_eco_masks.rst``, generated by
``flow/common/mask_list.py``). No base layer differs::

    mask_list: 52 layers of aps compared, 8 changed
    mask_list: New masks are needed for M2, V1, V2, M3, V3, M4, V4 and M5.

M1 and V0 hold no change, since the spares' pins are reached from M2. The
mask list counts 72 more M1 shapes in release 1.3 (4,845,799 against
4,845,727) and no changed M1 polygon. They come with the new V1 cuts, whose
count rises by the same 72: the router draws an M1 enclosure under each cut
it lands on a spare cell's M1 pin. Every one lies inside M1 that release 1.2
already has, since the merged M1 polygons do not change, so M1 needs no new
mask. M6 to
M9 and V5 to V8 keep release 1.2's masks.

Before and after
----------------

===============================  ======================  ======================
figure (top, sign-off)           release 1.2             release 1.3
===============================  ======================  ======================
cells placed                     53,461                  53,461
spare cells free                 1,000                   927 (73 used)
hold buffers                     3,139                   3,139
setup at SS, TNS                 +25.1 ps, 0             +24.2 ps, 0
hold at FF                       +7.7 ps                 +7.7 ps
flat setup at SS, hold at FF     +17.3 ps, +7.8 ps       +6.4 ps, +7.8 ps
drop VDD, VSS                    1.54%, 1.57%            1.54%, 1.57%
power at the workload            261.8 mW                261.9 mW
signal wire                      480,596 um              483,316 um
nets rerouted                                            148
masks changed                                            M2 to M5, V1 to V4
===============================  ======================  ======================

The slices are those of release 1.2, checked by digest before the change.
Not checked: DRC ran on the 236 windows of the top that the command draws,
and the change's own nets were not singled out for it.
