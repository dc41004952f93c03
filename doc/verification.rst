Verification
============

The RTL is checked against a bit-exact reference model by one self-checking
testbench at the top. The model and the testbench were written from the
specification and the interface note, not from the RTL. The slice is tested
where it stands, as the eight instances inside the top.

Testbench
---------

The testbench reads the cases that ``tests/gen_cases.py`` writes from the
model (their table is in ``tests/README.rst``), drives ``s_axis`` with the
idle pattern of each run, takes ``m_axis`` with its back-pressure pattern,
and compares every output beat, the sticky status and the order of the
correction strobes with the model. It checks the AXI4-Stream rules, that no
beat is accepted and no output is valid during reset, and that no control
output is unknown after reset in a four-state simulator. Each run ends with
``BENCH PASS`` or ``BENCH FAIL``.

===================  =======================================================
run                  what it adds to its case
===================  =======================================================
``workload``         full rate, no idles, sink always ready; prints the
                     throughput and latency figures and gives the activity
                     for power
``falling_walk``     no idles; counts the cycles with ``s_axis_tready`` low
                     and compares them with the model's
``idles``            random source idles at every position and long sink
                     stalls, including during header beats (two seeds)
``reset``            resets of exactly 16 and 40 cycles in mid-traffic, a
                     beat offered in the first cycle after reset; ahead of
                     the case, a reset of 30 cycles with ``scan_en`` high
                     for 8 of them, from the sixth on
other cases          light random idles and sink stalls
===================  =======================================================

The design's own assertions check the memory schedule, the credits, the
output FIFO and the tracker. Two further checks cover clock faults whose
results a zero-delay simulation would not show:

- Each memory model fails when an input changes while its clock is low.
  Every input comes from registers on the rising edge, so an inverted memory
  clock shows at once, although its reads would return the same data half a
  cycle later.
- Each clock gate wrapper checks that the gated clock is high during a high
  phase of ``clk`` exactly when the enable or the test enable was high at the
  rising edge, and low otherwise. Out of reset, a gate whose enable is low
  shows a test enable that is stuck high. The ``scan_en`` window of the
  ``reset`` run shows one that is stuck low, since it comes once every
  level is in reset and every gate must then open.

The testbench itself checks two behaviours whose faults leave every output
unchanged:

- Every gated clock rises exactly once in each cycle in which the
  testbench's own ``scan_en`` was high before the edge, whatever the gate's
  functional enable. The check is judged against the port, not against the
  gate's test enable pin, so it also catches a test enable that is wired to
  something other than ``scan_en``.
- Each slice writes its correlation store as the specification gives it
  (Correlator): the testbench frames the input pulses as the ingress does,
  expects blocks 0 to ``B - 1`` of each pulse in order, and fails on a write
  that not all eight lanes make in the same cycle, on a write at another
  address or beyond the expected ones, and on a write still missing at the
  end of the run. Writes during a reset are not judged, and the blocks that a
  reset cuts off are no longer expected.

The design can't be named from the testbench, and sign-off flattens it for
its mutant runs, so the models of the kit's clock gate and of the register
file report to a package (``models/model_probes.svh``) that the testbench
reads. Each instance enrols there with its path. Every run fails unless it
finds one register file in each slice. The ``reset`` run, the only one with
a ``scan_en`` window, counts the clock gates when ``scan_en`` rises and fails
unless it finds 227 at the top and 8 in each slice (291 in all), so a gate
that another model simulates is not left out unseen. It also fails if the
window never comes. Both sign-off configurations name the clock gate models
in their ``[sim]`` table for that reason, for every size and threshold of
the cell, since the routed netlists use several. The workload runs that give
the layout's power activity simulate the routed gates by other models, which
is why the other runs do not count them.

