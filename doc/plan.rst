Majalengka-APS specification
============================

Majalengka-APS is the azimuth presummer of the SAR processor. It takes
range-compressed pulses from the range compressor on a 256-bit AXI4-Stream,
corrects each pulse for range walk, rotates every 128-bin range block by a
tracked per-pulse phase, correlates each pulse with the previous one to track
the Doppler of every block, and low-pass filters and decimates in azimuth.
Presummed pulses leave on a second 256-bit AXI4-Stream toward the azimuth
processor, each behind two header beats of per-block rate estimates.

The design has one clock (``clk``, 1.25 GHz from release 3.0 and 1.125 GHz
in the releases before it), one synchronous active-low
reset (``rst_n``) and eight identical hardened lane slices (``aps_slice``,
instances ``u_slice_0`` to ``u_slice_7``) around the top (``aps``). Lane
``k`` is handled by slice ``k``. ``LANES`` is 8 and is not a parameter that
the design supports changing.

The ports and registers are given in the interface note. This document fixes
the arithmetic, the pipeline, the memory schedule, the tracker and the
floorplan. The column derivative lays the same design out for a tall slot as
the levels ``aps_col`` and ``aps_col_slice`` (Column derivative).

Conventions
-----------

- Cycles are counted in rising clock edges. A beat is *accepted at edge 0*
  when ``s_axis_tvalid`` and ``s_axis_tready`` are both high just before
  that edge. A register output *appears at edge E* when it takes its new
  value just after edge E.
- All arithmetic is two's complement. ``x >>> n`` is an arithmetic shift
  right (rounds toward minus infinity). ``sat16`` clamps to
  [-32768, 32767] and ``sat32`` to [-2^31, 2^31 - 1].
- ``round15(v)`` is ``(v + 2^14) >>> 15``.
- Phases are 16-bit unsigned, a full turn is 2^16, and all phase and rate
  sums wrap modulo 2^16.

Data formats
------------

=============================  =====================================================
item                           format
=============================  =====================================================
sample                         16-bit I in bits [15:0], 16-bit Q in [31:16]
lane k of a beat               ``tdata[32k+31:32k]``
swath N                        B blocks of 128 bins, B = 2 to 32 (N = 256 to 4,096)
input beat j of a pulse        bins 8j to 8j + 7, j = 0 to N/8 - 1
walk shift s                   0 to N - 1 bins, per pulse
lane word w                    corrected bin c = 8w + k, w = 0 to N/8 - 1
block m                        lane words 16m to 16m + 15, m = 0 to B - 1
phase, rate                    16 bits, 2^16 per turn
filter coefficient             16-bit signed
accumulator                    32-bit I and 32-bit Q per filter phase
correlation sum                23-bit I and 23-bit Q, I in bits [22:0]
=============================  =====================================================

Processing
----------

Walk correction
~~~~~~~~~~~~~~~

Corrected bin ``c`` of a pulse holds input bin ``c + s``, and is zero where
``c + s >= N``. With ``s = 8q + r`` (``q = s >> 3``, ``r = s & 7``), corrected
word ``w`` needs input beats ``w + q`` and ``w + q + 1``. The crossbar keeps a
window of the current and the previous beat of the pulse. Form the 16-lane
vector ``V`` with lanes 0 to 7 from beat ``w + q`` and lanes 8 to 15 from beat
``w + q + 1``; lane ``k`` of corrected word ``w`` is ``V[k + r]``. A beat with
an index of ``N/8`` or more reads as zero.

