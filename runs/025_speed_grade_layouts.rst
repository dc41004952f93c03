Speed grade layouts
===================

Release 3.0 closes the design at 800 ps. The timing of release 2.1's layouts
at that period (run record *Release 2.1 at 800 ps*) decided the order of the
steps below: first a flow aimed at 800 ps, then only what a failing group
still asked for. No RTL change was needed, so no pipeline edge moves, and
the testbench at 800 ps prints a bank latency of 13 with spread 0, a loop
latency of 27 and 1.0 samples a lane a cycle. Figures of the layout of
record come from sign-off's record runs and the project's checks on them.
They rest on the memories' typical-only views and are estimates.

Trials
------

Each trial laid out both levels from synthesis. Trials A to C were judged
on the flow's own extraction and the layout tool's timer at SS in the func
mode (``make top-endpoints`` with the flow's SPEF), trial B also by a whole
sign-off of both levels.

=====  ===============================================  ===================================================
trial  change                                           result
=====  ===============================================  ===================================================
A      constraints at 800 ps, flow unchanged            slice signed off at +20.0 ps; top -67.1 ps: slices'
                                                        ``scan_out`` to the top's ports (14 ends), tracker
                                                        CORDIC -25.9 ps and gain product -24.2 ps
B      ``scan_out`` budget 620 ps; minima from trial    slice +25.5 / +10.8 ps, 26.86 mW; top +27.9 / +5.5 ps,
       A's top less 12 ps; top synthesis with a late    but the slices' ``clk`` pins fail the view's minimum
       derate of 1.10; top hold repaired to 10 ps       period (812.97 ps); three launches under the minima
C      minima from three tops less 6 ps                 view 823.2 ps; top -16.5 ps in the flow
D      slice synthesis with a late derate of 1.10,      view 780.8 ps; no end of the top below 10 ps at SS;
       slice repaired to 35 ps, 1% of the period        every launch above its minimum (the layout of record)
       priced at 20% of area at both levels
=====  ===============================================  ===================================================

What each step answered:

- The slice at 800 ps needed no RTL change. A flow aimed at the period
  closed every unit with sizing and threshold voltage (trial A).
- The slices' scan chains run on across the top to its ``scan_out`` ports,
  which the func mode times against 445 ps of output delay. The slice's
  300 ps of output delay let its ``scan_out`` arrive 440 ps after its clock
  pin, so the slice now gives those ports 620 ps (specification, Slice port
  budgets). In trial B the slice's arc fell to 334 ps.
- Synthesis keeps no margin for the layout. At the top the tracker's CORDIC
  and gain product lost 30 to 50 ps of clock skew and wire after layout, and
  a CORDIC stage of two iterations gives the same netlist when its second
  iteration is formed both ways and then selected, so the RTL form is not what
  limits it. Synthesized with a late derate of 1.10, the top met the period
  with +27.9 ps at sign-off in trial B.
- The top's sign-off holds each slice to the minimum period in its timing
  view. The view writer counts the derates on the whole clock path without
  the common path's credit (812.97 ps in trial B, where the timer with the
  credit gives 780.4 ps). In trial D the slice is synthesized with the same
  derate as the top and repaired to 35 ps, and the view gives 780.8 ps.
- The repair had stopped with slack that the cores' free rows could still
  buy (``RSZ-9933``). At 20% of area for 1% of the period it went further,
  and the recovery after routing takes the cost back where slack allows.
- The launch into the slices moved by up to 16 ps between tops (trial B
  failed the new launch check at three groups), so the minima are the
  earliest over three tops less 6 ps (specification, Slice port budgets).

Slice of record
---------------

Sign-off's record run::

    SIGNOFF PASS aps_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=26.962 setup_slack_ns=0.033227 hold_slack_ns=0.011525 ...

The view's minimum period is 780.8 ps. The slice's memory clock pins stay
ahead of the registers' mean (122 to 129 ps at SS against 222.8 ps) and
within 63.6 ps of slew at SS (``make slice-memory-clocks``). The floorplan
check reads 56.3% utilisation, spares included.

========================================  ==================  ==================
slice                                     release 2.1         release 3.0
========================================  ==================  ==================
period                                    888 ps              800 ps
setup at SS, hold at FF (sign-off)        +26.3, +6.1 ps      +33.2, +11.5 ps
power at the workload                     24.73 mW            26.96 mW
energy a cycle                            21.98 pJ            21.57 pJ
memory clock pins                         10.04 mW            11.14 mW
flip-flops                                3.10 mW             3.43 mW
clock tree buffers                        0.89 mW (98)        1.00 mW (105)
clock gates                               0.05 mW (8)         0.06 mW (8)
hold buffers                              0.01 mW (86)        0.01 mW (95)
other logic                               4.36 mW             5.03 mW
SLVT                                      6.1%                10.2%
static drop, VDD and VSS                  0.18%, 0.16%        0.19%, 0.18%
cells, routed                             15,761              16,215
========================================  ==================  ==================

The rest of the slice's power (memories' other pins, spares, the
specification's 5.6 mW of memory power) is unchanged. The logic takes 15%
more power at 11% more clock, for the sizes and threshold voltages of
800 ps.

Top of record
-------------

Sign-off's record run::

    SIGNOFF PASS aps: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=231.25 setup_slack_ns=0.027747 hold_slack_ns=0.008865 ...

Every slice's ``clk`` pin passes the view's minimum period. Flat timing at
800 ps leaves +14.9 ps of setup at SS and +9.3 ps of hold at FF over all
paths of both levels, no end below the margins in either mode, and the
top's earliest launch into each slice input group 3.5 to 6.6 ps above the
slice's minimum.

========================================  ==================  ==================
top                                       release 2.1         release 3.0
========================================  ==================  ==================
setup at SS, hold at FF (sign-off)        +35.3, +5.4 ps      +27.7, +8.9 ps
flat setup at SS, hold at FF              +21.0, +6.7 ps      +14.9, +9.3 ps
power at the workload, whole block        211.22 mW           231.25 mW
energy a cycle, whole block               187.8 pJ            185.0 pJ
slices                                    197.84 mW           215.70 mW
flip-flops                                5.11 mW             5.69 mW
clock tree buffers                        2.94 mW (738)       4.09 mW (1,288)
clock gates                               0.55 mW (227)       0.56 mW (227)
hold buffers                              0.26 mW (691)       0.36 mW (773)
other logic                               4.35 mW             4.66 mW
SLVT                                      4.6%                8.7%
static drop, VDD and VSS                  1.24%, 1.27%        1.36%, 1.38%
top's flip-flops at SS, mean              370.8 ps            369.6 ps
slices' ``clk`` pins at SS                187.0 to 189.9 ps   187.2 to 192.3 ps
cells, routed                             51,352              51,081
========================================  ==================  ==================

The top's tree grew from 738 to 1,288 buffers, all above the clock gates,
under the repair's higher price of period, and takes 1.15 mW more. The hold
buffers are 10 at the scan inputs, 525 at the port inputs, 3 at the slices'
pins and 235 between registers.

Not checked: the memories' timing and power rest on their typical view, and
DRC at the top ran on the windows that sign-off samples.