The ``scan_en`` window lies inside a reset because a netlist shifts its
chains while ``scan_en`` is high, and the reset runs its full 16 cycles after
the window. With the test enable tied low in every gate, 130 of the 291 gates
fail both the wrapper's check and the testbench's in that window. The other
161 take the reset into their enable (configuration, filter coefficients,
tracker rows, header rates and the phase conversion's result registers), so
they are open in reset anyway.

``make bench`` runs the twelve runs as sign-off does, ``make bench-four-state``
runs them in four states, and ``make bench-random`` runs the reset and
workload runs from three random start states and from all ones. The
design's assertions are held off until the first reset has ended, because a
random start state can break them before it.

Phase conversion
----------------

``make bench-phase`` compares the phase conversion (``aps_slice_phase``)
with the reference model over all 65,536 phases. The model writes the
expected cosine and sine of every phase into a table, and the unit
testbench ``tests/phase_tb.sv`` converts each phase in turn, makes it
active with a block end and compares both outputs. It also checks that
``x`` is never negative in any iteration, which the argument for one mutant
below rests on. The run passes on the RTL of this note, and it fails on a
start table with one wrong constant (32,768 phases differ).

Measured figures
----------------

From the ``workload`` run, on the RTL of the commit that carries this note:

===============================  ==============  ========
figure                           limit           measured
===============================  ==============  ========
``lane_samples_per_cycle``       at least 1.0    1.0
``bank_latency_cycles``          at most 14      13
``bank_latency_spread_cycles``   0               0
``loop_latency_cycles``          at most 30      27
``falling_walk_idle_cycles``     model: 30       30
===============================  ==============  ========

Coverage and mutants
--------------------

The figures below come from these runs, on the RTL of this note:

.. code-block:: sh

   signoff run signoff/aps_slice.toml --only lock,design,bench,coverage,mutants --out build/verif/signoff/aps_slice.mutants
   signoff run signoff/aps.toml --only lock,design,bench,coverage,mutants --out build/verif/signoff/aps.mutants

=========  ===================  ===================  ===============  ===============
level      lines                branches             mutants, all     mutants, control
=========  ===================  ===================  ===============  ===============
aps_slice  100% (247 of 247)    100% (94 of 94)      29 of 30         20 of 20
aps        100% (817 of 817)    100% (361 of 361)    30 of 30         20 of 20
=========  ===================  ===================  ===============  ===============

At the top, sign-off proved two mutants of the control logic equivalent. At
the slice it set aside one control mutant by its rule for idle memory pins.
The three inverted memory clocks that were drawn (one at the slice, two at
the top) fail the memory models' clock check. The start table of the phase
conversion selects on the first turn alone, since the second turn is always
the opposite one, so every arm of it is reached.

Sign-off's mutant runs flatten the design and leave out its assertions, so
the clock gate wrapper's own check is not there. The testbench's checks on
the gated clocks and the correlation store are, and they catch the mutants
that earlier runs could not:

===========================================  ==========  =====================================
mutant                                       level       caught by
===========================================  ==========  =====================================
``test_enable`` inverted at the hold gate    aps_slice   ``reset``: the gate stays closed in
of the previous-pulse write buffer                       the ``scan_en`` window, in all eight
                                                         slices
``word_11[3:0] == 4'd15`` stuck at 1 in      aps         the first run tried
``block_last`` of slice 0's correlator                   (``falling_walk``): slice 0 writes
                                                         its store on every word
``test_enable`` stuck at 0 at the gather's   aps         ``reset``: the gate stays closed in
clock gate                                               the ``scan_en`` window
===========================================  ==========  =====================================

The first two survived the runs of the last release, where the first was
argued to be equivalent under the memory schedule. That holds in function
only: with ``scan_en`` high the mutated gate follows its enable, and the hold
register misses shift cycles. Sign-off had set the third aside by its rule
for clock gate test pins.

One mutant survives, at the slice:

======================================  ==============================================
survivor                                reason
======================================  ==============================================
bit 7 of the shift-by-12 term in the    the term takes the sign bit of ``x``, and
conversion's even shifter               ``x`` is never negative in any iteration
                                        (``make bench-phase``, all 65,536 phases)
======================================  ==============================================

Release 1.3
~~~~~~~~~~~

Release 1.3 changes the status clear (specification, RTL freeze). At its
commit the RTL, model, cases and testbench changes were patches applied to a
copy of the sources, and from release 2.0 the sources hold them.
The new case ``error_clear`` is played by the ``errors`` run after the
``errors`` case, so the testbench keeps its twelve runs. On release 1.2's RTL
that run fails at its second status check (``expected a seen 0``), and on
the patched RTL every run passes. Sign-off's function checks of
release 1.3's own configuration ran on the patched sources:

=========  ===================  ===================  ===============  ===============
level      lines                branches             mutants, all     mutants, control
=========  ===================  ===================  ===============  ===============
aps_slice  100% (247 of 247)    100% (94 of 94)      29 of 30         20 of 20
aps (1.3)  100% (825 of 825)    100% (365 of 365)    30 of 30         20 of 20
=========  ===================  ===================  ===============  ===============

The slice's RTL is that of release 1.2, and its mutants were drawn again by
the slice's whole sign-off run of release 1.3. The survivor is still the
shifter bit above. At the top the command proved two control mutants
equivalent. Nothing survives at the top.

Release 2.0
~~~~~~~~~~~

Release 2.0 gates the clocks of the registers that hold for many cycles
(specification, Clock gating) and holds the testbench and its cases as
release 1.3 has them. The testbench's census counts 227 clock gates at the
top and 8 in each slice, which the new RTL keeps. Every run passes at both
levels, as do the runs from random start states, the four-state runs and
the phase conversion's own testbench, and the slice's placed netlist is
proved equal to its RTL. Sign-off's function checks:

=========  ===================  ===================  ===============  ===============
level      lines                branches             mutants, all     mutants, control
=========  ===================  ===================  ===============  ===============
aps_slice  100% (254 of 254)    100% (98 of 98)      27 of 30         19 of 20
aps        100% (840 of 840)    100% (370 of 370)    29 of 30         20 of 20
=========  ===================  ===================  ===============  ===============

At the slice the command set one control mutant aside by its rule for idle
memory pins, and at the top it proved two control mutants equivalent. These
survive, and the locked testbench cannot be given a better test for them:

=============================================  ==========  ===============================================
survivor                                       level       reason
=============================================  ==========  ===============================================
bit 7 of the shift-by-12 term in the           aps_slice   as in release 1.3, ``x`` is never negative
conversion's even shifter
``finished`` stuck at 1 in the load of the     aps_slice   the pair then also loads at block ends, where
converted pair                                             the iterations still hold the finished result,
                                                           since ``rot_`` comes at least 8 edges before a
                                                           block ends (interface note)
``word_6[3]`` stuck at 0 in the pulse line's   aps_slice   the line also shifts at word 8 and reloads the
enable                                                     value it holds, since ``pulse_`` is held for the
                                                           whole pulse
the pipeline gate's enable stuck at 1          aps_slice   the stages then load in idle cycles too, whose
(control)                                                  contents are never used; only power changes
``decimation_value[3]`` stuck at 1 in lane     aps         the clamp to 2 then never acts on lane 5's
5's clamp ``decimation_value < 4'd2``                      writes, which no run shows; a case that
                                                           writes a decimation below 2 in lane 5 would
                                                           catch it (the line is that of release 1.3)
=============================================  ==========  ===============================================

The three write buffers share one gate in release 2.0, and a held word
reloads itself through its memory port's data select. No case holds a
write in one buffer while another's write waits, so the reload's
correctness rests on its form and on the memory schedule's assertions, not
on a run: a copy in which the held word took the new write at every edge of
the shared clock passed every run.

Release 2.1
~~~~~~~~~~~

Release 2.1 puts the correlation store's clocks behind a gate of its own and
merges the phase conversion's two gates (specification, Memory clocks), so
the testbench's census of 227 and 8 gates holds. The testbench is now built
with assertions on, so that the memory models' clock checks and the gate
wrapper's own check stop a run. A copy whose store enable lacks the block's
last word fails the ``workload`` run in the store model's clock check. Every
run passes at both levels, as do the runs from random start states, the
four-state runs, the phase conversion's own testbench and the scan shift of
both levels' routed netlists. Sign-off's function checks:

=========  ===================  ===================  ===============  ===============
level      lines                branches             mutants, all     mutants, control
=========  ===================  ===================  ===============  ===============
aps_slice  100% (256 of 256)    100% (102 of 102)    28 of 30         19 of 20
aps        100% (842 of 842)    100% (372 of 372)    29 of 30         20 of 20
=========  ===================  ===================  ===============  ===============

The survivors are four of release 2.0's five, with the same reasons: the
shifter bit and ``finished`` stuck at 1 in the slice, the pipeline gate's
enable stuck at 1 (control), and lane 5's decimation clamp at the top. No
mutant of the store's enable was drawn. One that drops ``block_last`` or
``corr_rd_en`` from it would pass sign-off's runs, which are built without
assertions, and fail the project's own (``make bench``).

Release 3.0
~~~~~~~~~~~

Release 3.0 is a speed grade at 800 ps with release 2.1's RTL, model,
testbench and cases. The testbench takes its clock from the design's first
clock, so every run, the workload among them, runs at 1.25 GHz, and the
workload's activity gives sign-off's power at that clock. It prints the same
figures as at 888 ps: bank latency 13, spread 0, loop latency 27 and 1.0
samples a lane a cycle, since the latencies are counts of edges. Sign-off's
function checks drew the same mutants as in release 2.1 and the same four
survive (the shifter bit and ``finished`` in the slice, the pipeline gate's
enable, lane 5's decimation clamp at the top), with the same reasons.

Column derivative
~~~~~~~~~~~~~~~~~

The column derivative's levels (``aps_col_slice`` and ``aps_col``) have
release 3.0's RTL, model, testbench and cases, and their design files are
release 3.0's. Sign-off of each column level runs the whole testbench,
coverage and mutants again on the same sources and the gate-level runs on the
column layouts' netlists. They print the same figures (bank latency 13,
spread 0, loop latency 27, 1.0 samples a lane a cycle) and the same four
mutants survive. ``make ci`` runs the function checks once, on release 3.0's
levels, since the sources are shared, and the column slice through global
placement with its floorplan check and proof and the early sign-off of both
column levels.

Equivalence
-----------

Sign-off proves each level's netlists equal to its RTL. At the top its proof
leaves the tracker's two gain products (``u_tracker.scaled_phase_term`` and
``scaled_rate_term``, 29 of 40,908 compare points) to 20,000 random cycles,
and says so in its report. ``make top-equiv``, which ``make signoff`` runs,
therefore proves the routed top netlist against the RTL with the project's
own equivalence checker:

- The eight slices are cells of the slice's timing view in both designs, so
  they are boxes compared at their 100 input pins each. The slice's netlist
  has its own proof (``make slice-equiv`` in CI, and sign-off's at the
  slice), and the top holds no memories.
- ``scan_en`` is held low, since the scan multiplexers and the top's four
  chains exist only in the netlist, and ``scan_out`` is left out of both.
- The stages that synthesis writes guide the match of the registers.
- The RTL reads past the output FIFO's 19 entries only in states that its
  pointers never reach, and Verilog makes that read x. The proof takes that x,
  and the default of the FIFO count's multiplexer, as any value, and stops if
  the RTL holds an x anywhere else.
- The run passes only if the checker exits 0 and its report shows every
  compare point proved, none skipped or left open, and exactly eight boxes.

On the routed top of release 1.1 (``make signoff`` in a clean checkout) the
proof passed in 17 s and 1.3 GB on four threads::

    equiv: EQUIVALENT: 1752 of 1752 compare points of the reference (54868 of the netlist), 271 outputs and 800 slice pins, stored bits 13548 against 13506; 17 s, 1346 MB

The 42 stored bits that the netlist lacks are registers that synthesis
removed because nothing reads them or they never change. The 87,500
instances of the netlist that the checker set aside are exactly its fill,
decap and tap cells. A copy of release 1.0's netlist with one NOR2 of the phase product
changed to a NAND2 fails, with its first difference at
``u_slice_0.rot_phase[4]`` in cycle 36, as does one with an XOR2 of the rate
product changed to an XNOR2. Nothing of the function in mode ``func``
remains unproved. Shift mode is covered by the scan shift test alone.