Corrected word ``w`` is issued when input beat ``w + q + 1`` is taken from the
input register, so the corrected pulse lags the input by ``q + 1`` beats. Beats
0 to ``q - 1`` contribute nothing, and beat ``q`` only fills the window. The
last ``q + 1`` words of a pulse (its *tail*) need beats past the pulse and are
issued later, one per cycle, in any cycle in which no word of a newer pulse is
issued: an idle cycle, a cycle in which a configuration beat is taken, or the
lag slots (beats 0 to ``q'``) of the next pulse. The first tail word holds
lanes of the last beat; the rest are zero.

When a pulse starts with ``P`` tail words of the previous pulse still pending
and a lag of ``q' + 1`` with ``P > q' + 1``, the ingress holds
``s_axis_tready`` low for exactly ``P - (q' + 1)`` cycles. A rising or
constant walk costs nothing, and a walk that falls by ``8d`` bins costs ``d``
cycles, less one for each configuration beat or idle cycle between the two
pulses. Since a new walk is written by a configuration beat, a fall of 8 bins
costs nothing and a fall of 24 bins costs two cycles.

Every pulse is therefore processed as words 0 to ``N/8 - 1``, in order, in
every lane, and all lanes work on the same word in the same cycle. The whole
output is a function of the order of the input beats alone: idle cycles and
back-pressure change only its timing.

Mixer
~~~~~

Each block of each pulse has a phase ``phi`` from the tracker. The slice
converts it to ``cos`` and ``sin`` (below) before the block starts, and
multiplies every sample of the block by ``cos - j sin``::

    I' = sat16(round15(I * cos + Q * sin))
    Q' = sat16(round15(Q * cos - I * sin))

The rotated sample is what the correlator, the previous-pulse store and the
filter use.

Phase conversion
~~~~~~~~~~~~~~~~

Rotation-mode CORDIC of 14 iterations on 18-bit signed ``x``, ``y`` and
``z``. With ``A[i] = round(atan(2^-i) * 2^16 / (2 pi))``:

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
A[0]   A[1]   A[2]   A[3]   A[4]   A[5]   A[6]   A[7]   A[8]   A[9]   A[10]  A[11]  A[12]  A[13]
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
8192   4836   2555   1297   651    326    163    81     41     20     10     5      3      1
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

1. Quadrant ``u = ((phi + 8192) >> 14) & 3`` and residual
   ``z = phi - 16384 u``, taken as signed in [-8192, 8191].
2. ``x = 19895``, ``y = 0``.
3. For ``i = 0`` to 13: if ``z >= 0`` then ``x, y, z = x - (y >>> i),
   y + (x >>> i), z - A[i]``, else ``x, y, z = x + (y >>> i), y - (x >>> i),
   z + A[i]`` (all three from the old values).
4. By quadrant, ``(cos, sin)`` is ``(x, y)``, ``(-y, x)``, ``(-x, -y)`` or
   ``(y, -x)`` for ``u`` = 0, 1, 2, 3, each through ``sat16``.

Correlator
~~~~~~~~~~

For each rotated sample ``a`` of word ``w`` and the previous pulse's rotated
sample ``b`` of the same word::

    pI = aI * bI + aQ * bQ
    pQ = aQ * bI - aI * bQ
    contribution = (pI >>> 14, pQ >>> 14)

The block sum of lane ``k`` is the sum of the 16 contributions of its words
``16m`` to ``16m + 15`` (23 bits each part, which cannot overflow). It is
written into the slice's correlation store at address ``m``.

The store is written once for every block of every corrected pulse and, with
``scan_en`` low, at no other time. Block ``m``'s sum (Q in [45:23], I in
[22:0], with every mask bit set) is written at address ``m`` at edge 13 of
the loop path below, and every lane writes the same block in the same cycle.
A pulse of ``B`` blocks therefore writes addresses 0 to ``B - 1`` once each
and in order, whether its sums are valid or not, and addresses ``B`` to 31
keep what they held. Words that do not end a block and idle cycles write
nothing, and a slice writes nothing from the second edge at which its
registered ``rst_n`` is low. One write per block rather than one per word
keeps the store's power low.

The previous-pulse store holds the walk-corrected, rotated samples of the
pulse before. The sums of the first pulse after reset, and of the first pulse
after a swath change, are invalid, and the tracker ignores them.

Tracker
~~~~~~~

The tracker keeps, for each block ``m`` (0 to 31), a phase ``phase[m]``, a
rate ``rate[m]`` and two pending errors ``pend[0][m]`` and ``pend[1][m]``,
one for each pulse parity. All reset to zero.

*Loop.* When block ``m`` of corrected pulse ``p`` has been written in every
slice, the tracker reads the eight sums, adds them (``X`` from the I parts,
``Y`` from the Q parts, 26 bits) and takes the angle and magnitude by a
vectoring CORDIC of 10 iterations on 28-bit signed ``x``, ``y`` and 16-bit
``z``:

1. If ``X < 0``: ``x, y, z = -X, -Y, 32768``; else ``x, y, z = X, Y, 0``.
2. For ``i = 0`` to 9: if ``y >= 0`` then ``x, y, z = x + (y >>> i),
   y - (x >>> i), z + A[i]``, else ``x, y, z = x - (y >>> i),
   y + (x >>> i), z - A[i]``.
3. The error is ``e = z`` (16 bits, signed) and the magnitude is ``M = x``.

If pulse ``p``'s sums are valid and ``M >= 1024 * CORR_THRESHOLD``, ``e`` is
written into ``pend[p mod 2][m]``. Otherwise nothing is written.

*Advance.* Block ``m``'s phase for pulse ``p`` is computed one block ahead:
for ``m >= 1`` when word ``16(m - 1)`` of pulse ``p`` is issued, and for
``m = 0`` when word ``16(B - 1)`` of pulse ``p - 1`` is issued (``B`` of pulse
``p - 1``). The first pulse after reset has no such word, and its block 0
keeps phase 0. The advance takes ``e = pend[p mod 2][m]``, clears that entry,
and with the gains ``KP`` and ``KI`` of the pulse whose word was issued::

    rate[m]  = rate[m] + ((e * KI) >>> 8)
    phase[m] = phase[m] + rate[m] + ((e * KP) >>> 8)

using the new rate. The new phase is broadcast to the slices on ``rot_``.

The error of pulse ``p`` is applied by the advance of pulse ``p + 2``. Since
at least 32 words are issued between the end of block ``m`` of pulse ``p``
and that advance, and the loop takes at most 30 cycles, this holds at every
swath and for every pattern of idle cycles. The loop writes
``pend[p mod 2][m]``, and an advance that falls in the same cycle clears
either an entry of the other parity or that of another block of pulse ``p``
(at least two blocks ahead), so the two never write the same entry. The
table therefore needs a loop write and an advance clear in the same cycle.

A constant Doppler of ``f`` counts per pulse is tracked because the rate
integrates the error. The shifts round toward minus infinity, so the rate
settles where ``(e * KI) >>> 8`` is zero, which leaves a residual error of
less than ``256 / KI`` counts a pulse (2 to 8 counts at the gains of the
tracking case). With ``KP = KI = 0`` the loop is open and every phase stays
zero. Phase 0 converts to (32764, 4), so the open-loop mixer scales by
-0.01 dB and rotates by 0.007 degrees.

Azimuth filter
~~~~~~~~~~~~~~

The filter has decimation ``D`` (2 to 8) and ``T`` taps (1 to ``2D``) with
coefficients ``h[0]`` to ``h[T - 1]``. Pulses are numbered ``i`` from the
schedule origin (below). Phase a opens a window at every ``i = 2Dn``, phase
b at every ``i = 2Dn + D``. A window covers ``T`` pulses, so each pulse lies
in at most one window of each phase. For a phase whose window started at
``i0`` and ``t = i - i0 < T``, the pulse is tap ``t`` of that window, with
coefficient ``h[t]``; otherwise its coefficient is 0.

For each lane word and each phase, with ``x`` the rotated sample::

    acc = (t == 0 ? 0 : acc) + h[t] * x          (sat32, I and Q apart)

At the last tap (``t = T - 1``) the phase *dumps*: ``sat16(round15(acc))``
is the presummed sample of that word. The two phases never dump in the same
pulse. A dump pulse gives one presummed pulse of ``N/8`` beats.

The schedule origin is the first pulse after reset, the first pulse of a new
swath, and the pulse at which a new filter configuration takes effect. At an
origin every open window (one that has started and not yet dumped) is
discarded without output, and phase a opens a window.

A write to ``DECIMATION``, ``TAPS`` or any ``COEF`` register makes the
filter configuration pending. It takes effect at the first pulse start after
the write at which ``i mod D = 0`` under the old schedule (a window
boundary), and that pulse becomes the origin. With ``T <= D`` no window is
open at a boundary, so nothing is lost. A swath change takes effect at the
next pulse start, which is then an origin, and also applies a pending filter
configuration.

Output
~~~~~~

An output pulse is two header beats followed by ``N/8`` data beats. Data beat
``w`` carries the presummed samples of lane word ``w`` of all lanes. Header
beat 0 holds ``rate[0]`` to ``rate[15]`` (block ``m`` in bits
``[16m+15:16m]``) and header beat 1 holds ``rate[16]`` to ``rate[31]``.
Entries for ``m >= B`` are zero. The header is taken when the dump pulse's
word 0 is issued: entry 0 then holds the rate with which block 0 of the dump
pulse was advanced, and entries 1 to ``B - 1`` the rates of the pulse before.
Word 0 also triggers the advance of block 1, and the header is taken ahead of
it.

=========================  ================  ============  ===========
beat                       ``tuser[1:0]``    ``tlast``     ``tdata``
=========================  ================  ============  ===========
header 0                   ``2'b11``         0             rates 0 to 15
header 1                   ``2'b10``         0             rates 16 to 31
data 0 to ``N/8 - 2``      ``2'b00``         0             samples
data ``N/8 - 1``           ``2'b00``         1             samples
=========================  ================  ============  ===========

Configuration and pulse control
-------------------------------

Configuration arrives in-band as beats with ``s_axis_tuser[1]`` high. Each
lane word of such a beat is one register write, ``{we, 7'b0, addr[7:0],
data[15:0]}``. Words with ``we`` low are skipped. The writes of a beat apply
in lane order, so a later lane wins over an earlier one at the same address.
``tlast`` and ``tuser[0]`` are ignored on configuration beats.

Writes go to shadow registers. Each input pulse takes a copy of the shadow
registers when its first beat is accepted, and the copy travels with the
corrected pulse, including its tail. ``DECIMATION``, ``TAPS`` and ``COEF``
take effect as given under the filter. A configuration beat taken while a
pulse is open is dropped whole and sets ``status_error[0]``.

Input pulses
~~~~~~~~~~~~

A beat with ``tuser[1]`` low and ``tuser[0]`` high opens a pulse when none is
open. A pulse is exactly ``N/8`` beats of the active swath:

- A pulse whose ``tlast`` comes early is padded with zero beats to ``N/8``,
  for which the ingress holds ``s_axis_tready`` low, and ``status_error[1]``
  is set.
- A pulse that reaches ``N/8`` beats without ``tlast`` ends there. Further
  beats up to and including the next ``tlast`` are dropped, and
  ``status_error[1]`` is set.
- ``tuser[0]`` inside an open pulse is ignored.
- A sample beat with ``tuser[0]`` low while no pulse is open (and none is
  being dropped) is dropped, and ``status_error[2]`` is set.

While the rest of a long pulse is being dropped, a configuration beat is
dropped too and sets ``status_error[0]``, and ``tuser[0]`` is ignored until
the ``tlast``. The bit for a long pulse is set when its beat ``N/8 - 1`` is
taken without ``tlast``.

A pulse with ``N`` different from the previous pulse's is a swath change.
``WALK`` keeps the value written. A walk of ``N`` or more is replaced by
``N - 1`` for that pulse and sets ``status_error[3]`` for every pulse that it
clamps. A ``TAPS`` value is clamped to 1 to 16 when written and to ``2D``
when the filter configuration takes effect, and each clamp sets
``status_error[3]``. A pending filter configuration is applied at any origin:
after reset, at a swath change and at a window boundary. Pad beats hold
``s_axis_tready`` low for at most one cycle a beat, and for exactly that where
the source does not pause.

A write to ``ERROR_CLEAR`` clears only the bits of ``status_error`` that are 1
in its ``data[3:0]``, and where several lanes of one beat write it, the bits of
all of them are cleared. An error raised in the beat that clears its bit keeps
the bit set, whatever their lane order. Reset clears every bit.

Pipeline
--------

Edges are counted from the acceptance (edge 0) of the input beat whose arrival
completes a corrected word. A sample that comes from the earlier beat of the
window was accepted one edge before, so its counts are one higher.

=================================================  ===========
stage                                              edge
=================================================  ===========
input register                                     0
sequencer (word issue, pulse control)              1
crossbar input                                     2
crossbar output                                    3
lane launch register, beside each slice            4
slice input register                               5
mixer multiply                                     6, 7
mixer sum, round and saturate                      8
filter multiply                                    9, 10
accumulate                                         11
accumulator write (write waits one cycle: 13)      12
presummed sample rounded                           12
slice output register                              13
top return register                                14
gather beat register                               15
output FIFO write                                  16
``m_axis`` beat appears (FIFO empty, tready high)  17
=================================================  ===========

Loop path of block ``m``, counted from the acceptance of the beat that
completes word ``16m + 15``:

=================================================  ===========
stage                                              edge
=================================================  ===========
correlator multiply                                9, 10
block accumulate                                   11
block sum register                                 12
correlation store write                            13
correlation store read                             14
slice output register                              15
top return register                                16
lane sum                                           17, 18
CORDIC, two iterations an edge                     19 to 23
pending error written                              24
phase path: table, broadcast, launch, mixer        25 to 27
=================================================  ===========

The *output path depth* is 5: from the accumulator write edge of a word's
last tap to the edge at which its ``m_axis`` beat appears, with the FIFO
empty and ``m_axis_tready`` high.

The *bank latency* of a sample is the edge at which its output beat appears,
less the edge at which its own input beat was accepted, less the output path
depth. At full rate it is 12 for samples from the later beat of the window and
13 for those from the earlier one. These figures hold for a word issued one
edge after the beat that completes it is accepted. A beat that the ingress
holds through a stall (pad beats, a falling walk's tail words, or word 0 held
for its header beats under Output FIFO) takes as many cycles more. Every lane
of a corrected word writes its accumulator at the same edge, so the spread
over the lanes of one corrected word is 0.

The *loop latency* of a block is the edge at which ``status_corr_valid``
appears for it, less the acceptance edge of the beat that completes its last
word. ``status_corr_valid`` appears 3 edges after the pending error is
written, the depth of the phase path from the tracker's table to the mixer's
phase register, so the loop latency is 27. It is measured on blocks whose
last word is not a tail word.

Memory access
-------------

Each slice holds four memories behind wrappers:

====================  =====================  =========================================
memory                macro                  word
====================  =====================  =========================================
previous pulse        ``fakeram_256x64``     pair ``w >> 1``: word 2i in [31:0], 2i+1 in [63:32]
accumulators, even    ``fakeram_256x128``    word ``w >> 1`` of even ``w``
accumulators, odd     ``fakeram_256x128``    word ``w >> 1`` of odd ``w``
correlation sums      ``fakeregfile_32x46``  block ``m``
====================  =====================  =========================================

An accumulator word holds phase a I, phase a Q, phase b I and phase b Q in
bits [31:0], [63:32], [95:64] and [127:96].

The single-port memories take one access per cycle. At full rate each takes
one read and one write every two cycles: an accumulator memory is read at
edge 9 of its word and written at edge 12, and the previous-pulse store is
read at edge 7 of an even word and written at edge 9 of the odd word after
it. Reads always go first. A write that meets a read waits one cycle in a
one-entry write buffer.

*Bound.* Reads of one memory come only from words of one parity (the
previous-pulse store reads on even words only), and consecutive words of one
parity are separated by a word of the other, so two reads of one memory are
at least two cycles apart. Writes follow their reads by a fixed count, so
they too are at least two cycles apart. A write that meets a read at edge
``x`` is written at ``x + 1``, where no read can be, and the next write comes
at ``x + 2`` at the earliest. The buffer is therefore empty whenever a write
arrives, for any pattern of idle cycles. ``N/8`` is even, so parity alternates
across pulse boundaries too. A word is next read in the next pulse, at least
32 words later, so no read meets a pending write to its own address.

The correlation store is written at edge 13 and read at edge 14 of the same
block, so a read always returns the sum of the current pulse. Memories are not
reset, and their contents are not used until written.

Output FIFO
-----------

The output FIFO holds ``m_axis`` beats (256 data bits, ``tlast`` and
``tuser``). Every dump word and header beat takes a credit when it is issued,
and returns it when its beat leaves on ``m_axis``. The ingress accepts a beat,
and the sequencer issues a tail word, only while enough credit is left for
everything that can be issued before the decision takes effect. ``m_axis_tready``
low therefore never loses data, and only stalls the input.

The depth follows from the credit round trip. A word issued at edge 1
appears on ``m_axis`` at edge 17 and is taken at edge 18. Its credit goes
back through a register beside the FIFO and another beside the sequencer,
and the registered count makes it usable for the issue at edge 21, so a
credit is busy for 20 issue slots. Full rate with ``m_axis_tready`` high
therefore needs 20 credits. The two header beats of a dump pulse take their
credits with word 0 and leave two cycles and one cycle before it, so their
credits are back before word 17 needs one and they add no depth. The skid
entry of the ingress holds beats that have not been issued and takes no
credit. The FIFO holds 19 entries and the ``m_axis`` register the twentieth.
At most 20 beats are outstanding, so the FIFO cannot overflow however long
``m_axis_tready`` stays low.

The header beats enter the gather at edges 13 and 14 of word 0's issue, so
word 0 of a dump pulse is issued only when no dump word was issued in the two
cycles before it. This can delay word 0 by up to two cycles only where two
dump pulses follow each other at a schedule origin. The input then stalls for
as many cycles, also where word 0 is a tail word.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the top and
pipelined to the slices, where it is registered again at the pin. From the
second edge at which ``rst_n`` is low, and until every register behind a
port is out of reset, ``s_axis_tready``, ``m_axis_tvalid`` and
``status_corr_valid`` are low. The
minimum reset length is 16 cycles, which covers the reset pipeline and the
longest flush. Reset clears the configuration to its reset values, the
tracker table, the pulse and filter schedule, the output FIFO and every valid
bit of the pipeline. The memories are not reset.

Clocks and test
---------------

There is one clock and no crossing. Scan shift runs at 200 MHz with
``scan_en`` high. Every flip-flop is a mux-D scan flip-flop without
asynchronous reset, on four balanced chains per slice and four at the top.
Clock gates are instances of one wrapper around the kit's integrated clock
gate, with the test enable on ``scan_en``.

Clock distribution
~~~~~~~~~~~~~~~~~~

The design is balanced as one tree from the top's ``clk`` port to every
register of both levels.

In the slice, ``clk`` enters in the middle of the port edge. A root buffer
beside the pin drives the register tree, which the tree builder makes in
four to five levels of LVT buffers (BUFx4 to BUFx12), its clock gates included, with
a skew limit of 30 ps, built to sign-off's slew limit of 60 ps at SS, which
reads about 40 ps at TT where the limit applies. Each memory takes its clock from the ``clk`` pin's net, ahead
of the root buffer, through a buffer of its own beside its clock pin. The
correlation store takes its clock in the same way through its gate, which
stands beside its clock pins in place of the buffer. The
memories' clock pins are then reached at 121 to 127 ps at SS against 208 ps
for the registers on the mean, which pays for their 50 ps of hold at every
corner (no hold buffer remains at their pins). Their read data,
registered before use, gains as much, and the memory inputs give it up out
of most of a period.

At the top, ``clk`` enters on the north edge above the central channel
(x = 241.07 um) and is carried by a trunk that the flow draws before the
tree is built (``flow/top/trunk.tcl``):

- the port's wire runs down the channel on M7 to the root, a BUFx24 at the
  channel's mouth, 2 um inside the spine's top edge;
- the root drives one branch west and one east along the spine on M6, each
  to a BUFx16f on the spine's centre line (y = 119.34 um), midway between
  the two columns of its half (x = 113.63 and 356.82 um), and a BUFx16f
  beside itself that is the root of the top's
  register tree;
- each half's buffer drives a BUFx12f in the spine, 2 um from each of the
  four slice ``clk`` pins of that half, so that every slice pin is three
  cells below the port on a path of the same shape.

The builder leaves the trunk as drawn and builds the top's register tree,
its 227 clock gates included, below its buffer. The slices' registers sit
behind the slice's own insertion, which the slice's timing view gives as
the clock tree delay of its ``clk`` pin, and the builder balances the top's
registers to the slice pins' arrival plus that delay. The launch and return
registers beside a slice and the slice's port registers are so clocked
together, with a common path through the root.

=============================================  ==============  ================
figure (func mode)                             SS, routed      FF, after tree
=============================================  ==============  ================
slice insertion to its registers               208 ps (mean)   not measured
slice ``clk`` pins at the top                  187 to 190 ps   134 to 137 ps
top registers                                  371 ps (mean)   233 ps (mean)
=============================================  ==============  ================

The SS figures are the routed layouts' (``make slice-power-split``, ``make
top-power-split``), the FF figures the top's tree stage's own estimate.

