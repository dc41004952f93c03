Memory clock gates
==================

Release 2.0 missed two of its bars in the slice, power (29.77 against
29.7 mW) and hold buffers (283 against 150). Release 2.1 takes both on at
their causes, with the testbench and cases as release 1.3 has them. All
figures below are from sign-off's record runs and ``make slice-power-split``
and ``make top-power-split`` on them, unless a run is named. They rest on
the memories' typical-only view and are estimates.

Where the power was
-------------------

The power split now gives the memories' power by clock pin, from the edges a
second of sign-off's workload activity and the energy in the memory views
that sign-off read. Every memory view prices each edge of each clock pin,
rising and falling, at 1.345 pJ, whatever the enables::

    memory: u_correlator.u_ram.u_macro (fakeregfile_32x46): rclk 2,252.25 M edges/s
            x 1.3450 pJ = 3.029 mW, wclk 2,252.25 M edges/s x 1.3450 pJ = 3.029 mW; ...
    memory: 5 clock pins 15.146 mW, other inputs 0.041, switching 0.084, leakage 0.516;
            sum 15.788 mW, sign-off 15.788 mW

The five clock pins took 15.15 mW of the slice's 29.77 mW, and the 40 of the
block 121.2 mW of its 252.6 mW. The correlation store, written and read once
a block, took 6.06 mW of it. The split also shows that the views carry
1.72 mW a slice on the address, data and mask pins in bus groups, which
sign-off's power run does not charge, and that sign-off adds the
specification's 5.6 mW a slice on top of the views' power.

Store behind a gate
-------------------

The store's two clocks come from a gate of their own (specification, Memory
clocks), opened at each edge at which an input of the store changes or is
taken. Its place among the 8 gates that the testbench counts comes from the
phase conversion, whose two gates now share one. The flow moves the gate
beside the store and clocks it from the port's net, in place of the store's
lead buffer.

- In the first trial the moved gate kept the ICGx2 that synthesis gave it.
  It drove the store's 50 fF at 310 ps of slew at SS, the store was clocked
  at 214 ps, behind the registers' mean, and its inputs took 155 hold
  buffers (design review row M2). The gate is now swapped to ICGx8DC when it
  is moved, and the store is clocked at 121 to 127 ps, with the other
  memories.
- The scan shift of the routed netlist then failed at time 0 in the store
  model's clock check, where the tied inputs take their values while the
  gated clock is still unknown. The check now starts after time 0, and it
  still fails on an enable without ``block_last`` (``make bench``, now built
  with assertions on).
- The slice's views for the top came out with ideal clocks. The view script
  took a register on the port's net for an unbuilt tree, and the ICG counts
  as one, so the views' clock-to-output lost the slice's insertion (101 ps
  against 260 ps at ``corr_sum``) and the top's repair took 3,128 hold
  buffers. A clock gate no longer counts there.

========================  =================  =================
clock pin (slice, TT)     release 2.0        release 2.1
========================  =================  =================
store ``rclk``            3.029 mW           0.474 mW
store ``wclk``            3.029 mW           0.474 mW
previous pulse ``clk``    3.029 mW           3.029 mW
even words ``clk``        3.029 mW           3.029 mW
odd words ``clk``         3.029 mW           3.029 mW
all five                  15.146 mW          10.035 mW
40 pins of the block      121.17 mW          80.28 mW
========================  =================  =================

The store's clock rises at 15.6% of the edges. The single-port memories stay
ungated: their ports are busy at every edge of a pulse, and the pipeline's
idle share (15%) would save about 0.45 mW each for three more gates, each
beside its memory.

Slice input hold
----------------

The slice's inputs counted from the mean arrival with a minimum of 0. Two
causes made each bit take about two hold buffers.

- The minimum of 0 ignored the top's launch. Flat timing of release 2.0 now
  measures the fastest launch into each group at FF (``flat: launch``), and
  the minima are that less 4 ps: 17 ps for ``lane_`` and ``pulse_``, 13 ps
  for ``rot_`` and ``corr_rd_``, 22 ps for ``rst_n`` (specification, Slice
  port budgets). Sign-off's port entries for the slice follow them.
- The hold repair padded every end that met its margin as well. In a trial of
  the routed repair stage on the same layout it put 222 buffers into the
  slice where 98 met the margin of 6 ps::

      margin 6, default:           Inserted 222 hold buffers.  final WNS 12.461
      margin 6, missed ends only:  Inserted 98 hold buffers.   final WNS 7.660
      margin 9, missed ends only:  Inserted 116 hold buffers.  final WNS 9.172

  The repair now leaves the ends that meet the margin (a hook under
  ``tools/``), and the margin is 9 ps in the slice and 7 ps at the top.

================================  ==================  ==================
hold buffers (slice, FF, func)    release 2.0         release 2.1
================================  ==================  ==================
scan inputs                       10                  5
port inputs                       219                 76
memory pins                       42                  0
other (register to register)      9                   4
scan enables, no timed path       3                   1
all                               283                 86
================================  ==================  ==================

The slice's worst hold at sign-off is now +6.1 ps, at a ``scan_in`` path
(release 2.0: +11.2 ps, padded). The flow read it 3 ps higher, on its own
extraction.

