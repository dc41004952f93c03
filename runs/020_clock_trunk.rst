Clock trunk
===========

In release 2.0's first build the builder made the whole top tree. It reached
the slices' ``clk`` pins through four buffers (the root at the channel's
mouth, a second one 23 um below it, one in each half and one beside each
pin) and held the top's registers back to meet the slices' registers, which
sit about 160 ps behind their pins in the slice's view. The registers'
insertion was so set by the path to the slice pins, and the buffers of the
top's tree that drive a single buffer (the builder's padding) added levels
down to 11.

We now draw the trunk to the slice pins by hand and let the builder make the
top's register tree below it (specification, Clock distribution). Every
buffer costs 40 to 70 ps at SS, so the aim was fewer cells to the slice pins
on short, upper-layer wires. All variants below started from the same placed
top of release 2.0 and were judged at the tree stage, and the promising ones
on the routed layout. Tree-stage figures are the stage's own estimates on
placement wires, mean of early and late.

Variants
--------

======  ===========================================  ==============  ============  ===========  ============
run     trunk                                        slice pins SS   top regs SS   slice pins   top regs FF
                                                                                   FF
======  ===========================================  ==============  ============  ===========  ============
base    builder alone (release 2.0)                  243.7 to 252.2  411.8         141.4 to     241.5
                                                                                   151.2
A       root, halves, a tap per column driving its   222.0 to 232.2  387.6         139.6 to     237.2
        two slices and the top's sinks nearby                                      145.9
B       slice pins straight on the half buffers      262.5 to 267.8  451.5         205.6 to     309.1
                                                                                   210.4
C       a buffer beside each slice pin, the top's    199.7 to 204.3  363.1         128.9 to     224.6
        sinks under four column taps                                               133.1
D       as C, the top's sinks under one buffer       197.4 to 202.1  360.4         127.0 to     215.8
        beside the root                                                            131.1
E       as D, the root at the channel's mouth        199.9 to 203.9  360.3         132.3 to     217.4
                                                                                   135.7
======  ===========================================  ==============  ============  ===========  ============

- A saved only 24 ps: the builder kept a buffer of its own in front of each
  slice pin, so the pins were still four cells below the port.
- B loaded each half's buffer with four slice pins of about 25 fF each and
  their wires, and the slew on those nets reached 360 ps (CTS-0915). Stopped
  at the tree stage.
- C reached the pins through three cells, but the builder balanced each
  column's tree on its own. The east column's 502 flip-flops came at 335 ps
  (late, mean) against 386 to 395 ps in the others, the tree's skew was
  86 ps, and routed hold repair took 2,204 buffers, with setup at +1.2 ps.
- C with inverters in the root and halves, or with the root and half cells
  swapped (BUFx16f and BUFx24), moved the pins by less than 4 ps.
- D gives the builder one register tree, which it balanced to 18.6 ps of
  skew, against the slice pins plus the view's delay. Routed, it took 1,174
  hold buffers (1,654 in the base), but the recovery after it left +8.9 ps
  of setup, for two causes that the next section gives.
- E keeps D and moves the root up to the mouth of the channel, so that the
  port's wire is 98 um in place of 119 um (finding T3 of the design review).
  It is the trunk of record.

Setup after the recovery
------------------------

The worst path of run D runs from a lane 4 return register beside slice 4
to the gather at the east end, over eight BUFx2 repeaters (about 650 ps of
wire and cells), with its capture gate 57 ps earlier than its launch::

    g_lane[4].u_port.return_out_sample[5]$_DFF_P_/CLK    363.5 (launch)
    u_gather.gather_data[133]$_DFF_P_/CLK               306.6 (capture)
    hold22127/Y (BUFx2_ASAP7_75t_R)                      29.6
    slack (MET)                                           9.8

- The recovery's hold repair ran at the default setup margin of 0. After the
  recovery had left the path at 22 ps, that repair took it to 2.7 ps. It now
  keeps the recovery's setup margin, which gave 22.0 ps before the route.
- The reroute after the recovery took another 13 ps from the resized cells
  of such long paths, which the rounds that give flavours back cannot
  restore (they keep each cell's size). The top's recovery margin is now
  30 ps, which left +25.0 ps routed (run D) and +23.0 ps (run E).

Wide wires
----------

Run E's trunk keeps the 60 ps that the builder keeps on every pin but the
inputs of the two half buffers, at the ends of 148 um branches:

==========================================  ==============  ==============  ==============
pin (routed, extracted)                     SS, thin wires  TT, thin wires  SS, 0.16 um
==========================================  ==============  ==============  ==============
root input (``clk_trunk_root/A``)           59.1 ps         45.4 ps         75.1 ps
root output                                 42.1 ps         28.8 ps         65.5 ps
half buffers' inputs                        78.4, 82.9 ps   72.2, 77.0 ps   74.7, 76.3 ps
slice buffers' inputs                       52.1 to 56.9    44.8 to 49.4    59.9 to 63.2
slice ``clk`` pins                          36.9 to 37.0    27.5 to 27.6    36.3 to 36.8
==========================================  ==============  ==============  ==============

A rule of the kit's next wire width on M6 and M7 (0.16 um, spacing 0.072 um)
routed with no violations but loaded the root with the wider wires' larger
capacitance, so it was not kept. Sign-off's slew limit (60 ps at TT at the
registers' clock pins) is met either way. The half buffers' inputs stand
open in the README.

Result
------

The trunk of run E in sign-off's record runs (both SIGNOFF PASS), measured
with ``make top-power-split`` and ``make top-flat``, against release 2.0's
first build. The slice is unchanged.

==========================================  ====================  ====================
figure (top, SS unless named)               release 2.0, first    with the trunk
                                            build
==========================================  ====================  ====================
insertion at the top's flip-flops, mean     395.0 ps              350.8 ps
slice ``clk`` pins                          229.4 to 237.3 ps     187.9 to 190.2 ps
levels from the port to a flip-flop         11                    9
skew by the tree, by the timer              63.5 ps, 116.7 ps     48.3 ps, 96.6 ps
clock buffers, clock wire                   1,261, 48,409 um      1,385, 48,517 um
clock buffers' power (TT, workload)         3.58 mW               4.09 mW
hold buffers (scan, ports, registers)       1,661 (18, 697, 946)  1,247 (41, 490, 716)
setup at SS, hold at FF (sign-off)          +24.4 ps, +8.8 ps     +33.4 ps, +11.4 ps
flat setup at SS, hold at FF                +7.3 ps, +9.0 ps      +13.6 ps, +11.5 ps
power, own cells and whole block            14.15, 252.30 mW      14.49, 252.63 mW
cells placed, cell area                     53,222, 8,709 um2     52,836, 8,689 um2
==========================================  ====================  ====================

The trunk takes 44 ps off the top's insertion and 20 ps off the timer's skew,
and the hold buffers fall below release 2.0's bar of 1,569. The flat setup
of the first build was set by a ``scan_in`` path that the func mode no
longer times (integration note, Scan); on this layout the worst flat path is
the ``m_axis_tvalid`` output (+13.6 ps). The tree is not smaller: it has 124 more
buffers, 12 of them the trunk's and most of the rest BUFx6f at the leaves
(1,050 against 934), and the clock buffers take 0.51 mW more, so the whole
block's power rose by 0.33 mW and stays under release 2.0's bar of 252.8 mW
by 0.17 mW. Why the builder clusters the leaves more finely under one root
than under its own upper levels was not found.

What was not checked: the trunk's slews at the fast corner, and any place for
the half buffers other than midway between their columns.