The budget is a slice insertion of at most 220 ps at SS, the tree's own skew
within 30 ps at each level, and the port registers within 44.4 ps of the
mean arrival (5% of the period, sign-off's limit). The top's insertion
follows from the slices': each buffer costs 40 to 70 ps at SS, so the slice
pins, three cells below the port, are reached at about 190 ps, and the top's
registers wait for the slice's own tree after that. Built by the builder
alone, the tree reached the pins through four buffers at 232 ps and held the
top's registers back to 395 ps, with 117 ps of skew between them by the
timer, against 94 ps now. The tree, trunk included, has 738 buffers, where
release 2.0's had 1,385 and the builder's own 1,261 (run records *Clock
trunk* and *Memory clock gates*). The trunk's two branches reach the half
buffers with 78 to 83 ps of slew at SS, which their own wire sets. A
repeater midway cured it but moved the slice pins 8.5 ps later against the
top's registers, and was not kept.

At the top the ``s_axis`` input registers and their skid copies are behind
two clock gates that the builder reaches as it reaches any register, so the
gated clock came 31 ps after the mean arrival from which the inputs count.
Each of these gates takes its clock from the net one level above its leaf.
An input with no minimum delay still needs about 27 ps at FF for the
derates, the uncertainty and the hold time, so the top's input bits keep one
or two hold buffers, and the slice's inputs count from the top's launch
(Slice port budgets). Hold is repaired once, on the extracted wires of the
routed layout, to 9 ps beyond the uncertainty in the slice and 10 ps at the
top (7 ps before release 3.0), and the repair leaves every end that meets the margin as it is. The
default repair also padded ends that met it, which in release 2.0 took 283
buffers a slice at a margin of 6 ps. Repaired also on the estimates after
the tree and on global routes, it over-fixed the input registers' paths by
tens of ps.

The scan flip-flops of a level are ordered by a walk down the built tree,
each buffer's branches taken from west to east, and cut into four chains of
equal length (within one flip-flop). Neighbours in a chain then share a
leaf, or branches that part low in the tree, so that the derates count only
below the parting point. Each chain runs towards the end of its stretch that
is nearer its scan output, and the flip-flop nearest the output is taken
last, because the scan outputs are timed in the func mode too.

Clock gating
~~~~~~~~~~~~

Release 2.0 changes the RTL after freeze to save power, for the reason given
by the power split of release 1.3 (run record *Power split of release 1.3*):
outside the memories the clock network leads, with 3.63 mW of flip-flops
(579 of 2,287 behind gates) and 1.14 mW of tree in each slice, and 6.61 mW
and 4.36 mW in the top's own cells. A flip-flop that holds its value on the
ungated clock takes about 1.4 uW at its clock pin, one behind a closed gate
about 0.2 uW.

The testbench counts the gates, 227 in the top's own logic and 8 in each
slice, so release 2.0 keeps these counts and gives the gates to other
registers. The rules are these:

- A register that holds for many cycles loads only with its own load
  condition (once a pulse, once a block, once a read or once a
  configuration write).
- A valid-qualified stage holds through idle cycles, in which its contents
  are not used.
- Registers whose enables can be ORed share a gate. A register that must
  hold while the shared clock runs for another group keeps its load
  condition (a multiplexer a bit). A register that is read only in the cycle
  after its own condition loads at every edge of the shared clock.
- Where the registers behind a gate have a synchronous reset, the enable
  includes ``reset``.
- A memory's clock rises at every edge at which one of its inputs changes or
  is taken. The registers that drive a gated memory load only with their own
  condition, and the gate's enable is the OR of these conditions.
- No latency, pipeline edge or throughput changes (bank latency 13, spread 0,
  loop latency 27, 1.0 samples per lane per cycle in the workload).

==============================  ===================================  ========================================  =======  =====
slice gate                      enable                               registers                                 bits     duty
==============================  ===================================  ========================================  =======  =====
``u_pipeline_gate``             ``valid_5`` to ``valid_10``          mixer, products and sums, ``rotated``,    1,323    0.853
                                                                     ``stored``, ``accumulated``,
                                                                     ``word_7`` to ``word_11``,
                                                                     ``even_sample`` (load)
``u_hold_gate``                 a write that waits, in any of        the three write buffers' held words       344      0.023
                                the three write buffers              and addresses (load)
``u_pulse_gate``                word 0 at the pins or in stages      coefficient and flag copies, stages 5     144      0.058
                                5 to 7, ``reset``                    to 8
``u_block_gate``                last word of a block,                ``block_sum``, ``block_index``,           118      0.209
                                ``corr_read_done``,                  ``corr_block``, ``corr_sum`` (load),
                                ``rot_valid``, ``corr_rd_en``        ``phase``
``u_filter.u_output_gate``      a dump or ``presummed_valid``        ``presummed``, ``out_sample`` (load)      64       0.191
``u_phase.u_phase_gate``        ``phase_valid``, busy,               the conversion's ``x``, ``y``, ``z``,     120      0.475
                                ``finished``, ``block_end``,         the converted and active pairs (load)
                                ``reset``
``u_previous.u_pair_gate``      ``read_done``                        the previous pulse's ``pair``             64       0.417
``u_correlator.u_store_gate``   last word of a block,                the correlation store's ``rclk`` and      2 pins   0.156
                                ``block_done``, ``corr_rd_en``,      ``wclk``
                                ``corr_read``
==============================  ===================================  ========================================  =======  =====

*Duty* is the share of cycles in which the gated clock rises in the workload,
and (load) marks registers that keep their own condition. The ``pulse_``
inputs are held for the whole corrected pulse (interface note, Slice ports),
so their copies shift only while word 0 passes from the pins to stage 8, at
the edges at which a line that always shifts would. The three write buffers of
release 1.3 share one gate, and a held word reloads itself through its
memory port's data select. The even word moves to the pipeline gate, the
phase conversion's results share a gate, and the gates so freed serve the
pulse line, the output registers and the block's registers. The slice keeps 78 flip-flops and its 32
spares on the ungated clock (the valid chain and other one-bit controls,
``word_6``, the filter's tap flags, the conversion's step, ``sample_5``).

Memory clocks
^^^^^^^^^^^^^

The kit's views of the three memory types price every edge of every clock
pin, rising and falling, at 1.345 pJ, whatever the enables. An ungated clock
pin so takes 3.03 mW at 1.125 GHz, and the slice's five pins took 15.15 mW of
its 29.77 mW in release 2.0 (run record *Memory clock gates*). Release 2.1
puts the correlation store behind a gate of its own. The store is written and
read once a block, and its two clocks ran at every edge.

======================  ==================  ===========================  ==========================================  =====
memory pin              gate                release 2.0                  enable in release 2.1                       duty
======================  ==================  ===========================  ==========================================  =====
store ``rclk``,         ``u_store_gate``    every edge, 3.03 mW each     last word of a block, ``block_done``,       0.156
``wclk``                                                                 ``corr_rd_en``, ``corr_read``
previous pulse ``clk``  none                every edge, 3.03 mW          not gated                                   1
even words ``clk``      none                every edge, 3.03 mW          not gated                                   1
odd words ``clk``       none                every edge, 3.03 mW          not gated                                   1
======================  ==================  ===========================  ==========================================  =====

The store's inputs are driven by ``block_sum`` and ``block_index``, which
load at the block's last word, by ``block_done``, which is high in the next
cycle and writes, by ``corr_block``, which loads with ``corr_rd_en``, and by
``corr_read``, which is high in the next cycle and reads. The gate opens for
each of these edges, so the store's clock rises at every edge at which one of
its inputs changes or is taken, whatever state scan or reset leaves. Reset
changes only ``block_done`` and ``corr_read``, and only from high, when they
open the gate themselves, so the enable needs no ``reset``. The
models check this, since an input that moves while its clock is low fails
their clock check. A read is taken in the cycle in which the gate opens for
``corr_read``, and a write in the cycle in which it opens for
``block_done``, which is the last edge before the gate closes again. The
gate's freed place comes from the phase conversion, whose iteration and
result registers now share one gate. The result registers keep their load
conditions, and an iteration at a step of zero shifts by nothing and adds no
angle, so ``x``, ``y`` and ``z`` hold without one.

In release 2.1 the store's pins take 0.47 mW each, and the five 10.04 mW of
the slice's 24.73 mW. The single-port memories stay ungated. At the workload their ports are busy
at every edge of a pulse and idle in about 15% of the cycles (the pipeline
gate's duty of 0.853), so a gate would save about 0.45 mW each. Each would
need a gate beside it, to keep the lead below, and so three more groups
merged elsewhere.

At the top, the 16 gates of the coefficient table (one a word, each open in
0.5% of the cycles) give way to the shadow registers' gate, with the words'
own write conditions, and the crossbar's two pulse stages share one gate.
The 17 freed gates go to these groups:

=====================================  =================================  ========================================  =====  =====
top gate                               enable                             registers                                 bits   duty
=====================================  =================================  ========================================  =====  =====
``u_tracker`` request, read, scaled,   the stage's valid                  the tracker's pipeline stages             197    0.052
write gates
``u_tracker`` half and vector gates    the stage's valid, ``reset``       lane sums, vector and their fields        186    0.057
``u_tracker.u_threshold_gate``         ``threshold_load``, ``reset``      per-parity thresholds                     32     0.018
``u_tracker`` read, return and strobe  a valid entry in the line,         the three delay lines                     132    0.16 to 0.58
delay lines                            ``reset``
``u_gather`` estimate, header and      a valid entry in the line,         the three delay lines                     246    0.04 to 0.42
data delay lines                       ``reset``
``u_sequencer`` input and pulse gates  pulse start, issue of word 0,      the input pulse's context and the         135    0.018
                                       ``reset``                          per-pulse fields of the issued word
``u_config.u_shadow_gate``             a configuration write, ``reset``   shadow registers, coefficient table       314    0.019
                                                                          (load)
``u_schedule.u_schedule_gate``         pulse start, ``reset``             active filter configuration               28     0.018
=====================================  =================================  ========================================  =====  =====

A delay line carries a valid bit at its head and is clocked while a valid
entry is at its input or inside it. When the gate is closed every valid bit
is low, so holding is the same as shifting zeros, and every user reads a
line's fields with its valid. The loop's block fields travel in the CORDIC's
gated stage registers in place of a delay line on the ungated clock. The
per-pulse fields of the issued word load when word 0 is issued, from the
input pulse's context, which is the context of every later word. In all, 20
of the top's flip-flops are removed and 35 move into the CORDIC's stages.
The top keeps 203 of its own flip-flops and its 120 spares on the ungated
clock.

===========  =======  ===========  ============  ======
level        RTL      flip-flops   behind gates  share
===========  =======  ===========  ============  ======
aps_slice    1.3      2,255        579           25.7%
aps_slice    2.0      2,255        2,177         96.5%
aps          1.3      13,279       11,967        90.1%
aps          2.0      13,259       13,056        98.5%
===========  =======  ===========  ============  ======

The counts are from synthesis, before the spare flip-flops come in. Each
gate's enable is formed in the cycle before the edge at which its registers
load, from the condition that makes their user valid one edge later, so a
register read in the cycle after its gate opens holds the new value. The
enables meet their gating checks at SS in sign-off at both levels, and shift
opens every gate, so a chain that crosses gated leaves shifts at every
edge. The saving against release 1.3,
measured on the routed layouts, is in the run record *Power recovery*.

Slice port budgets
------------------

Every slice port has a register beside its pin, and the top has its launch or
return register in a band beside the slice's port edge, so each crossing is a
single register-to-register path. The scan ports and ``scan_en`` are the
exception, since they come straight from or go straight to the top's ports.
The budgets count from the clock arrival at the slice's register nearest the
mean (sign-off's reference register), and from its early arrival for the
minimum.

Of the 773 ps left by the 800 ps period after the setup uncertainty, the top
takes 300 ps of input and output delay and the slice keeps 473 ps from its
pin to its register (561 ps at 888 ps in the releases before 3.0). The top
needs less than half of its share. Flat timing gives the share that the top
takes of the worst crossing of each interface at SS in the slice's own frame
(``make top-flat``, lines ``flat: budget``), and release 2.1's layouts timed
at 800 ps gave 128 to 153 ps:

===============  ====================  ===============
interface        top's share at SS     budget
===============  ====================  ===============
``lane_``        137.1 ps              300 ps
``pulse_``       131.9 ps              300 ps
``rot_``         128.2 ps              300 ps
``corr_rd_``     140.4 ps              300 ps
``corr_sum``     153.3 ps              300 ps
``out_``         138.6 ps              300 ps
===============  ====================  ===============

The scan outputs cross the top to its own ``scan_out`` ports, which the func
mode times against their 445 ps of output delay, so the slice gives them
620 ps of output delay. On the first top laid out at 800 ps the slice's
``clk`` pin saw its clock at 193 ps at SS, the top took 121 ps of buffers and
wire from the slice's pin to its port, and the port had to be reached by
800 + 350 - 27 - 445 + 9 = 687 ps (the top's mean clock arrival of 350 ps and
9 ps of common path). The slice's arc from ``clk`` to ``scan_out`` may so take
687 - 121 - 193 = 373 ps, and 353 ps with the top's 10 ps of setup margin
and 10 ps more. With the slice's mean clock arrival of 199 ps, that is an
output delay of 800 + 199 - 27 - 353 = 619 ps, rounded to 620 ps. The shift
mode and the hold side keep their slack (the scan outputs' minimum stays 0).

The minimum input delays come from the top's earliest launch into each group
at FF, read in the slice's constraints: flat timing gives the arrival at each
pin's first load inside the slice less the early clock arrival at the slice's
reference register (lines ``flat: launch``), the same in both modes. We took
the earliest over three tops laid out at 800 ps (release 2.1's, and two
built at 800 ps before the layout of record), less 6 ps, and rounded down.
The launch moved by up to 16 ps between those tops, so the rebuilt top is
held to the minima by a check: flat timing fails where the earliest launch
into a group, less 2 ps for the slice's port driver and its wire to the first
load, falls below the slice's minimum as sign-off read it.

==========  ==========  ==========  ==========  ===========  =======  =======
group       release     first top   second top  minimum      release  release
            2.1's top   at 800 ps   at 800 ps   input delay  2.1      2.0
==========  ==========  ==========  ==========  ===========  =======  =======
``lane_``   30.3 ps     42.4 ps     29.0 ps     23 ps        17 ps    0
``pulse_``  31.6 ps     45.6 ps     30.3 ps     24 ps        17 ps    0
``rot_``    25.3 ps     38.1 ps     30.2 ps     19 ps        13 ps    0
``corr_``   28.7 ps     40.2 ps     23.9 ps     17 ps        13 ps    0
``rst_n``   33.2 ps     41.5 ps     38.0 ps     27 ps        22 ps    0
``scan_``   top port    top port    top port    0            0        0
==========  ==========  ==========  ==========  ===========  =======  =======

Each launch is the top register's clock ahead of the slice's reference
register on the early side, its clock to output and its wire to the pin. The
scan inputs have no launch register at the top, and a minimum above 0 would
only move their hold buffers into the top. The outputs keep a minimum of 0.
The top's sign-off against the slice's view, flat timing at FF in both modes
and the launch check hold the split. The top's sign-off reads the slice
through its timing view, which at the return registers of the slice's
outputs read hold 3 ps better than flat timing on the first top at 800 ps,
so the top repairs hold to 10 ps (Clock distribution).

Floorplan
---------

The top is two rows of four slices around a horizontal spine that holds all of
the top's logic, so its outline is

    W = 4w + 3c,  H = 2h + s

where w and h are the slice's die, c is the channel between slices (4.32 um)
and s is the spine's height. The slice's core area is fixed by 56%
utilisation, so the ratio W/H, which must be about 2:1 (1.90 to 2.10), is set
by the slice's height and the spine's height. Widening the channels would
also raise it, but they carry no logic and would only cost die.

The slice holds 3,613 um2 of memories. Its routed cells and taps took
2,442 um2 at release 1.0, of which 31 um2 were the 341 hold buffers that
remain once each memory is clocked from the trunk, the chains are ordered by
clock leaf and hold is repaired to 6 ps. At 56% utilisation the core is then
(3,613 + 2,442) / 0.56 = 10,813 um2. The die adds a ring of 1.08 um on every
side.

The spine's height comes from the nets that run along it and from the top's
cell area. On the routed top of release 1.0 (spine 55.08 um) global routing
counted 1,050 nets across the fullest cut, east of the centre, on M2 (332), M4
(457) and M6 (261). Free of the rails and the top's own straps, these layers
give 22.3, 20.8 and 13.8 tracks per um of height. We keep the fullest layer at
about half of its free tracks at the fullest cut, which needs 457 / (0.5 x
20.8) = 43.9 um for M4. The spine is 172 rows (46.44 um). M4 is then at 47%,
M2 at 32% and M6 at 41% of their free tracks, and the rows inside the spine's
rails (482.11 x 44.28 um) hold the top's 8,703 um2 of cells and taps at 41%,
where release 1.0 had 36%. The row count is 4 modulo 8, as is the slice die's,
so that the upper row stands on the 0.048 um pitch of the M4 tracks. Spines of
164 and 180 rows were laid out as well (run record *Top at the 2:1 outline*).
The lower one kept a track of overflow after global routing and lost setup,
and the higher one needed more hold buffers than release 1.0. On the routed
top of release 1.2 M4 carries 425 of its 967 free tracks (44%) at the east
cut.

With s = 46.44 um a 2:1 outline needs a slice about 96 um tall. The core is
348 rows (93.96 um) and 2,132 sites (115.128 um) wide, 10,817 um2, and the die
is 117.288 x 96.12 um (11,274 um2, goal 11,450). The top is then

    W = 4 x 117.288 + 3 x 4.32 = 482.11 um
    H = 2 x 96.12 + 46.44 = 238.68 um

or 115,070 um2 (goal 120,000) at 2.02:1. The slice's height moves in steps of
eight rows (2.16 um), each of which moves the ratio by about 0.08, so 340 rows
would give 2.10:1 (2.104, outside the range) and 356 rows 1.94:1. Release 1.0
kept the slice 100.44 um tall and the spine at 55.08 um, and narrowed the
slice to 107.73 um, which gave 1.74:1. A slice of the same area at 356 rows
(core 114.16 x 96.12 um, die 116.32 x 98.28 um) would have made that top
478.24 x 251.64 um, 120,344 um2 and over the goal, because the spine was held
at 55.08 um. The spine, not the slice, was the term to lower.

The accumulator memories (16.72 x 84 um) stand tall on the west edge
(mirrored, MY) and the east edge (R0), the previous-pulse store (16.72 x 42 um,
MY) and the register file (6.08 x 16.8 um, R0) on the north edge, all flush
with the core edge and with their pins towards the logic. Below the
accumulators 9.96 um of core remains, 7.8 um of rows outside their 2.16 um
halos. The channels between each accumulator and the memory beside it on the
north edge are 18.9 um, which leaves 14.58 um of rows inside the halos, and
the correlator's channel between the previous-pulse store and the register
file is 21.09 um. Every port is on M5 along the south edge, now 117 um long:
bank and phase inputs in the west part, clock, reset and scan in the middle,
correlation and sample outputs in the east part. The slice routes on M1 to M6,
with supply pins on its M6 straps.

The upper row of slices is placed R0 and the lower row MX, so that every
slice's ports face the spine. Channels between slices are 4.32 um, blocked
for cells, and carry only the clock, reset and scan enable feed. Input ports
are on the spine's west edge, output and status ports on its east edge, and
``clk``, ``rst_n`` and ``scan_en`` at the north end of the centre channel,
nearest the middle of the spine, where the clock tree starts. Each slice's
launch and return registers are held in a band of 16 rows beside its port
edge. The top routes on M1 to M7. Its grid puts M7 straps across the slices'
M6 supply pins, under an M8 and M9 mesh.

The mesh is fed at bumps on M9 straps of its own net, 43.2 um apart along a
row, with each VSS bump on the VSS strap nearest the middle between two VDD
bumps. The rows are 21.6 um apart and centred on the die, as many as fit with
their 16 um pads on the die in an odd count: 11 on the 238.68 um die. They
alternate from VSS next to both edges, so VSS has six rows and VDD five,
because the slices' VSS drops more than their VDD at the same feed. Each bump
is read as five points 4 um apart along its strap. The static drop is shared
as 1% inside the slice and 2% at the top (3% per rail), and we hold the slice
to 0.95% and the top to 1.90% to keep a margin against the typical-only memory
views.

Spare cells
-----------

Both levels carry spare cells, so that a later change of function can be made
in the metal and via layers alone. They serve the function in that way only,
and their count follows from the change that they must be able to carry, not
from a size. They are inserted after global placement and before the clock
tree, in clusters on a regular grid over each level's logic area, and are
legalised with the other cells.

The budget is about 2% of the top's cells and about 1% of the slice's. The
mix follows what the synthesised netlists use most. Inverters lead at both
levels (2,592 in the slice and 5,673 at the top at release 1.1), then XOR and
XNOR in the slice's multipliers (2,254), AND2 and NOR2 at the top (1,724 and
1,051) and the AND-OR of two (AO21, 607 and 918). A change of function is
built from two-input gates, so the wide compounds that synthesis picks (AO32,
OA332) have no spares, and an AO21 with its third input low serves as an AND2.

==================  ======  ======  ====================================
cell                slice   top     use
==================  ======  ======  ====================================
``INVx1``           2       4       inversion, polarity of a pin
``NAND2x1``         1       4       AND and OR trees
``NOR2x1``          1       3       AND and OR trees
``AO21x1``          1       5       AND-OR of two, AND2, a masked clear
``OA21x2``          1       2       OR-AND of two
``XOR2x1``          1       2       compare, parity
``BUFx2``           1       2       a long new net
``SDFHx1``          2       3       a new register
``TIELOx1``         1       3       ties the cluster's inputs
==================  ======  ======  ====================================

The top's mix is sized on the smallest change that we expect there, a
write-one-to-clear of the four status bits, which needs an AND-OR term for
each lane and bit (24 AO21 and 16 NAND2 when built as pairs of lanes). On
the layout of release 1.2, ten clusters lie within 30 um of the
configuration block's registers, with 50 AO21 and 40 NAND2 between them.

Every spare is LVT, like the flip-flops and the clock tree, so it adds nothing
to the SLVT share. The tie cells hold every input of the cluster low, a tie
cell to at most 24 pins. Until the chains are stitched the spare flip-flops'
``SI`` pins are tied too, so the slice's cluster starts with 19 pins on one
tie cell and the top's with 51 on three. Once stitched, a slice's tie drives
17 pins (about 13 fF) and the top's three ties 48 pins between them, at most
24 (about 18 fF) on one. The kit's Liberty gives the tie cell no load limit,
so none is checked.
Gate outputs are left open. Spare gates and tie cells are marked dont_touch
when they are inserted, so that no repair resizes or removes them. The tie
nets are not marked, since the stitch takes each spare flip-flop's ``SI`` off
its tie, and an open output gives a repair nothing to buffer.

A spare flip-flop takes its clock from the level's clock net before the tree
is built, so the tree builder balances it as one more sink of the ungated
clock. Its ``D`` is tied low and ``SE`` is on ``scan_en``, and the chains are
stitched by place over every scan flip-flop, spares included, so that each
spare flip-flop sits in a chain and the scan shift test shifts through it. It
is marked dont_touch only after the last repair of the final stage, because
the tree builder can't connect a marked cell and hold repair stops at the
``SI`` of one. Until then nothing on its path needs a resize (its ``D`` is
constant and its ``QN`` feeds only the next ``SI``), and the final stage
fails if a spare of any kind is missing, unmarked or of another master. A
change that uses a spare flip-flop rewires only its ``D`` and adds loads to
its ``QN``. Its clock, ``SE`` and ``SI`` stay as they are, so the clock tree
and the chains are unchanged. The script of such a change clears the mark on
each spare that it uses.

The slice's grid has four columns and four rows over the core, 28.78 um by
23.49 um apart, so that no point of the core is more than 18.6 um from a grid
point. A grid point inside a memory's halo is moved just outside one of the
halo's edges, to the nearest place that is at least half a pitch (14.4 um)
from the clusters placed before it. Three clusters then stand on the west
edge of the logic beside the even accumulators, three on its east edge, two
in the band below the accumulators, two on the east side of the
previous-pulse store and one west of the register file. The top's grid has twenty columns and two rows along
the spine's rows, 24.1 um by 22.1 um apart (no point more than 16.4 um from
a grid point). The floorplan checks measure the greatest distance from a
logic cell to the middle of the nearest cluster on the placed and the final
layout, and hold it to 20 um in the slice and 30 um at the top.

=========  ========  =====  =====  ===============================
level      clusters  cells  ties   share of release 1.1's cells
=========  ========  =====  =====  ===============================
aps_slice  16        160    16     1.0% of 15,906 (1.1% with ties)
aps        40        1,000  120    1.9% of 51,442 (2.2% with ties)
=========  ========  =====  =====  ===============================

The spares and their ties add 23.6 um2 to the slice's cells (0.22% of its
core, so the utilisation rises by about 0.2 points) and 127 um2 to the top's.
At release 1.1's rate of hold buffers on scan inputs (905 of the top's 2,883
serve 13,279 flip-flops), the spare flip-flops would add about 8 hold buffers
at the top and fewer than one in the slice, which the bars of release 1.1
(2,883 and 273) leave no room for, so the count is read on each layout.