At the top the rebuilt tree is balanced to the slice's view, whose
insertion grew by 16 ps at SS (208 ps against 192 ps mean). The fastest
launches now come up to 3 ps earlier against the slices' mean at FF
(``rot_phase[9]`` 7.7 ps, ``rst_n`` 15.6 ps), and this slice's reference
register is 10.3 ps ahead of its mean at FF (8.1 ps in release 2.0). Of the
4 ps kept below the launch, ``rst_n`` keeps 3.3 ps and the other groups 4.4
to 7.8 ps. Flat hold at the boundaries reads 11.5 ps or more at FF, and the
top's sign-off against the view passes.

Flat timing's frame
-------------------

With the padding gone, flat timing read -4.8 ps of hold at FF at the top's
``s_axis`` inputs, where the top's sign-off reads +6.1 ps. Flat timing read
the top's SDC afresh, which picked the register that the port budgets count
from among the slices' flip-flops too, 11 ps earlier at FF than the top's
own. It now reads the top's constraints as its sign-off read them back, and
reads +6.7 ps at FF and +21.0 ps of setup at SS over all paths.

The power split's cross-check
-----------------------------

The split's timer and sign-off's differed by up to 40 ps at the outputs
(17.9 against 57.7 ps of setup at SS at a slice's ``scan_out`` through the
top, not at FF). Two causes were found:

- With ``-reference_pin`` output delays, sign-off's timer takes the
  reference's arrival on the data's own side and gives no common path
  credit, where the layout tool takes the capture side with credit. The
  split now sets the output delays in sign-off's frame, and the 307 top and
  84 slice outputs agree within 0.25 ps.
- The layout tool slows a gate whose inputs carry one signal as if they
  switched together, by 3.6 ps at an OA331 on the top's worst path, and
  sign-off times one input at a time. A hook under ``tools/`` sets the
  split's timer as sign-off's.

The tolerance is now 1 ps both ways (was 8 ps), and sign-off's worst ends of
release 2.0 and 2.1 agree within it at both levels. Without the hook the
check fails at the top (29.58 against 33.44 ps).

Top clock items
---------------

- The trunk's half buffers read 78 to 83 ps of slew at SS because of the
  150 um branches' own resistance and capacitance (about 2 kohm and 20 fF
  each), not the root's drive: at FF the root's output slew halves and the
  far ends fall by 7 to 8 ps only. A repeater midway along each branch
  brought every trunk input but the root's to 52.5 ps or less at SS. On the
  rebuilt top it moved the slice pins 8.5 ps later against the top's
  registers, and the top's sign-off hold fell to +1.5 ps at the ``s_axis``
  input registers (partial sign-off of that layout), under the bar of 5 ps,
  so it was not kept. The half buffers' inputs stay open.
- The 124 extra buffers of release 2.0 were all above the clock gates: the
  builder gave 180 gates and ungated leaves a private driver where its own
  tree gave 107, to meet its skew limit of 30 ps with the reserve of 52 ps
  that it keeps for routing. Balancing to the slices' pins was not the
  cause: the count stayed at 1,373 with the register tree's root moved
  earlier or later by up to 40 ps. With the slices' new view the builder
  made 738 buffers in all (1,385 in release 2.0, 2.94 against 4.09 mW of
  clock buffer power), with the top's registers 20 ps later (370.8 ps mean
  at SS). A skew limit of 40 ps gave about 710 buffers on release 2.0's
  layout but swung the hold buffers by 477 between two nearly equal
  layouts, so it was not tried for the release.

Result
------

==========================================  ====================  ====================
figure                                      release 2.0           release 2.1
==========================================  ====================  ====================
slice power at the workload                 29.77 mW              24.73 mW
whole block                                 252.63 mW             211.22 mW
top's own cells                             14.49 mW              13.38 mW
slice setup at SS, hold at FF               +26.1, +11.2 ps       +26.3, +6.1 ps
top setup at SS, hold at FF                 +33.4, +11.4 ps       +35.3, +5.4 ps
flat setup at SS, hold at FF                +13.6, +11.5 ps       +21.0, +6.7 ps
hold buffers, slice and top                 283, 1,247            86, 691
top hold buffers (scan, ports, registers)   41, 490, 716          6, 523, 162
slice insertion at SS, mean                 191.8 ps              208.1 ps
memory clock pins at SS                     105 to 129 ps         121 to 127 ps
slice clk pins at the top, SS               187.9 to 190.2 ps     187.0 to 189.9 ps
top's flip-flops at SS, mean                350.8 ps              370.8 ps
timer skew at the top                       96.6 ps               94.0 ps
top clock buffers                           1,385                 738
drop, slice (VDD, VSS)                      0.71%, 0.72%          0.18%, 0.16%
drop, top (VDD, VSS)                        1.50%, 1.53%          1.24%, 1.27%
synthesis cells, slice                      14,258                14,315
==========================================  ====================  ====================

Not checked: no check compares the flat launch figures with the slice's
minima. The slew at the memories' clock pins, which sign-off does not read
(its check reads the flip-flops' pins), was read by no check of the
project's in this build. ``make slice-memory-clocks`` reads it since, on
this layout: at most 63.6 ps at SS, 42.4 ps at TT and 31.9 ps at FF, at the
store's pins, with every memory clocked 85 to 91 ps ahead of the registers'
mean at SS.
