Top first pass to GDS
=====================

``make top-gds top-flat`` took the top from its global placement through the
scan stitch, the clock tree, global and detailed routing and a routed repair
to ``build/aps/final.odb``, merged its GDS with the slice's, and timed both
levels flat. The slice's views came from its routed database. ``signoff run
signoff/aps.toml`` was then run whole. The flow from synthesis takes about six
minutes on four threads, and the sign-off run about twenty.

Stages
------

The scan stage cuts the top's 13,279 flip-flops by y into four strips and
runs each chain from the west edge to the east edge, up and down columns of
5.4 um. The chains hold 3,320, 3,320, 3,320 and 3,319 flip-flops. The
placement's buffers on ``scan_en`` are taken out and the tree is built again
from the port buffer, with a buffer beside each slice's ``scan_en`` pin. Its
widest net drives 64 loads. Every port gets a buffer, as in the slice.

The tree is built from LVT buffers with the clock wires priced as M5. The
builder counts the slice's insertion delay from the clock tree path of its
view, so each slice's ``clk`` pin is reached early by about that much. From
``build/aps/cts.log``::

    cts: slow: u_slice_0 clk at 242.5 ps, top registers at 389.2 ps
    cts: fast: u_slice_0 clk at 145.7 ps, top registers at 227.2 ps

With the slice's own tree (108 to 150 ps slow, 65 to 93 ps fast) the slices'
flip-flops are clocked within about 5 ps of the top's registers at both
corners (design-review R10). After the tree each chain is ordered again leaf
by leaf, keeping its flip-flops, and hold repair then sees both corners.

Global routing ends with no overflow, and the tightest spot holds 96% of what
detailed routing can fill. The spine's cuts, counted from the global routes:

===========  =====  =============  =============  =============
cut          nets   M2 tracks      M4 tracks      M6 tracks
===========  =====  =============  =============  =============
west         599    150 of 1,530   281 of 1,147   168 of 860
centre       1,219  416 of 1,530   519 of 1,147   284 of 860
east         1,032  330 of 1,530   444 of 1,147   258 of 860
===========  =====  =============  =============  =============

The centre cut uses 45% of the M4 and 33% of the M6 tracks, so the 55 um spine
stands (design-review R6). Detailed routing ends with no violation, and the
routed repair found no miss on extracted wires, so the routed database is the
final one.

Causes and fixes
----------------

With the routed slice's views, placement read -114.7 ps with ``scan_en`` low.
Repair had run with ``scan_en`` free and spent itself on paths into the
slices' ``scan_en`` pins, which miss by 450 ps at the flow's period and are
timed at 5 ns in the shift mode. The slices' scan outputs, all on the east
edge, missed by 155 ps from the west end of the spine, since the slice's view
keeps its scan arcs in the func mode. Setup is now repaired with ``scan_en``
low, and each slice's scan ports and the error bits sit on the nearer edge.

The first detailed route left 55 spacing and short markers where M6 edge pins
met the ends of the M6 straps at the die edge. The edge pins now stay on M4.

Stitched by place alone, neighbours in a chain stood on clock leaves up to
74 ps apart, and shift hold took 8,048 buffers on SI pins. Ordering each chain
by leaf after the tree cut the hold buffers to about a third.

The first whole sign-off run failed rtl, structure, crossings, equiv, power,
ir, gatesim and parasitics on one name: the buffer beside each slice and its
net were both ``scan_en_slice_<k>``. The buffers are now
``scan_en_buffer_<k>``. The next run failed only static drop::

    FAIL  ir           0 of 2 items passed, 712 s
            fail drop/VDD: 2.6273 % (at most 2), 18.4 mV at u_slice_7 (412.689, 52.023)
            fail drop/VSS: 4.046 % (at most 2), 28.3 mV at u_slice_4 (57.105, 52.407)

The slices draw 245 of the 261 mW, so the drop is worst at their pins. We
halved the M8 and M9 pitch to 10.8 um. The flow's own drop analysis
(``flow/top/power.tcl``, with the timer's activity) had judged it on a routed
trial layout, with 42% less drop at the slices' pins. The next whole run
passed VDD at 1.80% and missed VSS at 2.16%.
The feed points were then redrawn in ``signoff/aps.toml`` on the same layout:
each bump became five points along the 16 um of strap under its pad in place
of three, and VSS took three of the five bump rows over each row of slices,
since the slices' VSS dropped more than their VDD at the same feed. ``signoff
run signoff/aps.toml --only power,ir`` then read::

    PASS  ir           2 of 2 items passed, 446 s

with 1.72% on VDD (12.0 mV at ``u_slice_7``) and 2.00% on VSS (14.0 mV at
``u_slice_1``, 0.003% under the limit).

=============================  ===============  ===============
figure                         first layout     final layout
=============================  ===============  ===============
setup at placement, func       -114.7 ps        +32.6 ps
router markers                 55               0
top cells                      58,389           50,540
hold buffers                   10,788           3,203
drop on VDD (sign-off)         2.63%            1.72%
drop on VSS (sign-off)         4.05%            2.00%
=============================  ===============  ===============

Result
------

A whole run on the final layout with the earlier feed points failed static
drop alone (28 checks passed, VSS at 2.16%). The whole run with the redrawn
feed points, on the same layout, passed every check
(``runs/aps_signoff.txt``)::

    PASS  slack        36 of 36 items passed, 165 s
    PASS  ir           2 of 2 items passed, 665 s
    PASS  drc          3 of 3 items passed, 1206 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS aps: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +27.9 ps at SS and hold slack +8.6 ps at FF, both on
extracted wires. The workload gives 261 mW, of which the slices draw 245 mW.
Drop is 1.72% on VDD and 2.00% on VSS (1.9967%, 14.0 mV at ``u_slice_1``),
so VSS passes with almost no margin. That run wrote the top's figures in
``runs/signoff.csv``.

Flat timing (``make top-flat``) reads the top's and each slice copy's routed
netlist with their extracted parasitics, one corner and mode a session. From
``build/aps/flat.log``::

    flat: slow-func: setup 13.2 ps (tns 0.0), hold 18.8 ps (tns 0.0)
    flat: slow-shift: setup 4125.2 ps (tns 0.0), hold 18.8 ps (tns 0.0)
    flat: fast-func: setup 196.8 ps (tns 0.0), hold 8.6 ps (tns 0.0)
    flat: fast-shift: setup 4308.8 ps (tns 0.0), hold 8.6 ps (tns 0.0)

It failed as it should on a missing slice SPEF and on the placed slice
netlist, which has no tree::

    flat: fast-func: setup -300.6 ps (tns -73646.1), hold -809.5 ps (tns -1910639.3)
    flat: fast-func: negative slack

.. image:: aps_final.png

Not checked: the DRC deck ran on 254 of the die's 1,269 windows. A run on
an earlier layout that was stopped part way showed markers of GCUT.AUX.1,
ACTIVE.AUX.1, V1.M2.EN.2 and M2.A.1 beside some cells in its first windows,
which the completed runs did not count. The flow's drop estimate uses the
timer's activity, not the workload's. The memories' timing is typical only, so
every slack is an estimate. Shift-mode setup is timed at 5 ns only, and the
scan chains were not shifted in simulation in this pass.