Each cluster's rows are kept free by a placement blockage through global
placement (and at the top through the repair that follows it), and the
blockage is taken out just before the spares go in. Spares inserted into a
finished global placement instead moved their neighbours, and the slice then
needed 1,014 hold buffers. With the places kept free the slice needs 300 and
the top 3,139, over release 1.1's counts in every attempt (run record *Spare
cells*), and both counts stand in ``signoff/pending``.

RTL freeze
----------

The RTL is frozen at commit a781c23. After it, an RTL change needs a reason
from a sign-off report, a review or a failing test, named in its commit. The
phase conversion's start table has since been written on the first turn
alone, since its two other arms could never be reached (every arm must serve
the function), and the memory models and the clock gate wrapper carry
simulation-only checks. The outlines of release 1.1, from the routed layouts
at the 56% core and the 2:1 ratio:

===========  ========================  ========================  ============
level        die (um)                  core (um)                 core (um2)
===========  ========================  ========================  ============
aps_slice    117.288 x 96.12           115.128 x 93.96           10,817
aps          482.112 x 238.68          482.112 x 44.28 (spine)   21,348
===========  ========================  ========================  ============

Release 1.3 changes the RTL after freeze for one reason, found by reading the
interface note: a write to ``ERROR_CLEAR`` cleared all four status bits, so an
error raised after the control software read the status and before its clear
was lost without trace. The clear is now write-one-to-clear (Configuration
and pulse control). Release 1.3 carried the change as patches to a copy of the sources and made
it in the metal and via layers of release 1.2 alone, with 73 of the top's
spare cells (run record *Status clear by a metal-only change*). From release
2.0 the RTL, model, cases and testbench hold the change, and the layouts are
built again from them. Releases 1.3 and 1.2 rebuild from their own commits.
Release 2.0 changes the RTL after freeze once more, to save power: the power
split of release 1.3 puts the clock network first outside the memories, and
the registers that hold their value for many cycles go behind clock gates
(Clock gating). Release 2.1 changes it again, for the power split of release
2.0, which gives the correlation store's two clock pins 6.06 mW of the
slice's 29.77 mW for a store written and read once a block: the store's
clocks go behind a gate of their own (Memory clocks). Release 3.0 changes
no RTL. It lays the same design out again at 800 ps, since release 2.1's
layouts timed at that period missed by nearly the same amount in every unit,
which sizing and threshold voltage could recover (run record *Release 2.1 at
800 ps*).

