Slice drop from release 2.0 to 2.1
==================================

The slice's static drop fell from 0.71% and 0.72% (VDD and VSS) in release
2.0 to 0.18% and 0.16% in release 2.1, while its power fell by 17%. We
found the worst node of both analyses and what draws current near it.
Release 2.0's slice was rebuilt from commit ea61f2b (its DEF has the digest
that its sign-off recorded) and sign-off's power and drop checks were run on
it again (``signoff run signoff/aps_slice.toml --only power,ir``), which
gave 29.768 mW and 0.7239%, as recorded. Release 2.1's analysis is that of
its record run. Each rail was then solved again outside sign-off with the
same grid, sources and powers (the full rerun gives sign-off's voltages to
the byte), once with the correlation store alone and once with every cell
but the store. The figures rest on the memories' typical-only views and are
estimates.

Cause
-----

In release 2.0 the worst node of both rails is the correlation store's
(``u_correlator.u_ram.u_macro``, at x = 77.5 um, y = 86.0 to 86.8 um). Within
10 um, 9.53 mA are drawn, 99% of them by the store itself. The next source
is the store's clock buffer, 46 uA at 8.7 um, and the other memories stand
22 um or more away. The drop at that node is the store's own:

========================  ==========  ==============  ===================
drop at the store's node  all cells   store alone     all but the store
========================  ==========  ==============  ===================
release 2.0, VDD          4.950 mV    4.950 mV        0.000 mV
release 2.0, VSS          5.067 mV    5.066 mV        0.001 mV
release 2.1, VDD          1.114 mV    1.114 mV        0.001 mV
release 2.1, VSS          1.141 mV    1.140 mV        0.001 mV
========================  ==========  ==============  ===================

Release 2.1 put the store's two clock pins behind a gate (run record
*Memory clock gates*). Its Liberty power fell from 6.195 to 1.084 mW, and
with the specification's 0.4 mW added the store draws 2.120 mA at 0.7 V in
place of 9.421 mA. The drop at its node fell by the same ratio (0.225), so
the path from the store to the M6 feed is the same 0.53 ohm in both
releases. The grid, the feed shapes and every memory's place are unchanged
between the two DEFs.

The solver draws each memory's whole current at one node, tied to the middle
of each of its M4 pin stripes, so a memory's own drop is overstated by an
amount that was not measured.

Release 2.1's worst node
------------------------

With the store lower, the worst node is a clock buffer on the top row,
``clkbuf_ahead_u_previous_u_ram_u_macro`` (BUFx6f at x = 56.0 um,
y = 94.8 um), just outside the previous-pulse memory's halo. It read
1.210 mV in release 2.0 already and 1.236 mV (0.18%) in release 2.1. Its own
26.5 uA makes 1.234 mV of that, through the single V2 to V5 stack beside it
to the M6 feed. Solved with the store at release 2.1's power, release 2.0's
layout reads 0.190% on VSS at the store's former clock buffer, which release
2.1 removed with the gate, so the last step to 0.177% comes from that buffer.

Release 3.0
-----------

The slice of release 3.0 keeps release 2.1's grid, memories and gate. At the
workload at 1.25 GHz its drop is 0.19% on VDD (1.36 mV) and 0.18% on VSS
(1.27 mV), at the same clock buffer, whose current rose with the clock.
