Release 2.1 at 800 ps
=====================

Release 3.0 is a 1.25 GHz speed grade of the same design: 800 ps at SS,
0.63 V, 100 C, with hold at FF. Before any change we timed release 2.1's
routed layouts against the new period, to see which paths miss and why. The
layout tool's timer read the saved databases of both levels with sign-off's
own extraction of each corner and the committed constraints at 800 ps
(``make slice-endpoints`` and ``make top-endpoints``, with the database and
sign-off folder of release 2.1 named), and flat timing read both netlists
with the flow's extraction (``make top-flat``). Every endpoint below 10 ps of
setup at SS or 5 ps of hold at FF was written out and sorted by unit and
class (``flow/common/endpoint_groups.py``). Timing rests on the memories'
typical-only view and is an estimate.

What misses
-----------

Hold does not move with the period, and nothing below the margins was found
at FF in either mode (the top's worst end, ``s_axis_tdata[245]``, reads
+4.5 ps in the layout tool against sign-off's +5.4 ps). The shift mode keeps
over 4 ns. Setup in the func mode misses at both levels and flat:

============  =========  ==========  ==========  ===============
level         below 0    below 10    worst       total negative
============  =========  ==========  ==========  ===============
slice         791        888         -62.7 ps    -25.2 ns
top           1,576      1,751       -59.8 ps    -44.9 ns
flat          8,650      9,531       -67.0 ps    -317.6 ns
============  =========  ==========  ==========  ===============

In the slice every unit misses by nearly the same amount, because release
2.1's recovery after routing gave back every picosecond over its margin::

    unit                     class                fail   near    worst      total
    u_filter                 inside unit           145     17    -62.7    -4713.2
    u_mixer                  inside unit            27      4    -60.7     -834.6
    u_correlator             inside unit            14      1    -60.1     -578.4
    u_phase                  inside unit            70      3    -59.7    -3112.4
    u_correlator             between units         186     11    -58.9    -5863.7
    u_mixer                  between units         144     13    -58.4    -4729.3
    u_filter                 between units         160     11    -57.0    -4734.5
    u_filter                 memory write           44     37    -44.4     -596.0
    u_correlator             clock gate enable       1      0     -9.6       -9.6

The ten worst are the filter's accumulate, the final adds of the filter's,
mixer's and correlator's multipliers and the phase conversion's CORDIC, at
20 to 29 cells, 781 to 806 ps of cells and 3 to 6 ps of wire. Their launch
registers see the clock 217 to 225 ps late and their capture registers
182 to 184 ps early at SS, so the derates on the slice's tree cost 36 to
53 ps of skew (the timer's figure, after the common path's credit). The
phase conversion's CORDIC is no longer the worst path alone. No memory read,
crossing of the slice's ports or scan path misses in the slice.

At the top the I/O leads, then the tracker::

    unit                     class                fail   near    worst      total
    u_slice                  scan                   27      1    -59.8     -937.4
    u_tracker                output port             6      0    -56.3     -240.7
    u_tracker                inside unit           516     44    -52.8   -16390.4
    g_lane                   between units          53     15    -52.4     -958.0
    u_out_fifo               input port              4      3    -50.6     -131.3
    u_sequencer              between units          42      5    -49.8    -1104.6
    u_out_fifo               output port           123      9    -49.5    -2414.6
    u_tracker                clock gate enable      45     14    -48.9     -691.2
    u_config                 between units         285      5    -48.8   -10592.3
    u_out_fifo               inside unit           184     15    -46.2    -4295.5
    u_crossbar               inside unit            95     22    -44.5    -2216.0

The worst are the slices' scan outputs to the top's ``scan_out`` ports,
which the func mode times against the 445 ps of output delay: the slice's
view takes 440 ps from its clock pin to ``scan_out`` and the top four
buffers and 23 ps of wire to the port. ``status_corr_valid`` runs from the
tracker to the east edge in 337 ps of cells. Inside the tracker the gain
product and the CORDIC lead, as in earlier runs (``half_i_low`` to
``vector_x`` -52.8 ps, CORDIC stage to stage -52.7 ps, 22 to 24 cells of
780 to 794 ps and 36 to 47 ps of skew).

Flat timing adds the derates of the top's tree to the slices' paths: the
mixer's ``rotated`` to the correlator's and filter's multipliers reads
-67.0 ps flat against -58.9 ps in the slice, with a launch at 378 ps and a
capture at 323 ps. The top's output FIFO to ``m_axis_tdata`` reads
-61.2 ps.

The plan that follows
---------------------

- The slice's misses are all logic and sizing at 800 ps, about equal in
  every unit, which a flow aimed at 800 ps can reach with threshold voltage
  and size (SLVT at 6.1% a slice against 25%). No RTL change is made until
  a layout at 800 ps shows a group that sizing does not close.
- At the top the same holds for the FIFO, crossbar, configuration and
  sequencer groups. The scan outputs need a budget of their own in the
  slice, since the slice's 300 ps of output delay lets its ``scan_out``
  arrive too late for the top's port.
- Hold keeps its margins, and the slice's minimum input delays are derived
  again from the rebuilt top.