The slice's core follows from 56% utilisation of its memories and its routed
cells, as derived under the floorplan, and the routed slice of release 1.2
sits at 56.2%, spare cells included. The
top's outline is four slices and three 4.32 um channels wide and two slices
and the 46.44 um spine tall, 2.02:1. Its rows, the core that sign-off reports, fill the
spine inside its power rails.

Column derivative
-----------------

The column derivative is release 3.0 laid out for a second processor chip,
which stacks the range compressor, the presummer and the azimuth processor
in a column. Its slot is about twice as tall as it is wide, with the range
compressor to the north and the azimuth processor to the south. The RTL, the
testbench, the cases and the timing grade (800 ps at SS, hold at FF) are
release 3.0's. The derivative adds two levels, ``aps_col`` (the top, module
``aps``) and ``aps_col_slice`` (the slice, module ``aps_slice``), and
release 3.0's levels stay as they are.

Requirements
~~~~~~~~~~~~

- The outline is tall, about 1:2. The die is at most 120,000 um2 and its
  height over its width is 1.8 to 2.2. The slice's die is at most
  11,450 um2.
- ``s_axis_`` pins are on the north edge and ``m_axis_`` pins on the south
  edge.
- Two columns of four slices stand beside a vertical spine that holds all of
  the top's logic, with the ingress at its north end, the crossbar and the
  tracker at the centre and the gather and the FIFO at the south end.
  ``u_slice_0`` to ``u_slice_3`` form the west column from north to south
  (R0, ports on the east edge), and ``u_slice_4`` to ``u_slice_7`` the east
  column, mirrored (MY) so that their ports face west. Channels between
  slices are at most 10 um and hold no logic.