At release 1.3's commit, ``make eco-equiv`` ran the same proof on its routed top against
the patched RTL, and it passed with all 1,752 compare points in 14 s. Run
once against release 1.2's RTL instead, it fails as it must::

    equiv: FAIL: verdict NOT-EQUIVALENT, exit 1: the designs differ at status_error[3] in frame 26

Release 1.2 adds spare cells (specification, Spare cells). The 120 spare
flip-flops of the top are registers that the RTL lacks, so the netlist now
holds 120 more stored bits than before (13,626 against the RTL's 13,548).
Their ``D`` is tied low and their output reaches only the next ``SI``, so with
``scan_en`` low nothing that is compared depends on them, and the proof of
the release 1.2 top passed with all 1,752 compare points. The scan shift test
counts every scan flip-flop of the netlists, spares included (2,287 a slice
and 31,695 in all), and each must pass through its chain.

Known weaknesses
----------------

- The clock gate and memory clock checks rest on zero-delay simulation.
  They say nothing of clock skew or of the gated clocks' timing, which are
  left to static timing.
- A test enable stuck low goes unseen in the clock gates whose enable holds
  the reset, since the ``scan_en`` window lies inside a reset. Release 2.0
  puts the reset into the enables of more gates, so more of them are
  affected.
- Gate-level runs are sign-off's: every run on the synthesized and the final
  netlist of each level, from three random starts and from all ones.
- Shift mode is covered by the scan shift test alone. ``make slice-shift``
  and ``make top-shift`` flush a random stream through every chain of the
  routed netlists: 572, 572, 572 and 571 flip-flops in each slice and 3,345,
  3,345, 3,345 and 3,344 at the top, 31,675 in all in release 2.0. Capture with
  ``scan_en`` low after a shift is not simulated. The test's clock starts
  high, so that the register file's write mask, which tie cells drive,
  settles at time 0 while the memory clocks are high. The test fails on any
  error that a memory model or the simulator reports, and on the routed
  netlists of release 2.0 (``make signoff``) it reports none at either
  level. With the clock
  starting low, the register file's clock check fails once in the slice and
  eight times at the top, and so does the test.
- The correlation store check judges which blocks are written, in which
  order and in which lanes, but not the edge of each write.
- The testbench can check ``status_error`` only where a case records an
  expected value, which is at each reset and at the end of a case.
