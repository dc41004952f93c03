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

The ``scan_en`` window lies inside a reset because a netlist shifts its
chains while ``scan_en`` is high, and the reset runs its full 16 cycles after
the window. With the test enable tied low in every gate, 130 of the 291 gates
fail the check in that window. The other 161 take the reset into their
enable (configuration, filter coefficients, tracker rows, header rates and
the phase conversion's result registers), so they are open in reset anyway.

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

   signoff run signoff/aps_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/aps_slice.tests3
   signoff run signoff/aps.toml --only lock,design,bench,coverage,mutants --out build/signoff/aps.tests3

=========  ===================  ===================  ===============  ===============
level      lines                branches             mutants, all     mutants, control
=========  ===================  ===================  ===============  ===============
aps_slice  100% (247 of 247)    100% (94 of 94)      28 of 30         20 of 20
aps        100% (817 of 817)    100% (361 of 361)    30 of 30         19 of 20
=========  ===================  ===================  ===============  ===============

At the top, sign-off proved one further mutant of all logic and two of the
control logic equivalent, and set one aside by its rule for clock gate test
pins (``test_enable`` stuck at 0 in the gather's gate). At the slice it set
aside one control mutant by its rule for idle memory pins. The three
inverted memory clocks that were drawn (one at the slice, two at the top)
fail the memory models' clock check. The start table of the phase conversion
selects on the first turn alone, since the second turn is always the
opposite one, so every arm of it is reached.

Three mutants survive:

======================================  ==============================================
survivor                                reason
======================================  ==============================================
``test_enable`` inverted at the hold    the hold register of the previous-pulse
gate of the previous-pulse write        store's write buffer then loads in every
buffer (slice)                          cycle, but it is read only in the cycle
                                        after a write waited, when both load the same
                                        value, and the memory schedule never holds a
                                        write for two cycles (see the specification,
                                        Memory access)
``block_last`` stuck at 1 in the        the block sum restarts on word 0 regardless,
correlator (top)                        and the extra partial writes are overwritten
                                        one cycle before the single read
bit 7 of the shift-by-12 term in the    the term takes the sign bit of ``x``, and
conversion's even shifter (slice)       ``x`` is never negative in any iteration
                                        (``make bench-phase``)
======================================  ==============================================

The clock gate wrapper's assertion catches the first of these in our own
testbench, from the first cycle after reset. Sign-off's mutant runs cannot
see it, because the mutated design is flattened without assertions and the
kit's clock gate is simulated from its Liberty view. With the assertion left
out, every run passes with that mutant applied, which agrees with the reason
above.

Known weaknesses
----------------

- The clock gate and memory clock checks rest on zero-delay simulation.
  They say nothing of clock skew or of the gated clocks' timing, which are
  left to static timing.
- A test enable stuck low goes unseen in the 161 clock gates whose enable
  holds the reset, since the ``scan_en`` window lies inside a reset.
- Gate-level runs are sign-off's: every run on the synthesized and the final
  netlist of each level, from three random starts and from all ones.
- Shift mode is covered by the scan shift test alone. ``make slice-shift``
  and ``make top-shift`` flush a random stream through every chain of the
  routed netlists: 564, 564, 564 and 563 flip-flops in each slice and 3,320,
  3,320, 3,320 and 3,319 at the top, 31,319 in all. Capture with
  ``scan_en`` low after a shift is not simulated. The register file's
  model reports its clock check as failed at time 0 in the scan shift test
  (eight times at the top, once in the slice), where the inputs settle while
  the clocks are still low. The test judges only its own SCAN PASS and SCAN
  FAIL lines, so these reports are not counted.
- The testbench can check ``status_error`` only where a case records an
  expected value, which is at each reset and at the end of a case.