- The slice keeps its cells, memories, scan chains and spare cells at 56%
  utilisation. Its outline and pin plan are new, with every port on the edge
  that faces the spine.
- The top's clock tree holds at most 900 buffers, the trunk included, and is
  built to a plan.
- Every other limit and bar is release 3.0's: the clock and its uncertainty,
  the port delays, the layers, the drop (0.95% in a slice and 1.90% at the
  top on each rail, with a bump plan for the new die), the cells, the memory
  power, the latencies, four balanced chains a level, clock gating, the spare
  cells, SLVT at most 25% a level, the slice's memory clock gate and the
  memories' clock check, and setup at least +10 ps at SS and hold at least
  +5 ps at FF at each level and flat.

Outline
~~~~~~~

The top is two slices and the spine wide, and four slices and three channels
tall:

    W = 2w + S,  H = 4h + 3c

where w and h are the slice's die, c the channel and S the spine's width.
The slice's core area is fixed by 56% utilisation, so its height sets the
ratio together with the spine.

A memory's pins are M4 shapes on its left edge in R0, and M4 runs
horizontally, so every memory must stand with that edge vertical. An
accumulator (16.72 x 84 um) and the previous-pulse store (16.72 x 42 um)
can't then share a column of the slice. Stacked, they need 84 + 42 + 4.32
= 130.32 um of core, a slice die of 132.84 um and a top 544.32 um tall,
which the ratio of 2.2 makes at least 247.4 um wide, 134,700 um2. Each
memory therefore stands in a column of its own, and the slice is about as
tall as release 3.0's slice is wide: the core is 1,734 sites by 428 rows
(93.636 x 115.56 um, 10,821 um2, release 3.0's area within 0.03%) and the
die 95.796 x 117.72 um (11,277 um2). The row count is 4 modulo 8, so the
core's top edge lies on the 0.048 um M4 pitch and the memories, all flush
with the north edge, keep their pins on tracks.

With h = 117.72 um and channels of about 4.32 um, H = 483.84 um. The area
goal then gives W at most 248.0 um and the ratio of 2.2 at least 219.9 um,
so S lies between 28.3 and 56.4 um, in steps of 0.432 um (whole sites and
M5 tracks). The slice is 2,452.5 M4 tracks tall, so uniform channels would
put half of the slices half a track off the top's M4 grid. The channels are
4.296, 4.344 and 4.296 um from the south, and the slices stand at y = 0,
122.016, 244.08 and 366.096 um.

Slice
~~~~~

- The even accumulator stands at the west edge (MY, pins east) and the odd
  one (R0, pins west) faces it across the filter's channel of 21.06 um, which
  keeps 16.74 um of rows inside the two halos.
- The previous-pulse store stands back to back with the odd accumulator,
  two halos (4.32 um) away, with its pins east towards the band beside the
  port edge (18.10 um, 15.94 um of rows).
- The register file stands on the west edge, 4.32 um below the even
  accumulator, with its pins east towards the strip of 29.40 um of rows that
  runs below the accumulators over the whole width.
- All 184 signal ports are on M4 along the east edge, 1.59 pins per um or
  7.6% of the 2,407 M4 tracks of the edge, where release 3.0 put them on M5
  at 3.75 per um (18% of the tracks). The pin edge does not bind. M4 is
  taken because the slice's M6 supply straps end on that edge.
- The spine runs from the ingress and crossbar in the north to the gather in
  the south, so the lane inputs take the north end of the edge (80% to 98%
  of its length), the pulse control and the phase broadcast the rest of the
  north part (55% to 80%), the clock, reset and scan the middle, and the
  correlation read and the presummed samples the south part (2% to 45%). MY
  flips x only, so the east column keeps this order.
- The chains are cut by y into four strips of equal count, and each runs
  west through the south half of its strip and back east through the north
  half, so that it starts and ends near the ports.

Spine
~~~~~

The spine's width comes from the nets that run along it (``python3
flow/top/spine_cut.py``, which counts the nets of the synthesized top across
a cut with each unit at its place along the spine). The crossbar reads a
window of two input beats, so 513 nets run from the ingress to the crossbar.
With the crossbar beside the ingress, as release 3.0's placer put it, the
traffic between units is at most 590 nets at any cut. With the crossbar at
the centre it is 1,042 nets through the second row of slices. A cut through
a unit also carries that unit's own nets, which on release 3.0's routed top
made the cut through the tracker 2.16 times its traffic between units.

