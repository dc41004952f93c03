Majalengka-APS interface
========================

This note gives what is seen at the ports of ``aps`` and ``aps_slice`` and
in the configuration registers, with the outcome wherever two requests meet
on one address or resource. The arithmetic and the pipeline are in the
specification.

Top ports
---------

=========================  =====  ======  ===================================================
port                       width  dir     meaning
=========================  =====  ======  ===================================================
``clk``                    1      in      the clock, 1.25 GHz in function, 200 MHz in shift
``rst_n``                  1      in      synchronous reset, active low, at least 16 cycles
``s_axis_tdata``           256    in      eight samples, lane k in [32k+31:32k]
``s_axis_tvalid``          1      in      source has a beat
``s_axis_tready``          1      out     beat accepted at the next edge if valid
``s_axis_tlast``           1      in      last beat of a pulse
``s_axis_tuser``           2      in      [0] first beat of a pulse, [1] configuration beat
``m_axis_tdata``           256    out     header or presummed samples
``m_axis_tvalid``          1      out     beat present
``m_axis_tready``          1      in      sink takes the beat at the next edge
``m_axis_tlast``           1      out     last data beat of an output pulse
``m_axis_tuser``           2      out     [0] first header beat, [1] header beat
``scan_en``                1      in      scan shift; low in function
``scan_in``                36     in      chains 0 to 3 the top's, 4 + 4s to 7 + 4s slice s
``scan_out``               36     out     as ``scan_in``
``status_error``           4      out     sticky error bits (below)
``status_corr_valid``      1      out     one-cycle strobe, a pending error was written
``status_corr_block``      5      out     block of that error
=========================  =====  ======  ===================================================

Every output is driven from a register. ``rst_n`` is registered at the
input, so ``s_axis_tready``, ``m_axis_tvalid`` and ``status_corr_valid`` are
low from the second edge at which ``rst_n`` is low until the logic behind
them is out of reset. ``m_axis`` follows AXI4-Stream: once ``m_axis_tvalid`` is high the
beat stays unchanged until it is taken.

``status_corr_valid`` appears 3 cycles after the pending error of a block is
written, which is the depth of the phase path to the mixers. With a valid
correlation and a threshold of zero, it marks every block of every pulse but
the first after reset or a swath change.

Status bits
~~~~~~~~~~~

===  =========================================================================
bit  set by
===  =========================================================================
0    a configuration beat while a pulse is open (the beat is dropped)
1    a pulse shorter or longer than ``N/8`` beats (padded or cut)
2    a sample beat outside a pulse (dropped)
3    a register value out of range (clamped), or a walk of ``N`` or more
===  =========================================================================

Reset clears every bit. A write to ``ERROR_CLEAR`` clears the bits that are
1 in its ``data[3:0]`` and leaves the others, so an error that is raised after
the status was read and before the clear is not lost. Data 0 clears nothing.
When several lanes of one configuration beat write ``ERROR_CLEAR``, the bits of
all of them are cleared. A bit that is set in the cycle of its own clear stays
set. Release 1.2 and earlier clear every bit on any write to ``ERROR_CLEAR``,
whatever its data.

A bit is set, and ``ERROR_CLEAR`` acts, at the edge at which the sequencer
takes the beat concerned (edge 1 of the pipeline when the beat does not wait).
The walk and ``TAPS`` clamps set bit 3 with the first beat of their pulse.

Configuration registers
-----------------------

