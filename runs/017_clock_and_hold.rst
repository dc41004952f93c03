Clock tree, scan order and hold repair
======================================

Release 1.3 spent 300 hold buffers a slice and 3,139 at the top (run record
*Power split of release 1.3*). We tried each cause on the layouts of release
1.3's RTL, from the same scan-stitched placements, with the slice and top
flows run to the routed and extracted stage. Every flow run repeats exactly,
so a change of a few buffers between two settings is real, but settings that
move the tree also move the rest: a slice whose own insertion rises by 20 ps
raises the top's registers by as much, and the top's counts then swing by
several hundred. The figures are the flow's own, on extracted wires.

Top
---

=====  ===============================================  ========  ==========  ==========
run    change                                           hold      setup (SS)  hold (FF)
                                                        buffers   ps          ps
=====  ===============================================  ========  ==========  ==========
t0     release 1.3                                      3,139     +17.3       +7.8
t1     scan order by a walk of the tree                 1,979     +30.3       +8.4
t2     t1, input gates one level up                     1,897     +27.3       +8.5
t3     t1, input registers and copies built 20 ps       2,121     +14.1       +8.7
       early by the builder
t4     as t3 at 30 ps                                   1,787     -24.4       +9.6
t5     t2, hold margin 2 ps                             1,840     +20.8       +8.5
t6     t2, return registers built 15 ps early           2,338     +18.7       +9.9
t7     t2, return registers and copies 20 ps early      2,431     +19.1       +10.8
t10    t2, hold repaired once, on extracted wires       1,214     +20.6       +7.4
t12    t10 without the input gates moved                1,376     +25.9       +7.5
t13    t10 with a hold margin of 5 ps                   1,303     +23.1       +7.4
=====  ===============================================  ========  ==========  ==========

- The scan chains stitched by place and then ordered leaf by leaf crossed
  410 to 494 leaves each, and neighbours often parted near the root. Walked
  down the tree, the chains cross 217 to 293 leaves, and the SI pins took
  few buffers (t1).
- Hold repaired after the tree and again on global routes over-fixed the
  input registers' paths. One bit of ``s_axis_tdata`` had five buffers and
  47.6 ps of hold slack at the end, where the margin asks for 4 ps, because
  the estimates of both stages placed the gated clock of the input registers
  later than the extracted wires do. Repaired once on extracted wires (t10),
  the top needs 1,214.
- Building registers early by the tree builder (t3, t4, t6, t7) moved the
  hold misses to the next stage and raised the tree, and at 30 ps broke
  setup. The two input gates moved one level up (t2, t10 against t12) keep
  their gain.
- Larger buffers (BUFx16f and BUFx24, run c_a) halved the top's tree
  buffers but left its insertion where it was (211 to 406 ps) and raised
  hold at the tree. Larger leaf clusters (c_b) raised it too. Neither was
  kept.

Slice
-----

=====  ===============================================  ========  ==========  ==========
run    change                                           hold      setup (SS)  hold (FF)
                                                        buffers   ps          ps
=====  ===============================================  ========  ==========  ==========
v0     release 1.3                                      300       +19.6       +8.8
v3     hold buffer cells (HB1 to HB4) allowed           281       n/a         n/a
v6     hold repaired once, on extracted wires           288       n/a         n/a
s_c    memories clocked from the clk port's net         257       +28.6       +9.0
s_k    s_c, scan order by the tree, input registers     226       +26.3       +11.9
       and copies built 20 ps early
s_o    s_c, scan order by the tree, hold once on        208       +18.0       +9.1
       extracted wires
s_p    s_o, input registers 20 ps early                 188       +15.7       +12.0
s_r    s_o, hold margin 4 ps                            202       +18.0       +5.9
s_s    s_o, input registers two levels up through a     96        +29.6       +12.0
       buffer of their own
=====  ===============================================  ========  ==========  ==========

- The memories need 50 ps of hold. Clocked from the root's output, they
  stood about 50 ps ahead of the registers, and 53 buffers remained at
  their pins. From the clk port's net, ahead of the root buffer, none
  remained.
- An input of the slice launches at the mean arrival with no minimum
  delay, and its register is reached 10 ps after the mean by the derated
  tree. A port bit then needs just over one buffer of 12 ps beyond its port
  buffer and the 6 ps margin, so each took two.
- The input registers built early by the builder (s_k, s_p) gained 20 to 40
  buffers, but raised the slice's own insertion from 177 to 201 ps, which
  the top pays in its whole tree. Clocked two levels up (s_s), the input
  registers needed no buffers, but stood 49.6 ps before the mean at SS,
  past the 44.4 ps that sign-off allows the port registers. One level up,
  the move could be made for only four of the eleven leaves inside 44 ps,
  and the paths behind the moved registers took 365 buffers in all. None of
  these was kept.
- Allowing the kit's hold buffer cells or lowering the margin saved few
  buffers, since a port bit's need does not fall below one buffer.

Kept for release 2.0: memories clocked from the clk port's net, scan order
by a walk of the tree at both levels, the top's two input gates one level up,
and hold repaired once on extracted wires at both levels.