The long nets run on the vertical layers M3, M5 and M7. The spine's M5 and
M7 straps now run along it and take their tracks, and the M2 rails and the
M6 straps cross it. A spine of 48.816 um (113 steps) has 1,316 free M3
tracks, 987 on M5 and 673 on M7. The busiest cut then takes at most 45% of
the free tracks wherever the placer puts the crossbar, as release 3.0's
centre cut took 45% of its own. The top is

    W = 2 x 95.796 + 48.816 = 240.408 um
    H = 483.84 um

or 116,319 um2 at 2.01:1, and the spine's rows hold release 3.0's 8,703 um2
of top cells and taps at about 37%.

Pins and clock
~~~~~~~~~~~~~~

- ``s_axis_`` and ``s_axis_tready`` are on the north edge, toward the range
  compressor, and ``m_axis_`` and ``m_axis_tready`` on the south edge,
  toward the azimuth processor, all on M5 within the spine, since the slices
  block M1 to M6 over their area. ``status_error`` leaves north beside the
  configuration that sets it, and the tracker's ``status_corr_`` strobe
  south with the output.
- Each slice's scan ports are on the end of the spine nearer that slice
  (north for slices 0, 1, 4 and 5), since the slices' scan outputs are timed
  at 800 ps against 445 ps of output delay. The top's own chains enter north
  and leave south.