A configuration beat carries eight writes, one a lane, as
``{we, 7'b0, addr[7:0], data[15:0]}``. Writes of one beat apply in lane
order. Addresses not listed are ignored.

========  ==================  ======  ========  ===========  ======================================
address   name                bits    reset     range        takes effect
========  ==================  ======  ========  ===========  ======================================
0x00      ``SWATH_BLOCKS``    [5:0]   2         2 to 32      next pulse start
0x01      ``WALK``            [11:0]  0         0 to N - 1   next pulse start
0x02      ``DECIMATION``      [3:0]   2         2 to 8       next window boundary
0x03      ``TAPS``            [4:0]   2         1 to 2D      next window boundary
0x04      ``LOOP_KP``         [7:0]   0         0 to 255     next pulse start
0x05      ``LOOP_KI``         [7:0]   0         0 to 255     next pulse start
0x06      ``CORR_THRESHOLD``  [15:0]  0         0 to 65535   next pulse start
0x07      ``ERROR_CLEAR``     [3:0]   none      any          at once
0x10+t    ``COEF[t]``         [15:0]  0         signed       next window boundary
========  ==================  ======  ========  ===========  ======================================

Values outside the range are clamped to its nearer end and set
``status_error[3]``. ``TAPS`` is held to ``2 * DECIMATION`` when the filter
configuration takes effect, and the clamp sets the bit then. Bits of ``data``
above a register's width are ignored.

Slice ports
-----------

Every input and output of ``aps_slice`` is registered next to its pin, and
all lie on one edge. ``lane_valid``, ``lane_first``, ``rot_valid`` and
``corr_rd_en`` also reach the enables of two clock gates beside the pins,
and ``corr_rd_en`` that of the correlation store's gate beside the store.
The gates latch them, so each crossing is still one path from the top's
launch register.

=========================  =====  ======  ===================================================
port                       width  dir     meaning
=========================  =====  ======  ===================================================
``clk``, ``rst_n``         1      in      clock and reset, pipelined from the top
``lane_valid``             1      in      a corrected word for this lane
``lane_first``             1      in      word 0 of a corrected pulse
``lane_sample``            32     in      the walk-corrected sample
``pulse_coef_a``           16     in      phase a coefficient for this pulse
``pulse_coef_b``           16     in      phase b coefficient for this pulse
``pulse_start_a``, ``_b``  1      in      tap 0 of the phase's window
``pulse_dump_a``, ``_b``   1      in      last tap of the phase's window
``rot_valid``              1      in      the phase of the next block
``rot_phase``              16     in      that phase
``corr_rd_en``             1      in      read the correlation store
``corr_rd_addr``           5      in      block to read
``corr_sum``               46     out     block sum, Q in [45:23], I in [22:0]
``corr_valid``             1      out     ``corr_sum`` holds a read
``out_valid``              1      out     a presummed sample
``out_sample``             32     out     that sample
``scan_en``                1      in      scan shift
``scan_in``, ``scan_out``  4      in/out  the slice's four chains
=========================  =====  ======  ===================================================

The ``pulse_`` inputs are held from word 0 to the last word of each
corrected pulse. The slice takes them with word 0 (``lane_valid`` and
``lane_first``) and carries them along its pipeline only while word 0
passes, so a change inside a pulse reaches the filter only from the next
pulse. ``rot_phase`` and ``corr_rd_addr`` are taken only in the cycle of
``rot_valid`` and ``corr_rd_en``, and need not be held after it. The slice counts its words from ``lane_first``, which gives
the memory addresses and the block. A ``rot_`` phase received during block
``m - 1`` is converted and used from word ``16m``. The conversion takes 8
cycles, so the slice's input register must take ``rot_`` at least 8 edges
before the edge that takes word ``16m - 1``. The top broadcasts it 3 edges
after the issue of word ``16(m - 1)``, which leaves 5 cycles to spare at full
rate. ``corr_sum`` appears two cycles after ``corr_rd_en`` is taken.

Requests that meet
------------------

=====================================================  ==========================================================
case                                                   outcome
=====================================================  ==========================================================
read and write of one accumulator word                 never in one pulse; the next pulse reads the written word
read and write of one accumulator memory, one cycle    the read goes first; the write waits one cycle
previous-pulse store read and write, one cycle         the read goes first; the write waits one cycle
correlation store write and read of one block          the write (edge 13) comes before the read (edge 14)
tracker advance and loop write of one block            they use different pending entries; both take effect
configuration beat inside a pulse                      dropped, ``status_error[0]``
configuration between pulses                           applies to the next pulse
``DECIMATION`` or ``TAPS`` change in an open window    waits for the window boundary; open windows are discarded
swath change with open windows                         windows discarded without output, new origin
walk that falls                                        ``s_axis_tready`` low for the tail words that remain
``m_axis_tready`` low, during headers too              the FIFO fills and the input stalls; nothing is lost
``ERROR_CLEAR`` in several lanes of one beat           the bits of every lane are cleared
error and ``ERROR_CLEAR`` of its bit in one cycle      the bit stays set
=====================================================  ==========================================================
