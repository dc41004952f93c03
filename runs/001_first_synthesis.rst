First synthesis count
=====================

Both levels were synthesized at full size, eight lanes, with the memories as
macros and the slice as a black box at the top. The counts below come from
the synthesis logs of ``make slice-synth`` and ``make top-synth``.

=========================  ========  =========  ==========
level                      planned   measured   registers
=========================  ========  =========  ==========
``aps_slice``, each        23,000    14,644     2,255
``aps`` (own cells)        17,000    34,237     13,279
all levels                 201,000   151,389
=========================  ========  =========  ==========

The total is 25% below the plan, so the planned size is corrected to the
measured one and nothing is padded or cut.

- The slice is smaller than planned. Each of its twelve 16 x 16 multipliers is
  built from Booth partial products compressed in one stage and added in the
  next, about 300 cells each, and all per-word state lives in the four
  memories. By unit the slice holds the filter (4,889 cells), the correlator
  (3,424), the mixer (3,244), the phase conversion (1,320), the previous
  pulse store's control (411) and the port registers and word count (650).
- The top is twice the plan, as the architecture expected. The output FIFO
  holds 20 beats of 259 bits (5,197 registers), the tracker's table holds 32
  rows of phase, rate and two pending errors with the CORDIC pipeline (2,871
  registers), and each lane has about 178 cells of launch and return
  registers.

The specification's locked planned sizes are 46,000 for the slice and
34,000 for the top, and synthesis may give 1.5 times that. Both levels lie
within it.

SLVT is 11.5% of the slice's cells and 8.4% of the top's, against the limit
of 25%. Synthesis estimates +19 ps of slack on the slice (worst path in the
phase conversion CORDIC) and +1 ps on the top (worst path in the tracker's
vectoring CORDIC).
