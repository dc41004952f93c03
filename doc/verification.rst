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
                     beat offered in the first cycle after reset
other cases          light random idles and sink stalls
===================  =======================================================

``make bench`` runs the twelve runs as sign-off does, ``make bench-four-state``
runs them in four states, and ``make bench-random`` runs the reset and
workload runs from three random start states and from all ones. The
design's assertions are held off until the first reset has ended, because a
random start state can break them before it.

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

Sign-off's coverage run reached 99.28% of lines (823 of 829) and 99.45% of
branches (359 of 361). The two items not reached are the ``2'b00`` and
``default`` arms of the start table of the phase conversion
(``aps_slice_phase``). They cannot be reached, since the residual angle lies
in [-8192, 8191] and the first two iterations therefore always turn opposite
ways. They are dead code and are listed below.

Sign-off's mutant runs catch 28 of 30 mutants over all modules and 19 of 20
in control logic at the top, and 27 of 30 and 20 of 20 at the slice. The
survivors cannot be caught by a test:

======================================  ==============================================
survivor                                reason
======================================  ==============================================
a memory's clock inverted (three)       a zero-delay simulation samples the same
                                        registered inputs on either edge
clock gate test enable inverted         with ``scan_en`` low the gate only stays open
                                        longer, which changes no value
``block_last`` stuck at 1 in the        the block sum restarts on word 0 regardless,
correlator                              and the extra partial writes are overwritten
                                        one cycle before the single read
bit 7 of the shift-by-5 term in the     the term takes the sign bit of ``x``, and
conversion's even shifter               ``x`` is never negative in any iteration
                                        (checked over all 65,536 phases)
======================================  ==============================================

Known weaknesses
----------------

- The phase conversion's start table has two unreachable arms (above).
- Gate-level runs are sign-off's: every run on the synthesized and the final
  netlist of each level, from three random starts and from all ones.
- Shift mode is covered by the scan shift test alone. ``make slice-shift``
  and ``make top-shift`` flush a random stream through every chain of the
  routed netlists: 564, 564, 564 and 563 flip-flops in each slice and 3,320,
  3,320, 3,320 and 3,319 at the top, 31,319 in all. Capture with
  ``scan_en`` low after a shift is not simulated.
- The testbench can check ``status_error`` only where a case records an
  expected value, which is at each reset and at the end of a case.