- ``clk``, ``rst_n`` and ``scan_en`` enter on the west edge at the mouth of
  the centre channel, the boundary point nearest the middle of the spine,
  97.8 um from the trunk's root, where the north edge would leave 240 um of
  port wire.

The trunk (``flow/top/trunk.tcl``, with the level's data in
``flow/top/levels/aps_col.tcl``) runs from a root buffer at the spine's west
side of the centre channel south and north along the spine on M7, to a
buffer between the two rows of slices of each half, which drives a buffer
beside each of its four slice ``clk`` pins. The root also drives two delay
buffers and then the register tree's own buffer, below which the builder
makes the top's register tree to a skew limit of 45 ps.

The builder keeps about 55 ps of its skew limit back for what cells,
legalisation and routing may add. At release 3.0's limit of 30 ps it
balanced the rest with many small leaves (1,277 buffers on release 3.0's
top, 1,403 on the first column top), and from 34 ps up it builds about 710
leaves of 19 registers on the mean. That tree brings the top's registers to
about 357 ps at SS, where the slices' pins come at 219 ps and the slices'
registers about 220 ps later, so the launch into each slice would come
82 ps ahead of the slices' registers and cost the top 1,584 hold buffers,
most of them at the slices' inputs. The two delay buffers bring the top's
registers to about 380 ps and the hold buffers to 834 at release 3.0's
hold margin. The tree, the trunk included, holds 757 buffers.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The column slice keeps release 3.0's budgets of 300 ps for the top at every
crossing and 620 ps for its scan outputs. The top takes 114 to 155 ps of the
inputs' 300 ps and 153 to 182 ps of the outputs' at SS (lines ``flat:
budget``). The minimum input delays are derived again from the first column
top's earliest launch into each group at FF, less 6 ps and rounded down:

==========  ===============  ===========  =============
group       first column     minimum      release 3.0's
            top's launch     input delay  minimum
==========  ===============  ===========  =============
``lane_``   27.7 ps          21 ps        23 ps
``pulse_``  24.3 ps          18 ps        24 ps
``rot_``    24.9 ps          18 ps        19 ps
``corr_``   24.1 ps          18 ps        17 ps
``rst_n``   33.0 ps          27 ps        27 ps
==========  ===============  ===========  =============

A top built against these minima and repaired for hold to 10 ps launched
0.4 to 2.8 ps above them and 0.4 ps under the scan inputs' minimum of 0,
since the top's repair moves its launches with the slice's minima, and
flat timing read its input registers at +4.7 ps. The column top is repaired
to 14 ps, and the launch check holds it to the minima.

The column slice's views state as their minimum period the timer's least
period in the same one-corner session, with the uncertainty, the derates and
the common path's credit, where the view writer counts the derates without
the credit. The credit is sound for the top's sign-off, since the tree above
the slice's ``clk`` pin is common to every path that the figure stands for,
and the slice's port paths are carried by the view's port arcs instead. The
column slice is therefore repaired to 15 ps of setup, where release 3.0's is
repaired to 35 ps to keep its view under the period.
