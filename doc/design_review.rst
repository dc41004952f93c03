Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix and the
test or run that covers it. Rows S1 and S2 come from a second reading of the
plan, rows O1 to O4 from the review of the 2:1 floorplan of release 1.1,
before its first layout, rows P1 to P7 from the review of the spare-cell
plan of release 1.2, rows C1 to C7 from the review of the clock
distribution and clock gating plan of release 2.0, before its layouts of
record, rows T1 to T6 from the review of the top's clock trunk and of
the func mode's exception on ``scan_in``, which came after release 2.0's
first build, and rows M1 to M5 from the review of release 2.1's memory
clock gate and derived minimum input delays, before its first layout of
record, rows G1 to G6 from the review of release 3.0's plan for the
800 ps speed grade, before its first layout of record, and rows D1 to D13
from the review of the column derivative's floorplan plan, before its first
layout. That review also
worked through the cases that hold: no pipeline edge moves (the testbench
at 800 ps prints a bank latency of 13 with spread 0 and a loop latency of
27), the loop at the shortest swath is a count of cycles, a memory read keeps
over 470 ps at SS, and the top's inputs and status outputs meet their
355 ps and 445 ps from the reference register.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Swath 256, walk 1: with a rotate inside one beat, lane 7 never visits
       word 31 and handles 31 samples while the others handle 32.
     - high
     - Two-beat crossbar window. Every pulse runs words 0 to N/8 - 1 in order
       in every lane, and the tail is issued after the pulse.
     - bench runs ``workload``, ``falling_walk`` and ``swath_mix`` against the
       model
   * - R2
     - Swath 256: pulse n steered pulse n + 1 or n + 2 depending on the idle
       cycles, and the advance raced the loop write on one table entry.
     - high
     - Pending errors by pulse parity, applied by the advance of pulse p + 2.
       The advance is tied to word issue, so steering does not depend on idle
       cycles.
     - bench runs ``tracking`` and ``idles`` (random idles and back-pressure)
   * - R3
     - Squinted pass with the walk stepping every pulse: every sum invalid,
       so the loop never runs.
     - high
     - The previous-pulse store holds walk-corrected bins. Only reset and a
       swath change invalidate it.
     - bench run ``workload`` (rising walk, loop on) against the model
   * - R4
     - Swath 256, walk 1 then 0: lane 7 reads its even memory twice in a row.
     - medium
     - Removed by R1. The one-entry write buffer absorbs idle cycles only;
       the bound is proved in the specification.
     - RTL assertions on the write buffers, in every bench run, four-state
       and from random starts
   * - R5
     - Seven lanes: a block is 18.3 beats, the stream is 224 bits and the
       build has 28 SRAMs.
     - high
     - LANES is held at 8 and the planned size is corrected instead.
     - first synthesis count in the runs table
   * - R6
     - About 830 nets cross the spine west of the centre against about 1,025
       usable tracks in a 40 um spine.
     - medium
     - Spine of about 55 um, header estimates on a narrow bus.
     - global route of the top's first pass: the centre cut carries 1,219
       nets on 45% of the M4 and 33% of the M6 tracks, so the spine stands
       (``runs/005_top_first_pass``)
   * - R7
     - (32767, 32767) rotated by 45 degrees gives 46,339, which wraps to
       -19,197. Three taps of 0x7FFF overflow a 32-bit accumulator.
     - medium
     - Rounding saturates to 16 bits and the accumulate saturates to 32.
     - bench run ``fullscale`` against the model
   * - R8
     - D changes from 8 to 2 and T from 16 to 4 inside an open window, and a
       third window would overlap the two.
     - medium
     - A filter change takes effect at a window boundary, which becomes the
       schedule origin. Open windows are discarded without output.
     - bench run ``config``
   * - R9
     - M8 runs parallel to the slices' M6 supply pins, so the mirrored row may
       get no vias.
     - medium
     - M7 straps over the slices, across their M6 pins.
     - sign-off's grid and IR checks of the top's first pass
       (``runs/005_top_first_pass``)
   * - R10
     - Launch registers beside the slices race the slices' clock latency
       (about 15 ps of hold margin at the fast corner).
     - medium
     - The top's tree is balanced to the latency in the slice's timing view.
     - flat timing of both levels with extracted parasitics: hold +8.6 ps
       at FF (``runs/005_top_first_pass``)
   * - R11
     - The output FIFO, the tracker table and the memories' hold buffers make
       the cell plan too small.
     - medium
     - Counts are corrected from the first synthesis. Nothing is padded or
       cut.
     - first synthesis count in the runs table
   * - S1
     - The loop wrote only a correction that the advance cleared, so the rate
       was never updated. A Doppler of 3,000 counts a pulse with a gain of 1/2
       left a residual of 2,000 counts, and the header's rate stayed 0.
     - high
     - The advance adds the scaled pending error to the stored rate and then
       adds the new rate to the phase. The header sends the stored rate.
     - bench run ``tracking`` (constant Doppler of 3,000 counts; the model's
       rate reaches it)
   * - S2
     - D = 4, T = 8, N from 256 to 512 inside a window: words 32 to 63 had no
       start in the window and the dump sent stale sums.
     - high
     - A swath change makes its first pulse a schedule origin, and open
       windows are discarded without output.
     - bench run ``config`` (swath change with open windows)
   * - O1
     - Die 238.68 um tall: twelve bump rows 21.6 um apart, centred, put the
       outer rows at y = 0.54 and 238.14 um, so 22 VSS pads (44 of 660 feed
       points) lie off the die. Twelve rows need 253.6 um.
     - medium
     - As many rows as fit with their pads on the die, in an odd count (11),
       alternating from VSS at both edges. Floorplan estimate with the slices
       drawing: VDD 1.51%, VSS 1.52%.
     - ``make top-feeds`` and sign-off's ``ir`` on the routed top
       (*Top at the 2:1 outline*)
   * - O2
     - Spine cut: M2 given as 27.8 tracks per um from the pitch, where the
       grid has 25.9 and the rails cover one a row (22.2 free). The east cut
       is then at 32% on M2, not 26%, and M6 at 41% once the top's straps are
       taken off, not 36%.
     - low
     - Figures corrected in the specification. The route stage counts free
       tracks from the track grid, less those under supply wires.
     - spine cuts in ``build/aps/route.log`` (*Top at the 2:1 outline*)
   * - O3
     - Core of 2,129 sites (10,802 um2) lies below the derived 10,813 um2,
       and the wider rows carry 1,509 taps against 1,384, so the 1.0 cells
       would fill 56.1%.
     - low
     - 2,132 sites (115.128 um, 10,817 um2). Slice die 117.288 x 96.12 um,
       top 482.11 x 238.68 um.
     - floorplan check on the routed slice (*Slice at the 2:1 outline*)
   * - O4
     - The aside "340 rows would give 2.10:1" is 2.104, which the new ratio
       check rejects.
     - low
     - Stated as 2.104, outside the range.
     - ratio check in ``flow/top/checks.tcl``, seen to fail on the 1.0 top
   * - P1
     - A spare flip-flop marked dont_touch before hold repair: on the slice's
       tree database, marking one flip-flop made ``repair_timing -hold`` stop
       (RSZ-3009) at its ``SI``. At release 1.1's rate about eight spare
       ``SI`` pins at the top need hold buffers.
     - high
     - Spare flip-flops are marked after the last repair of the final stage,
       and the final stage fails if a spare is missing, unmarked or resized.
     - final stages of both levels (*Spare cells*)
   * - P2
     - Tie nets marked at insertion: the stitch takes a spare flip-flop's
       ``SI`` off its tie and stops (ODB-0372), and a flip-flop marked before
       the chains are ordered by clock leaf stops that step (ODB-0370).
     - medium
     - Tie nets are never marked. Gates and tie cells are marked at
       insertion, flip-flops as in P1.
     - stitch and tree stages of both levels (*Spare cells*)
   * - P3
     - Slice grid: the point at (44.25, 83.30) um moved west of the
       previous-pulse store, next to the cluster beside the even accumulators,
       and left the east side of the store bare. A cell at (55.84, 71.15) um
       was 20.5 um from the nearest cluster.
     - medium
     - A moved point keeps half a pitch from the clusters placed before it,
       so that point goes east of the store. Farthest logic cell 18.1 um on
       the routed slice.
     - slice floorplan check on the placed and routed slice (*Spare cells*)
   * - P4
     - The expected change of the top's status bits needs an AND-OR term for
       each of eight lanes and four bits (24 AO21 and 16 NAND2 at best).
       With 3 AO21 a cluster, the eight clusters within 30 um of the
       configuration registers held exactly 24.
     - medium
     - AO21 raised to 5 a cluster at the top (40 within reach), NOR2 and OA21
       lowered to keep 25 cells a cluster.
     - top mix in the specification, Spare cells
   * - P5
     - The plan quoted 46 fF as the tie cell's load limit, which is another
       cell's. The kit's Liberty gives the tie cell none.
     - low
     - The specification gives the loads (13 fF in the slice, at most 18 fF a tie
       at the top) and says that no limit applies.
     - specification, Spare cells
   * - P6
     - A later change rewires marked cells, which the database refuses
       (ODB-0369 and ODB-0370).
     - low
     - The change's script clears the mark on each spare that it uses.
     - the change's stage of the flow
   * - P7
     - The hold-buffer bars equal release 1.1's counts, and the plan gave the
       spares no hold budget.
     - medium
     - The specification estimates the spares' own share (about eight at the
       top) and the count is read on each layout. It was missed at both
       levels in three attempts and stands in ``signoff/pending``.
     - hold buffer counts of the routed layouts (*Spare cells*)
   * - C1
     - The two input gates of the top, clocked one level above their leaf,
       only take back the 31 ps by which the gated clock was late. An input
       with no minimum delay still needs about 27 ps at FF for the derates,
       the uncertainty and the hold time, and 263 endpoints still missed
       before the final repair.
     - medium
     - The specification says that the input registers still take buffers,
       about one or two a bit. Clocking them 35 to 44 ps ahead was tried and
       moved the misses to the next stage (run record *Clock tree, scan order
       and hold repair*).
     - hold buffer count of the routed top by class (``make
       top-power-split``)
   * - C2
     - The plan gave the memories 40 to 60 ps of lead on the registers. The
       built slice gives about 107 ps for the previous-pulse store and 147 ps
       for the odd accumulator, but only about 33 ps, derates included, for
       the register file.
     - low
     - The specification gives the memories' clock arrival against the
       registers' on the routed slice (105 to 129 ps against 192 ps at SS),
       and the hold that the lead leaves is repaired on each layout (42
       buffers at the memory pins in release 2.0).
     - flat timing of both levels (``make top-flat``)
   * - C3
     - The plan called 30 ps sign-off's limit on the port registers' spread
       about the mean. Sign-off takes the larger of 5% of the period and
       30 ps, 44.4 ps.
     - low
     - Figure corrected.
     - sign-off ``clocks`` (port skew)
   * - C4
     - The plan's arrivals (slice pins about 200 ps, top registers about
       370 ps at SS) were those of release 1.3. With the gated RTL the
       slice's own insertion is about 185 to 215 ps and the top's registers
       stand at about 430 ps.
     - low
     - The specification gives the built figures and keeps the budget of
       the slice's insertion at most 220 ps.
     - clock figures of ``make slice-power-split`` and ``top-power-split``
   * - C5
     - The gating note counted 55 flip-flops removed at the top, where its
       own synthesis table drops 20, and counted the 35 delay-line bits that
       moved into the CORDIC stages twice.
     - low
     - Corrected: 20 removed, 35 moved into the gated CORDIC stages.
     - synthesis counts (specification, Clock gating)
   * - C6
     - ``lane_valid``, ``lane_first``, ``rot_valid`` and ``corr_rd_en`` now
       reach clock gate enables through logic from the slice's pins, where
       every slice input was registered next to its pin.
     - low
     - The gates latch their enables, so each crossing stays one path from
       the top's launch register into the slice, with 272 ps of slack at SS
       (pulse gate). The interface note states the exception.
     - sign-off gating checks of the slice (``slack``)
   * - C7
     - ``scan_en`` is held constant in both of sign-off's modes, so its fall
       before the capture edge, to the gates' test enables and the SE pins,
       is timed only in the slice's flow, where it is left free. The top's
       flow holds it at 0, so at the top no run times it.
     - low
     - None in the design. ``scan_en`` must fall at least its setup in the
       top's view (955.9 ps at SS flat) before a capture edge, which a
       capture at the 200 MHz shift clock meets. Stated under what was not
       checked in the integration note.
     - the view's setup of ``scan_en`` against flat timing (``make handoff``)
   * - T1
     - The top's registers are balanced to the slice pins plus the clock
       tree delay of the slice's view (about 161 ps at SS), while the slice's
       own routed insertion reads 192 ps. Worked with the view's and the
       slice's figures scaled to FF, paths from the top into a slice would
       miss hold by 13 to 16 ps in flat timing, and slice-to-top setup would
       lose 32 ps of the top's 300 ps.
     - high (as raised)
     - None needed. The slice's own sign-off drives its ``clk`` from a
       BUFx4, and the view is written without a driver, as the trunk's
       BUFx12f drives it. Flat timing of the routed layouts, which times the
       slices through their own netlists and SPEF, reads hold at FF of
       33.0 ps (``lane_``), 46.4 ps (``scan_in``) and at least 16.9 ps at
       every interface, and setup at SS of 318.2 ps or more at every
       functional interface.
     - flat timing of both levels (``make top-flat``)
   * - T2
     - The budgets of 300 ps and 561 ps leave nothing for the 5% derates on
       the clock paths that the top's registers and the slices do not share
       below the root (about 21 ps at SS).
     - medium (as raised)
     - None needed. Every crossing is one register-to-register path, and
       flat timing carries the derates on both sides of it, with 318.2 ps or
       more of setup at SS at the functional interfaces.
     - flat timing of both levels (``make top-flat``)
   * - T3
     - The trunk's long wires are not shown to keep the tree's slew. With
       the root at the centre of the spine, its input read 61 ps at SS on
       the port's 119 um wire.
     - medium
     - The root stands at the channel's mouth, which shortens the port's
       wire to 98 um (59 ps at SS, 45 ps at TT). The half buffers' inputs,
       at the end of 148 um branches, read 78 to 83 ps at SS (72 to 77 ps
       at TT) and stay over the 60 ps that the builder keeps: the kit's next wire width (0.16 um on M6 and M7) was tried and
       raised the root's output to 66 ps and its input to 75 ps at SS while
       the branches fell only to 75 and 76 ps, so it was not kept (run
       record *Clock trunk*). Sign-off's limit of 60 ps at TT on the
       registers' clock pins is met, and the slice pins read 37 ps at SS.
     - sign-off ``clocks``; trunk slews in run record *Clock trunk*
   * - T4
     - The slice may deliver ``scan_out`` 300 ps before its next edge, while
       the top's func-mode output delay of 445 ps needs it at the port much
       earlier, so a slice that meets its own budget can miss at the top.
     - low
     - None in the budgets. The chains end beside their scan outputs, and
       flat timing reads 21.3 ps of setup at SS on the ``scan_out``
       interface.
     - flat timing of both levels (``make top-flat``)
   * - T5
     - ``scan_en`` is constant in both of sign-off's modes, so its paths to
       the SE pins and the gates' test enables are timed in neither.
     - low
     - As row C7.
     - flow timing with ``scan_en`` free (``flow/top/cts.tcl``)
   * - T6
     - The exception on ``scan_in`` rests on each level's proof, but at the
       top the slices are boxes, so a netlist that drove a slice's
       ``scan_en`` pin from anything but the ``scan_en`` port would pass
       both proofs.
     - low
     - None needed. The top's RTL connects every slice's ``scan_en`` and
       ``scan_in`` pins to the top's ports, and the top's proof compares the
       slices' input pins, so such a netlist fails it. Sign-off lists the
       func mode's ``scan_in`` as a static crossing with its reason, which
       it prints as not verified.
     - equivalence of the routed top against the RTL (``make top-equiv``);
       sign-off ``crossings``
   * - M1
     - Sign-off's port entries for the slice ask every input's ``-min`` to be
       at most 0, so the derived minimum input delays fail its ``sdc`` check
       (``input_delay``) in both modes.
     - high
     - The port entries follow the derived minima by group: 22 ps for all
       inputs, 17 ps for ``lane_`` and ``pulse_``, 13 ps for ``rot_`` and
       ``corr_rd_``, and 0 for the scan ports.
     - sign-off ``sdc`` of the slice, both modes
   * - M2
     - Moved beside the store, the gate kept the smallest size that
       synthesis gave it (ICGx2) and drove the store's two 25 fF clock pins
       at 310 ps of slew at SS. The store was clocked at 199 to 226 ps, after
       the registers' mean, in place of about 70 ps ahead, and its inputs
       took 155 hold buffers against 42. Sign-off's slew check reads only
       the flip-flops' clock pins.
     - high
     - The moved gate takes ICGx8DC, which reads 64 ps of slew at SS and
       42 ps at TT, as the lead buffers do.
     - ``make slice-memory-clocks`` (slew at TT and arrival against the
       registers' mean at SS, TT and FF, in ``make signoff``); hold
       buffers by class in the power split
   * - M3
     - The interface note said that ``corr_rd_en`` reaches two clock gates
       beside the pins. It now also reaches the store's gate, 94 um away.
     - low
     - Interface note and specification updated. The enable's path meets
       its gating check with 136 ps at SS.
     - sign-off ``slack`` (clock gating checks)
   * - M4
     - The minimum of ``rot_`` kept only 3.4 ps below the launch in flat
       timing at ``rot_phase[5]``, where the first load lies 0.7 ps further
       inside than the conversion takes. Through the slice's view the top
       reads 2 to 9 ps less than flat timing at these pins, so a slice at
       zero hold slack there would fail the top's sign-off.
     - medium
     - ``rot_`` gets 13 ps. The slice repairs hold to 9 ps, which keeps the
       top's view positive, and the specification says where the 4 ps are
       kept. No check compares the flat launch figures with the minima
       (open).
     - the top's sign-off against the slice's view and flat timing at FF,
       both modes (run record *Memory clock gates*)
   * - M5
     - ``reset`` in the store's enable opens the gate only where
       ``block_done`` or ``corr_read`` already does, so no test can fail
       without it.
     - low
     - The term is dropped.
     - testbench with assertions on (``make bench``, ``make bench-random``)
   * - G1
     - The minimum input delays were the first top's launch at 800 ps less
       12 ps, but the launch moves by up to 14 ps between tops: release 2.1's
       top launched ``pulse_`` at 31.6 ps against 33 and ``rot_`` at
       25.3 ps against 26. The next top did the same at ``lane_``,
       ``pulse_`` and ``corr_rd_`` (down to 23.9 ps against 28), so the new
       launch check failed.
     - medium
     - The minima are the earliest launch over three tops less 6 ps (23, 24,
       19, 17 and 27 ps), and the launch check holds the rebuilt top to
       them.
     - flat timing at FF in both modes, lines ``flat: launch`` (``make
       top-flat``): 3.5 to 6.6 ps kept on release 3.0's top
   * - G2
     - The top's synthesis margin (a late derate of 1.10) covers about
       38 ps on the tracker's longest paths, against the 30 to 50 ps that
       layout took from them at 800 ps.
     - medium
     - None before the layout of record. The loop has three spare cycles,
       and a CORDIC of two iterations an edge gives the same netlist when
       its second iteration is formed both ways and selected, so an RTL
       change there would have to add a stage.
     - the top's layout at 800 ps (``make top-endpoints``, tracker inside
       the unit) and its sign-off setup: +27.7 ps on release 3.0's top, with
       the slice also synthesized with the margin (run record *Speed grade
       layouts*)
   * - G3
     - On the first top at 800 ps ``m_axis_tdata[9]`` read +0.9 ps in the
       layout tool's timer: 71 ps of clock to output and 219 ps of five
       buffers and wire from a register clocked 25 ps after the mean.
     - medium
     - None in the plan. Sign-off reads these ports from the late arrival
       of its reference register, about 20 ps kinder. The output FIFO's
       registers stay where placement puts them unless sign-off misses.
     - the top's sign-off at ``m_axis_*`` (``make top-signoff``): +54.8 ps
       at ``m_axis_tdata[187]`` on release 3.0's top
   * - G4
     - The specification and the interface note gave 1.125 GHz, 561 ps for
       the slice and the minima of release 2.1, and no budget for
       ``scan_out``.
     - low
     - Both documents are updated (Slice port budgets).
     - reading
   * - G5
     - The launch check reads the arrival at a pin's first load, while the
       slice's sign-off adds its port driver and the wire to that load (up
       to 1.4 ps at FF) after the minimum, so the check passed launches
       slightly earlier than the slice was timed for.
     - low
     - The check takes 2 ps off the launch. It was seen to fail with the
       minima raised to 45 ps.
     - flat timing at FF (``make top-flat``)
   * - G6
     - Both sign-off modes hold ``scan_en`` by case analysis, so the fall of
       ``scan_en`` before a capture edge, to the SE pins and the clock
       gates' test enables, is timed only in the slice's flow (+29.3 ps at
       SS at 800 ps), and at the top by no run.
     - low
     - None. It stays listed under what is not checked, with the setup
       that the top's view asks of ``scan_en``.
     - the slice flow's own timing
   * - D1
     - The column outline leaves the crossbar's place to the placer, and the
       spine is sized for it at the centre. The stage from the ingress to the
       crossbar's two-beat window (513 nets) then grows from 51 um to 203 um
       between unit centres. On release 3.0's top this stage kept +102.3 ps
       over 91 um, and at 1.73 ps/um of buffered wire the extra length costs
       190 to 260 ps.
     - high
     - None in the scripts. The placer put the crossbar, the sequencer, the
       schedule and the configuration beside the ingress at the north end of
       the column top (crossbar at y = 362.9 to 460.1 um, ingress at 436.9 to
       481.1 um), and the spine's width keeps 45% of the free tracks for the
       crossbar at the centre too.
     - ``make top-places`` on the column top (floorplan note, Units on the
       column's spine) and its sign-off setup at SS
   * - D2
     - The column slice spread ``lane_sample`` over 68.2 to 88.6 um of its
       edge, where release 3.0 packed it into 28.4 to 37.2 um. Lane 3's
       farthest launch is then 415.7 um from the input edge against
       402.0 um, and at 1.73 ps/um the extra 13.7 um leave 4.8 ps (lane 3)
       and 9.9 ps (lane 7) of the 28.5 and 33.6 ps that release 3.0's
       crossbar-to-launch paths kept.
     - medium
     - The lane inputs take the north end of the slice's input pins (80% to
       98% of the edge), the pulse control and the phase broadcast the rest
       of the input part, and the slice is laid out again.
     - the column top's sign-off setup at SS, ``make top-flat``
   * - D3
     - On the 240.408 x 483.84 um die the bump rules give 21 rows and six
       VDD but five VSS columns, 60 VDD and 55 VSS bumps, against release
       3.0's 55 and 66, so VSS loses the larger share that the slices'
       larger VSS drop called for.
     - medium
     - The column top's bump plan starts its columns with VSS (66 VSS and
       50 VDD bumps). Release 3.0's feed table is unchanged.
     - ``make top-feeds``, the column top's ir check
   * - D4
     - The trunk groups the slices' ``clk`` pins into four columns of two and
       stops on two columns of four. Its root stands at the port's x inside
       the spine's top edge, which fits only a north pin, and the scan
       stitch and the pin and port-band code assume rows in the same way.
     - low
     - The spine's axis, the clock port's edge, the trunk's halves, the
       chain order and the port bands come from each level's data, and
       release 3.0's DEFs are unchanged.
     - ``make top-cts`` of the column top, release 3.0's digests in ``make
       signoff``
   * - D5
     - The drafts kept a 45.36 um spine, the crossbar fixed beside the
       ingress, the register file below the previous-pulse store, a 324 um
       trunk and 260 ``m_axis_`` ports.
     - low
     - The specification and the floorplan note give the outline laid out:
       a 48.816 um spine, the register file on the west edge, a 327.6 um
       trunk and 261 ``m_axis_`` ports.
     - reading
   * - D6
     - The drafts gave the output registers within 55 um of their pins and
       the trunk's half buffers 78 to 83 ps at SS, where release 3.0's top
       had ``m_axis_tdata[46]`` 170 um from its pin (+21.5 ps) and its half
       buffers read 87.3 and 94.9 ps at SS on sign-off's extraction.
     - low
     - The figures are taken from the layouts.
     - reading, the column top's sign-off at ``m_axis_*``
   * - D7
     - Holds. No register is added, so the bank latency stays 12 and 13 of
       14 with spread 0.
     - none
     - None.
     - the bench's bank latency figure at both column levels' sign-off
   * - D8
     - Holds. The loop stays at 27 of 30, and each pulse steers the pulse
       after next at 256 bins. The correlation pins of lanes 0 and 3 stand
       350.4 um apart (359.9 um in release 3.0), so the return to the lane
       sums does not grow, nor do the ``rot_`` and ``corr_rd_`` broadcasts.
     - none
     - None.
     - the bench's loop latency figure, the column top's sign-off setup
   * - D9
     - Holds. The band beside the slice's port edge holds 717 um2 of cells
       (39% of its 1,842 um2), most of the mixer and the phase conversion
       among them, and the slice sits at 55.9% after placement.
     - none
     - None.
     - the column slice's floorplan check and sign-off
   * - D10
     - Holds. The top's ports keep release 3.0's geometry beside the
       ingress and the FIFO, and the longest slice scan stretch is about
       8 um longer, about 7 ps.
     - none
     - None.
     - the column top's sign-off at the ports
   * - D11
     - Holds. The trunk is 327.6 um (release 3.0: 331 um), three cells from
       the port to every slice pin, with 144.4 um branches on M7, and the
       60 ps limit at TT applies to the registers' clock pins.
     - none
     - None.
     - the column top's clock slew check
   * - D12
     - Holds. MY keeps the pin groups' order along the edge. The slice's M6
       pins run from 1.08 to 94.716 um, symmetric about its middle, so the
       M7 strap pitch of the west column serves the east one, and each
       slice's scan ports are on its nearer end of the spine.
     - none
     - None.
     - the column top's grid and ir checks, ``make top-shift``
   * - D13
     - Holds. The die is 116,319 um2 at 2.013:1, the channels are 4.296,
       4.344 and 4.296 um, the slice die is 11,277 um2, and every slice's
       M4 pins lie on the top's tracks.
     - none
     - None.
     - the column top's floorplan check (``make top-check``) and sign-off
       goals
