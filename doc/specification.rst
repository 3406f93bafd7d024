===================================
Lag correction engine specification
===================================

The lag correction engine (``lce``) removes detector lag and ghosting from the pixel stream of a
4,096 x 4,096 flat-panel X-ray detector that is read at 60 frames per second. Each raw pixel pair
arrives together with the trap state of both pixels, read back from DRAM. The block subtracts the
charge that three trap classes release, fills the traps again from the corrected signal, and sends
the corrected pair east to the image chain and the updated state east to the memory fabric. It is
one flat ASAP7 block of about 78,000 synthesized cells and nine SRAM macros, clocked at 1.0625 GHz
(941 ps). There is one instance per chip.

The ports, the registers and the outcome wherever two requests meet are given in *Lag correction
engine interface*.


Data flow
=========

Raw pairs enter on ``pix_in`` and wait in the pixel buffer. State words enter on ``st_in`` in the
same pair order. When a state word is admitted, the aligner reads the pair at the same position
from the pixel buffer and the three parameter entries of its region, and all of it travels with
the state word into the two correction lanes, one pixel to each lane. After a fixed latency the
corrected pair leaves on ``pix_out`` and the updated state on ``st_out``. The write-back buffer
holds state words while the memory fabric stalls ``st_out``. Software controls the block and loads
the region parameters through an AHB-Lite slave on its own clock.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 38

   * - Unit
     - Module
     - Clock
     - Job
   * - Input aligner
     - ``lce_aligner``
     - clk
     - Input registers, frame positions, pixel-buffer control and admission
   * - Pixel buffer
     - ``lce_pixel_buffer``
     - clk
     - 512 raw pairs in two banks
   * - Region parameter fetch
     - ``lce_param_fetch``
     - clk
     - Three parameter memories, registers copied per lane and stage
   * - Correction lane (two)
     - ``lce_lane``
     - clk
     - One pixel a cycle, three classes
   * - Write-back buffer
     - ``lce_writeback``
     - clk
     - State queue and the ``st_out`` output register
   * - Register interface
     - ``lce_ahb_regs``
     - hclk
     - AHB-Lite slave and registers
   * - Clock-domain bridge
     - ``lce_cdc_bridge``
     - both
     - Parameter access handshake, status, events and reset coupling
   * - Wrappers
     - ``lce_sram_256x64``, ``lce_sram_256x32``, ``lce_clock_gate``, ``lce_sync``,
       ``lce_reset_sync``
     -
     - SRAM macros, clock gates and synchronizers

The lane count is the parameter ``LANES``, which is 2. Three lanes are not supported, because a
group of three pixels can straddle two region columns (pixels 255 to 257) and a row end (4,096 is
not a multiple of 3), and no 256-word macro is 48 bits wide.

The early estimate of 50,000 cells is corrected to about 78,000 synthesized cells. Two lanes are
the setting nearest the estimate, since the size moves in whole lanes of about 26,500 cells. The
first synthesis of the complete RTL (run r1) gave this breakdown.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Cells
     - Share
   * - Two lanes, 26,538 cells each when synthesized alone
     - 53,076
     - 68%
   * - Aligner, buffers, parameter fetch, write-back, registers and bridge
     - 24,451
     - 32%
   * - Whole block with ``LANES`` = 2
     - 77,527
     -
   * - Whole block with ``LANES`` = 3, estimated by adding one lane
     - about 104,000
     -

About 2,100 cells of each lane are inverters between delay-line flops, because the library's flop
has only an inverted output. Nothing is padded or cut to meet the estimate, and the sign-off
ceiling of 100,000 placed cells holds with two lanes.

Release 1.1
-----------

Release 1.1 adds one read-only register, ZERO_PIXELS, which gives the number of corrected pixels
equal to 0 in each frame, and raises the version in ID to 2. Calibration software uses the count to
find parameter sets whose release rates are high enough to drive dark pixels into the clamp.
Release 1.1 is made as a functional ECO on the routed database of release 1.0. The rest of this
document holds for both releases, except where a part is marked as new in release 1.1 or a figure
is given for each release.

Release 2.0
-----------

Release 2.0 is a faster grade of release 1.1, for a 64 frames/s mode of the same panel. Its RTL
and bench are those of release 1.1, with no change. It is implemented afresh from synthesis, and
it keeps the outline, macro placement and pin placement of release 1.1, so its LEF matches release
1.1's in footprint and pins and the chip can take either grade. Everything in this document holds
for release 2.0 as it does for release 1.1, except the clock period and the budgets and margins
that follow from it, which are given in "The 1.125 GHz grade".


Arithmetic
==========

Each pixel is corrected for the three trap classes k = 0, 1 and 2 in parallel, and every result is
bit-exact against the reference model. Values are unsigned unless marked signed.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Value
     - Bits
     - Format
   * - ``raw``, corrected pixel ``c``
     - 16
     - Integer
   * - ``occ_k`` (occupancy)
     - 16
     - 4 fraction bits
   * - ``gain_k``, ``rate_k``
     - 16
     - Fraction, value / 65536
   * - ``cap_k`` (capacity)
     - 16
     - Occupancy format
   * - ``h_k`` (half-saturation)
     - 16
     - Integer, nonzero in use

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Step
     - Definition
     - Result
   * - Release
     - ``rel_k = floor(occ_k * rate_k / 2^20)``
     - Whole pixel units, 0 to 4095
   * - Corrected pixel
     - ``c = max(raw - (rel_0 + rel_1 + rel_2), 0)``
     - 16 bits
   * - Signal term
     - ``s_k = floor(c * 2^12 / (c + h_k))``, and 4095 when ``h_k = 0``
     - 12 fraction bits, 0 to 4095
   * - Free traps
     - ``free_k = cap_k - occ_k``
     - Signed, 17 bits, occupancy format
   * - Effective gain
     - ``g_k = floor(gain_k * s_k / 2^12)``
     - 16-bit fraction
   * - Fill
     - ``fill_k = trunc0(g_k * free_k / 2^16)``
     - Signed, occupancy format
   * - New occupancy
     - ``new_k = min(max(occ_k - 16 * rel_k + fill_k, 0), cap_k)``
     - Occupancy format

``pix_out`` carries ``c`` for each pixel of the pair and ``st_out`` carries the three ``new_k`` of
each pixel.

Each product and the quotient is truncated once, toward zero, in the format of the value that it
produces, and nothing else is rounded. Only the fill can be negative, so it is the one step where
truncation toward zero differs from ``floor``. There ``trunc0(x)`` is ``sign(x) * floor(|x|)``.
Free traps are negative when a stored occupancy exceeds a newly loaded capacity.

The signal term scales the gain first, and the effective gain then multiplies the free traps. The
order matters. With gain 0x8000, free traps of 3 LSB and ``s = 4095`` the fill is 1, whereas
multiplying gain by free traps first would give 0.

A half-saturation of 0 is outside the format, but an unloaded parameter memory can hold it, so the
signal term is defined as 4095 for ``h = 0``, with ``c = 0`` included. A restoring divider whose
remainder starts at ``c`` gives exactly this value, so the lane needs no special case.

The release is truncated to whole pixel units, so ``c`` stays an integer. A release below one pixel
unit therefore truncates to 0, and an occupancy whose release stays under one unit never decays.
For example, occupancy 0x0018 (1.5) with rate 0x8000 releases 0.75 units, which is 0. This is a
property of the format.

The model and the testbench check these cases directly: the fill order above, the sub-unit
release, an occupancy above capacity, ``h = 0``, raw pixels of 0 and 0xFFFF, and gain, rate and
capacity of 0xFFFF.


Frame geometry
==============

A row holds 4,096 pixels, which is 2,048 pairs numbered p = 0 to 2047. The WINDOW register selects
the frame as ROW_COUNT rows (1 to 4096) starting at FIRST_ROW, with row numbers counted modulo
4096. A frame therefore holds ROW_COUNT x 2048 pairs on each stream. While ENABLE stays set, frames
follow each other with no gap in position, so the pair after the last pair of a frame is pair 0 of
FIRST_ROW.

The region index of a pair is {row[11:8], p[10:7]}. A region covers 256 rows and 128 pairs
(256 x 256 pixels), the 256 regions tile the panel, and both pixels of a pair always lie in the
same region.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Marker
     - Pair
     - Use
   * - first
     - First pair of the frame
     - ``tuser`` on ``pix_in``, ``st_in``, ``pix_out`` and ``st_out``
   * - row_end
     - p = 2047
     - ``tlast`` on the same four streams
   * - frame_end
     - Last pair of the frame
     - Counts completed frames when its ``st_out`` word is accepted

The aligner keeps one position counter for each input stream. Markers on the outputs come from the
position of the pair, never from the input bits.


Latency and pipeline
====================

Latency is counted in ``clk`` edges from E0, the edge at which a state word is accepted at the pins
(``st_in_tvalid`` and ``st_in_tready`` both high). The east output registers load at E17, so
``pix_out_tvalid`` and ``st_out_tvalid`` are high in the cycle after E17 and the ``st_out`` word is
accepted at E18 at the earliest. The latency L is 17 cycles, identical for every pair admitted
while the memory fabric accepts writes. The limit is 19 cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Registers loaded
   * - E0
     - Aligner input register with the state word, its position and its markers
   * - E1
     - Read address of the pixel-buffer and parameter SRAMs, driven in the cycle after E0
   * - E2
     - SRAM data registered beside the macros (pixel pair of 32 bits, three 64-bit entries), with
       the state word delayed alongside
   * - E3
     - Lane head registers (L0)
   * - E4 to E15
     - Lane stages L1 to L12
   * - E16
     - Transport register near the east edge
   * - E17
     - ``pix_out`` output register, and the ``st_out`` output register or the write-back queue

The lanes have no handshake and never stall. A lane has twelve stages with one near-critical path
each. The split below is the starting plan and moves with placed timing. Stage boundaries carry
carry-save or finished values, never raw partial products, and no stage may be a bare register
stage or hold a short carry chain beside a full one.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work, three classes in parallel
   * - L1
     - ``occ * rate`` reduced to carry-save, ``free = cap - occ``
   * - L2
     - Final add and truncation to ``rel``, sum of the three releases
   * - L3
     - ``c = max(raw - sum, 0)`` and the divisors ``c + h``
   * - L4 to L9
     - Divider, two quotient bits a stage
   * - L10
     - ``g = floor(gain * s / 2^12)``
   * - L11
     - ``g * free`` reduced to carry-save
   * - L12
     - Final add, truncation toward zero, ``occ - 16 * rel + fill`` and the clamp

The parameter entries are registered at E2 with one copy for each lane. Each pair then carries its
own parameters down its lane, so a region boundary needs no bubble. The half-saturation is carried
until the divider and the capacity until the clamp. The registers that feed multiplier and divider
operands are copied per lane and per stage with a keep attribute, because flat synthesis would
merge them, and each copy drives at most 24 loads.


Throughput
==========

Each lane corrects one pixel a cycle, so the block takes one pair a cycle, which is 2.125 Gpixel/s.
The readout of a frame (4,096 x 4,096 pixels in half of 1/60 s) needs 2.013 Gpixel/s. That leaves
5.3% of the readout cycles (about 466,000 of 8,854,000) for stalls on ``st_out``, gaps on the input
streams and admission pauses together, and the integration notes hold the memory fabric to it.

The throughput goal is at least 2.1 Gpixel/s in the workload run, with both inputs saturated and
``st_out_tready`` high, computed as pixels x 1.0625 / cycles from the run's own pixel and cycle
figures. A run of P pairs with S cycles of start-up measures 2.125 x P / (P + S) Gpixel/s, so P
must be at least 84 x S.


Admission
=========

The aligner admits a state word only when the write-back buffer is certain to take its pair at E17
without delaying any later pair. It keeps O, the number of pairs admitted on ``st_in`` and not yet
accepted on ``st_out``, counted after each edge. Words discarded while the aligner synchronizes do
not count. Admission at the next edge is allowed only if O is at most L + 1 = 18 after the events
of this edge. Because ``st_in_tready`` is a flop, its D input predicts the count:

.. code-block:: text

   X              = O_q + admit_now
   credit_ok      = (X <= 18) | ((X == 19) & st_accept_now)
   st_in_tready_d = running & credit_ok & pair_present_next & ~mismatch_now

Here ``admit_now`` is ``st_in_tvalid & st_in_tready`` with the raw pin, and ``st_accept_now`` is
``st_out_tvalid & st_out_tready`` with the raw east pin. ``pair_present_next`` is true when the pair
at the next state position will be in its pixel-buffer bank at the next edge, and a pair still in a
holding register does not count. ``mismatch_now`` stops admission after a word that fails its marker
check.

While ``st_out_tready`` stays high, a pair admitted at E0 is accepted on ``st_out`` at E18, so at
most 18 pairs are outstanding after any edge, and a state word is admitted in every cycle in which
it is offered and its pair is present. A pair written late (*Lag correction engine interface*,
Requests that meet) can delay one admission by a cycle, and at most 17 pairs are then outstanding
for the next 18 edges. A pair admitted with at most 18 pairs ahead of it finds all of them accepted
by its own E17, loads the output register then, and leaves at exactly L. When ``st_out`` stalls for
k cycles, O reaches 19 and admission stops. It resumes one edge after acceptance does, so with
saturated inputs the stall costs exactly k cycles of admission. Only pairs already in flight at the
stall wait in the queue, so the queue never holds more than 19 pairs, and an assertion checks this.
BUSY is reported while O is not 0.


Buffers
=======

Both buffers use single-port SRAMs. Even pairs are stored in bank 0 and odd pairs in bank 1, and
each bank has a one-entry write holding register. When a read and a write meet on one bank in the
same cycle, the read goes first and the write waits in the holding register. Successive reads
alternate banks, so a held write always finds its bank free in the next cycle.

The pixel buffer holds up to 512 raw pairs waiting for their state words, in two 256x32 banks. A
pair counts as present only once it is written into its bank, so no read ever bypasses a holding
register. ``pix_in_tready`` is a flop and falls early enough that the buffer never overflows.

The write-back buffer has these parts, from the output back:

* the ``st_out`` output register, loaded when ``st_out_tvalid`` is low or ``st_out_tready`` is high
  in that cycle,
* a head FIFO of four entries in flops,
* two SRAM banks, each a 256x64 macro for state bits [63:0] beside a 256x32 macro for bits [95:64],
  with the markers of stored pairs kept in flops.

A pair arriving at E17 goes straight to the output register when the queue is empty and the register
is free in that cycle. Otherwise it joins the queue. It enters the head FIFO directly while the
banks hold no unread pair and the FIFO has a free slot, and it is written to the banks otherwise. A
bank read reserves its FIFO slot when it is issued, three cycles before its data arrives, so pairs
that arrive meanwhile cannot take the slot and overtake it. A slot filled in the same cycle as the
output register frees goes straight to the output register. With these rules the output register is
never left empty while a pair is queued, and an assertion checks this. Pairs leave in order, each
with its own ``tuser`` and ``tlast``.

The rule that only a full FIFO sends pairs to the banks is not enough. Under random ``st_out_tready``
pairs keep passing through the banks, whose three-cycle round trip then leaves the output register
empty with pairs queued, and the pair admitted next leaves late.


Aligner states
==============

.. list-table::
   :header-rows: 1
   :widths: 10 28 31 31

   * - State
     - Entered
     - ``pix_in``
     - ``st_in``
   * - IDLE
     - ENABLE low as seen in the core, or core reset
     - ``tready`` low
     - ``tready`` low
   * - SYNC
     - ENABLE rising as seen in the core, or a FRAME_ERROR
     - Beats discarded up to the frame start, which is written as pair 0. Later pairs are written
       while the buffer has room.
     - Words without ``tuser`` discarded, the frame start held until it is admitted
   * - RUN
     - The state frame start is admitted
     - Written to the pixel buffer while it has room
     - Admitted by the credit rule

When the core sees ENABLE rise, the aligner empties the pixel buffer, captures WINDOW into core
registers and enters SYNC.

In SYNC each input stream is discarded up to its own next frame start, and either stream can show
its frame start first. The pixel side holds ``pix_in_tready`` high and discards beats until one with
``tuser``. That beat is written to the pixel buffer as pair 0 of FIRST_ROW. From then on the pixel
side writes pairs as in RUN, and ``pix_in_tready`` follows the buffer's room.

The state side discards words without ``tuser``, one in each cycle. Because ``st_in_tready`` is a
flop, it is raised before the next word is seen. A frame start can only follow the last word of a
frame, which carries ``tlast``, so the flop stays high while the word accepted in the same cycle has
neither ``tuser`` nor ``tlast``. The first word after SYNC is entered, the word after a word with
``tlast`` and the word after a gap are inspected with ``st_in_tready`` low and accepted, to discard
them, only if ``tuser`` is low. A word with ``tuser`` waits at the pins. It is admitted at edge A
when it was at the pins after edge A-2, pair 0 was accepted on ``pix_in`` at edge A-3 or earlier,
and at most 18 pairs were outstanding after edge A-2, and the aligner enters RUN at the same edge.
A word with ``tuser`` that follows a word without ``tlast`` in the next cycle is accepted unseen
and discarded, so a source that cuts a frame short inside a row must leave at least one idle cycle
before the next frame start.

With both streams saturated, the state side loses one cycle after each row end that it discards,
so the lead of ``pix_in`` grows by one pair for each such row. ``pix_in_tready`` falls in SYNC only
when the lead passes what the pixel buffer holds, as in RUN. After a resynchronization early in a
4,096-row frame the lead can pass 512, and ``pix_in`` then waits up to about 3,600 cycles for the
state side.

The pixel buffer is emptied one cycle after the aligner enters SYNC. A pixel frame start accepted at
the edge that enters SYNC, or written before a frame error is found, is emptied with it, and the
pixel side then waits for the following frame start.

In RUN the pixel side writes pairs into the pixel buffer while it has room, and the state side
admits words by the credit rule.

When the core sees ENABLE fall, admission stops, both ``tready`` outputs fall, and the pairs in
flight drain normally to both outputs. Because ``st_in_tready`` is a flop, one word can still be
accepted at the edge after the core sees ENABLE fall. That word is processed like any other.


Frame errors
============

The block checks the beats given under Streams in *Lag correction engine interface* against each
stream's own position. ``tuser`` must equal first and ``tlast`` must equal row_end. A mismatch sets
FRAME_ERROR, empties the pixel buffer and sends the aligner to SYNC at the ``clk`` edge after the
one that accepts the failing beat, so each stream resumes at its next frame start. A state word
that shows the mismatch is still admitted and processed with the pixel pair at its position,
because its reads have already started, and nothing after it is admitted. The pixel buffer is
emptied one cycle after the aligner enters SYNC, so after a pixel-side mismatch a state word
accepted at the edge that enters SYNC is still admitted and processed with its pair, and no later
one. Pairs already in flight drain normally.

Because ``st_in_tlast`` is checked on every row, a lost or extra state word is caught by the end of
its row, and at most one row of trap state is joined with the wrong pixels.


Zero-pixel count
================

This section is new in release 1.1.

The count is kept at the east output stage (``lce_output_stage``), in the core domain. Each pair
that leaves on ``pix_out`` adds the number of its two pixels that equal 0 (0, 1 or 2) to a running
count, at the edge at which it loads the ``pix_out`` register. The pair that carries the frame's
first marker starts the count afresh with its own pixels. The pair that carries the frame_end
marker loads the finished count, its own pixels included, into a hold register.

The frame_end pair's ``st_out`` word is accepted at a later edge, and that acceptance sends the
frame-done event to ``hclk``, which advances FRAMES. On the same synchronized event the fabric
loads ZERO_PIXELS, with COUNT from the hold register and FRAME from bits 6:0 of the incremented
FRAMES. FRAME lets software pair a count with its frame, because at ROW_COUNT 1 a frame ends every
2,048 cycles (about 482 ``hclk`` cycles) and can end between two reads.

A frame cut short by ENABLE falling or by a core reset is never counted in FRAMES, so its count is
never reported, and the first pair of the next frame starts a new count. A fabric reset
clears ZERO_PIXELS, and a core reset alone keeps it, as it keeps FRAMES. A write to 0x0014 gets
ERROR, as a write to ID or FRAMES does.

COUNT has 25 bits because a frame holds at most 4,096 x 4,096 = 2^24 pixels, so the count never
saturates or wraps.

The hold register crosses to ``hclk`` without a synchronizer of its own. It is a qualified crossing
on the frame-done event, since the register is loaded before the event starts and stays stable until
the next frame_end pair, at least 2,048 pairs later, while the event takes a few ``hclk`` cycles.
Like every path from ``clk`` to ``hclk``, its paths are bounded by the maximum delay of 0.941 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - New register
     - Clock
     - Flops
     - Use
   * - Running count
     - clk
     - 25
     - Behind a clock gate, enabled by a valid pair that is first or has a zero pixel
   * - Hold register
     - clk
     - 25
     - Loaded by the frame_end pair
   * - ZERO_PIXELS COUNT
     - hclk
     - 25
     - Loaded on the frame-done event
   * - ZERO_PIXELS FRAME
     - hclk
     - 0
     - Shared with FRAMES bits 6:0
   * - ZERO_PIXELS read flag
     - hclk
     - 1
     - Selects ZERO_PIXELS onto ``hrdata`` in the data phase, as the other registers' read flags do
   * - Total
     -
     - 76
     -

FRAME needs no flops of its own. It loads bits 6:0 of the incremented FRAMES on the event that
loads those bits into FRAMES, and both are cleared by the fabric reset, so FRAME always equals
FRAMES bits 6:0 and synthesis keeps one register for both. A read of ZERO_PIXELS still returns
COUNT and FRAME from one data phase.

The running count and the hold register have no reset, because the first pair of a frame restarts
the count and the fabric takes the hold register only after a frame_end pair has loaded it. Every
new flop is a scan flop on the chains (see Scan).


Resets
======

Each clock domain has its own reset, and no port accepts a transfer while the logic behind it is
in reset. Memory contents are kept through every reset.

``rst_n`` is the core reset, active low and asynchronous at its pin. It enters ``lce_reset_sync``,
whose flops have no reset pin, and reaches the core as ``rst_core``, an active-high synchronous
reset, because the ASAP7 scan flops have no asynchronous reset. Three synchronizer stages are
followed by one more flop, which delays ``rst_core`` by one edge. The ``tready`` and ``tvalid``
flops of the four streams, and the marker flops beside the output ``tvalid`` flops, are reset from
the last synchronizer stage instead. The stream outputs therefore fall one edge before the rest of
the core enters reset, and a transfer at the edge at which they fall is still taken, counted and
checked by a core that is running. Both parts leave reset at the same edge. Only control flops are
reset (valid bits, pointers, counters, state machines, ``tready`` and ``tvalid`` outputs), and
datapath flops are not. A core reset alone does the following:

* empties the lanes, the pixel buffer and the write-back queue,
* drops every ``tready`` and ``tvalid`` output, so an ``st_out`` word that was not accepted is lost,
* clears ENABLE in the register interface, through a synchronizer, so the core restarts only when
  software sets ENABLE again,
* shows STATUS.CORE_RESET while it lasts.

``hresetn`` is the fabric reset. The fabric domain is in reset while ``hresetn`` is low and its
two-flop synchronized copy is low too. Assertion therefore takes effect after the synchronizer,
which is safe when ``hresetn`` falls asynchronously. Release is immediate, because AMBA releases
``hresetn`` synchronously to ``hclk``, so the first transfer after ``hresetn`` rises is taken. The
synchronizer flops and the bridge's address and data holding registers have no reset. A fabric
reset alone clears CTRL, WINDOW, STATUS.FRAME_ERROR and FRAMES, and ZERO_PIXELS in release 1.1.
ENABLE therefore falls and the core drains as after a CTRL write.

Each side of the bridge is held in reset while the other side is, through a synchronizer, so a
parameter access pending when the core enters reset ends with ERROR. The FRAME_ERROR and frame-done
events cross as toggles, which are cleared only while both domains are in reset. An event whose
cause was accepted before a core reset acts, including one that still waits for the toggle, is
kept through a core reset alone and crosses during it. FRAMES therefore counts a frame whose
frame_end word was accepted at the edge at which the stream outputs fall. During a fabric
reset the edge-detect flop on the fabric side loads the synchronized toggle, so a reset of either
domain alone creates no false event, and an event that happens during a fabric reset is lost,
except in the last 4 ``hclk`` cycles before ``hresetn`` rises, where it may still be counted.
When both resets are asserted together, everything listed above is cleared, the event toggles too.
For that, the two resets must overlap by at least 8 ``hclk`` cycles. A reset of one domain that
starts within about 5 ``hclk`` cycles of the other's end can clear the toggles after the fabric has
left reset, which counts one false frame or sets a false FRAME_ERROR.

Each reset must stay asserted for at least 8 ``hclk`` cycles (32 ns, 34 ``clk`` cycles), alone or
together with the other. The figures below include the synchronizer delays that this minimum has
to cover. Each counts edges of the clock named, from the pin change until the effect. The CTRL row
counts from the ``hclk`` edge that ends the write's data phase, and a row that starts at an
acceptance counts from the ``clk`` edge that accepts the beat. A row that ends in "reads" counts to
the edge that ends the data phase of the first read that returns the new value. The ranges were
measured in simulation over random clock phases, and the upper figure allows one late resolution in
each synchronizer on the way.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - From the pin change to the effect
     - Clock
     - Edges
   * - ``rst_n`` falls, the ``tready`` and ``tvalid`` outputs of the streams are low
     - clk
     - |rst_n_to_outputs|
   * - ``rst_n`` falls, the rest of the core is in reset
     - clk
     - |rst_n_to_core|
   * - ``rst_n`` rises, the core leaves reset, its stream outputs included
     - clk
     - |rst_n_release|
   * - ``rst_n`` falls, STATUS.CORE_RESET reads 1. CTRL.ENABLE reads 0 one edge after CORE_RESET
       first reads 1, so ENABLE can still read 1 at that first edge.
     - hclk
     - |core_reset_seen|
   * - ``rst_n`` rises, STATUS.CORE_RESET reads 0 and CTRL accepts writes
     - hclk
     - |core_reset_cleared|
   * - ``hresetn`` falls, the registers are in reset
     - hclk
     - |hresetn_to_fabric|
   * - ``hresetn`` falls, the core sees ENABLE low and holds its side of the bridge
     - clk
     - |fabric_to_core|
   * - CTRL write, the core sees ENABLE change
     - clk
     - |enable_to_core|
   * - First ``st_in`` acceptance with no pair outstanding, STATUS.BUSY reads 1
     - hclk
     - |busy_from_st_in|
   * - Last ``st_out`` acceptance, STATUS.BUSY reads 0
     - hclk
     - |busy_to_status|
   * - frame_end word accepted on ``st_out``, FRAMES reads the new frame, and ZERO_PIXELS in
       release 1.1
     - hclk
     - |frame_to_frames|
   * - Beat that fails its marker check accepted, STATUS.FRAME_ERROR reads 1
     - hclk
     - |error_to_status|


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 20 38

   * - Clock
     - Port
     - Mode
     - Period
     - Relation
   * - ``clk``
     - ``clk``
     - func
     - 0.941 ns
     - Core clock, 1.0625 GHz
   * - ``hclk``
     - ``hclk``
     - func
     - 4.0 ns
     - Fabric clock, asynchronous to ``clk``
   * - ``scan_clk``
     - ``clk`` and ``hclk``
     - shift
     - 10 ns
     - One clock on both ports

Timing is signed off at the SS corner (0.63 V, 100 C) for setup and at SS and FF for hold, with 5%
OCV and an uncertainty of 28 ps for setup and 8 ps for hold. Every crossing between ``clk`` and
``hclk`` goes through ``lce_sync`` or the bridge handshake, and in func mode it is bounded by a
maximum delay of at most 0.941 ns, without clock latency and without a hold check. In shift mode
the one ``scan_clk`` makes those crossings same-clock paths, so hold is repaired in both modes and
the maximum-delay bound leaves room for the added buffers.

The tree of ``clk`` is built for the registers and clock gates alone, with BUFx4 to BUFx12 buffers
and wires estimated on M5. The SRAM clock pins are taken off the net while the tree is built,
because the builder would otherwise clock them on a branch of their own well ahead of their
registers. Each SRAM then gets a leaf buffer of its own in the channel that its pins face, fed from
the net that feeds the nearest register leaf. An SRAM clock pin loads 25 fF, so one hung directly
on a register leaf slowed that leaf's edges beyond the clock-pin slew limit of 60 ps at TT. The
tree is built without the builder's dummy load cells. Leaving them out kept the spread of register
arrivals unchanged and took 1,620 cells out of the block, the 1,147 dummy loads and about 470 hold
buffers (runs r5dev and r5nd in ``runs/07-sram-clock-leaves.rst``).


Scan
====

Scan is full and is inserted by the flow on 16 chains, balanced to within one flop, with
``scan_in[15:0]``, ``scan_out[15:0]`` and ``scan_en``. In release 1.0 the 10,392 scan flops give
chains of 649 and 650 flops, a load of 6.5 us at 100 MHz. Release 1.1 adds 76 scan flops, so its
10,468 flops give chains of 654 and 655. The 26 new ``hclk`` flops join the heads of chains 1 and
2, which already start with ``hclk`` flops, and the chain table of release 1.1 is given in the
integration notes. A chain that passes between the ``clk`` and ``hclk``
trees does so through a lockup latch. Clock gates are ICG cells inside ``lce_clock_gate`` with
their test enable on ``scan_en``, so every flop shifts, and the lane stages are gated by their valid
bits. In the RTL ``scan_out`` is tied low and ``scan_en`` drives only the test enables.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 28 28 16 28

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - ``u_param_fetch``, classes 0 to 2
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - One parameter entry per region
   * - ``u_pixel_buffer``, banks 0 and 1
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - Raw pairs
   * - ``u_writeback``, banks 0 and 1
     - ``fakeram_256x64`` and ``fakeram7_256x32``
     - as above
     - State bits [63:0] and [95:64]

The nine macros take 4,916 um2. Each macro sits behind its wrapper, which reads only with ``ce``
high. The macro drives unknown data in a cycle after one without ``ce``, so every user registers
the read data in the cycle after a read. The SRAMs have only a typical view, so they carry a 10%
derate, and their 218 ps clock-to-output becomes 240 ps. Figures that rest on these views are
estimates. The macro pins are on the west edge of the macro in R0, on M4, and need about 50 ps of
hold at every corner.


Floorplan
=========

The outline is a rectangle of 2.5:1 with its long axis east-west, at 54% starting utilization. The
plan's estimate of 6,500 um2 of cells gave a core of about 230 x 92 um. The first synthesis replaced
that estimate, and the outline was then fixed at the RTL freeze, so that later synthesis or scan
changes cannot move the outline that chip integration plans around.

The freeze's scan netlist has 10,307 um2 of cells (run r3, before placement), and the nine macros take 4,916 um2. At 54% the
core needs (10,307 + 4,916) / 0.54 = 28,190 um2. At 2.5:1 that is 106.2 um tall, which is 393 rows
of 0.27 um (106.110 um), and the width is 4,919 sites of 0.054 um (265.626 um). The die adds four
rows (1.080 um) on every side for the pins and the grid's edge.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Size
     - Figure
   * - Core
     - 265.626 x 106.110 um, from (1.080, 1.080)
     - 2.503:1, 28,186 um2
   * - Die
     - 267.786 x 108.270 um, from (0, 0)
     - 28,993 um2
   * - Starting utilization
     - 15,223 um2 in the core
     - 54.0%

The flow draws exactly this outline (``die_size`` and ``core_box`` in ``flow/lce/setup.tcl``). The
floorplan check fails when the starting utilization leaves 54% by more than one point or the aspect
leaves 2.5:1 by more than 1%. Macros and pins are found by query and placed relative to the edges.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Zone
     - x range, about
     - Contents
   * - West
     - 1 to 84 um
     - North, the pixel-buffer banks and then the three parameter memories. South, the input
       registers, the aligner and the parameter registers.
   * - Middle
     - 84 to 192 um
     - Both lanes, full height and under the macros' south side
   * - East
     - 192 to 267 um
     - North, the write-back banks. South, the write-back control and the output registers.
   * - South strip
     - Under the west zone
     - AHB-Lite slave, registers and bridge, near their pins

A macro is 42 um tall, about half the core, so two macros never share an x position. All nine stand
flush against the north edge. Macros that share a channel face each other, one in R0 and one in MY,
across a channel at least 6 um wide that opens south into the logic, and the hold buffers on their
pins are placed there. The east zone is the tightest. Its four macros and two channels take
65 um of its 75 um, and the 10 um strip east of them holds the output registers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - West, north half
     - ``pix_in_*``, toward the pixel buffer
   * - West, south half
     - ``st_in_*``, straight to the lane heads
   * - East, north half
     - ``st_out_*``
   * - East, south half
     - ``pix_out_*``
   * - South, under the register interface
     - AHB-Lite (``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``,
       ``hrdata``, ``hreadyout``, ``hresp``), ``hclk``, ``hresetn`` and scan (``scan_in``,
       ``scan_out``, ``scan_en``)
   * - South, middle
     - ``clk`` and ``rst_n``

Signals are routed on M1 to M7, and M8 and M9 carry power. The power grid has rails on M1 and M2,
straps on M5 and M6, and a mesh on M8 and M9 joined through M7 vias, with the block's power pins on
M9. Static IR drop must stay within 3% of the supply on each rail, which is 21 mV at 0.7 V. The
analysis takes the SRAMs at 4 mW for each 256x64 and 2.5 mW for each 256x32 at full rate, 30 mW for
the nine macros together.


Budgets
=======

Stage logic
-----------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Change
     - Left (ps)
   * - Clock period
     -
     - 941
   * - Setup uncertainty
     - -28
     - 913
   * - Scan flop setup
     - -40
     - 873
   * - 5% OCV
     - / 1.05
     - 831
   * - Clock-to-output, about
     - -110
     - 721

This leaves about 715 ps of logic a stage at SS, with a few picoseconds kept back for local skew.
One 18-bit divider step takes about 275 ps in LVT, so two steps fit in a stage and three do not.

Ports
-----

Port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Delay outside
     - Time inside the block
   * - ``pix_in_*`` and ``st_in_*`` inputs
     - 425 ps input
     - 941 - 425 - 28 = 488 ps to the capture flop, setup included
   * - ``pix_in_tready``, ``st_in_tready``
     - 375 ps output
     - 941 - 375 - 28 = 538 ps from the flop's clock to the pin
   * - ``pix_out_*`` and ``st_out_*`` outputs
     - 375 ps output
     - 538 ps
   * - ``st_out_tready``
     - 425 ps input
     - 488 ps, about 400 ps of logic and wire
   * - AHB-Lite
     - 1.8 ns input and output
     - 4.0 - 1.8 - 0.028 = 2.172 ns
   * - Scan ports in func
     - 425 ps input, 375 ps output
     - As the streams
   * - Every port in shift
     - 2.0 ns input and output
     - 7.97 ns

The west ``tready`` outputs are held to the output budget and ``st_out_tready`` to the input budget,
because the neighbouring blocks sample and drive them like any other pin of their interfaces.

``st_out_tready`` drives the load enable of the ``st_out`` output register directly, because a
source that saw ``tready`` only through a register would overwrite an unaccepted word or halve the
rate. From the 488 ps, 40 ps of setup and the 5% OCV leave about 425 ps. The pin fans out to about
100 loads (96 data bits, ``tvalid``, ``tuser``, ``tlast`` and the head FIFO's read side), so about
400 ps are planned for the wire, the buffer tree and the load select.

The same pin also reaches the ``st_in_tready`` flop near the west pins through ``credit_ok``. This
admission path crosses the whole block, about 230 um, and has the same 425 ps. To keep its logic
short, the four compares of O (at most 17, at most 18, equal to 18 and equal to 19) are computed
from the next value of O and registered beside it. The raw pin then meets only an AND with the
``st_out_tvalid`` flop and a select on ``admit_now``, and the rest of the budget is repeated wire.

The pixel-buffer read at E1 to E2 starts with the derated 240 ps clock-to-output of the macro. With
28 ps of uncertainty and 40 ps of setup, 633 ps remain for the wire to the register beside the
macro. This is an estimate, because the SRAM has a typical view only.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Part
     - Cycles
     - Edges
   * - Input register and pixel-buffer read
     - 2
     - E0 to E2
   * - Transport to the lane heads
     - 1
     - E3
   * - Lane stages
     - 12
     - E4 to E15
   * - Transport east
     - 1
     - E16
   * - Output register
     - 1
     - E17
   * - Total
     - 17
     - Limit 19

The two spare cycles are kept for transport, never for idle lane stages.


Budgets and measurements
========================

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Item
     - Budget
     - Measured by
   * - Cells
     - About 78,000 synthesized (the early estimate was 50,000), at most 100,000 placed
     - Sign-off and flow reports, first synthesis
   * - Stage logic
     - About 715 ps after uncertainty, OCV, clock-to-output and setup
     - Placed and signed-off timing
   * - Latency
     - 17 cycles, at most 19, for every pair admitted while ``st_out`` is accepted
     - Testbench
   * - Stage balance
     - Worst setup slacks of the lane stages within 94 ps, SS, func
     - Stage balance script on sign-off timing
   * - Fanout
     - At most 24 loads on any lane register after routing, clock, reset and scan enable aside
     - Project script
   * - SLVT share
     - At most 28% of cells, LVT unrestricted
     - Project script
   * - Utilization, pin sides, macro orientation, chains, layers
     - As in the floorplan and scan sections
     - Floorplan check in CI
   * - Static IR drop
     - At most 3% per rail
     - Sign-off
   * - Throughput
     - At least 2.1 Gpixel/s from the pixel and cycle figures of the workload run
     - Sign-off goal
   * - Stall budget
     - At most 5.3% of readout cycles for stalls and admission pauses
     - Integration notes


The 1.125 GHz grade
===================

Release 2.0 is timed for sign-off at 1.125 GHz, with the period truncated to the picosecond as it is at
1.0625 GHz for release 1.x. The corners, the 5% OCV and the SRAM derate are those of release 1.x.
The table at the end of this section compares each figure that changes, and each that you might
expect to change but that stays.

The uncertainties and the port budgets stay as they are in picoseconds. The delay outside the
block is the neighbour's clock-to-output and the wire across the chip, and neither shrinks with the
period. Jitter and the skew margin do not shrink either. The 53 ps that the period loses therefore
comes out of the block's own paths, and every stream port path inside the block loses the same
amount. The ``st_out_tready`` load enable has the least room, because its time now falls short of
what was planned at 941 ps for its wire, buffer tree and load select. Its buffer tree must be
faster than in release 1.x and is placed at the east edge. Two divider steps still fit in the
logic of a lane stage, so the lane keeps its stages and the latency does not change.

The sign-off limits allow no maximum delay longer than one core period, so the bound on every
crossing between ``clk`` and ``hclk`` and on ``rst_n`` moves with the period. The delays under
"Resets" count clock edges and stay as they are, except the one from ``hresetn`` falling to the
core seeing ENABLE low. Its path passes ``hclk`` flops before it reaches the ``clk`` synchronizer,
so it counts 11 to 21 ``clk`` edges at 888 ps. The minimum reset length stays the same in ``hclk``
cycles and covers more ``clk`` cycles at the shorter period.

The stage-balance limit is 10% of the period, to the nearest picosecond, in both grades. The
stage-balance script takes the limit of the release that it checks.

Release 2.0 keeps a hold margin at FF in both modes, as release 1.1 does. Flat timing at the chip
reads hold inside a hard macro a few picoseconds worse than timing of the block alone, and the
margin covers that. The ECO stage of the flow repairs hold to 12 ps on its own extraction, and
the grade's ECO repairs paths from the input ports to 25 ps, because sign-off times them against
a reference register that arrives before the register mean at FF.

The SRAM power for the drop analysis is the full-rate figure, which scales with the clock, by
1.125 / 1.0625. The static IR-drop limit does not change.

Two lanes at one pair a cycle give 2.25 Gpixel/s. The 64 frames/s mode reads 2^24 pixels in half
of 1/64 s, which is about 8,789,000 cycles. The 2^23 pairs take 8,388,608 of them, and the stall
budget in the table is the share left, rounded down. It is one total, shared by stalls on
``st_out``, gaps on the input streams and admission pauses, and the integration notes hold the
neighbouring blocks to it.
A block that loses the whole budget still delivers 2.25 x 0.955, just over 2.148 Gpixel/s, which
covers the mode's need.

The bench is the locked bench of release 1.1, and the throughput that it prints is computed at
1.0625 GHz. Its pixel and cycle counts do not depend on the clock, so the grade's goal takes them
from the workload run and computes its own figure. The figure printed in the bench log is
therefore not the grade's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.x
     - Release 2.0
   * - Core clock period
     - 941 ps
     - 888 ps
   * - Setup and hold uncertainty
     - 28 ps and 8 ps
     - Unchanged
   * - Port delays of the streams, their ``tready`` and the scan ports in func
     - 425 ps input, 375 ps output
     - Unchanged
   * - Fabric clock, AHB-Lite delays, scan shift clock
     - 4.0 ns, 1.8 ns, 10 ns
     - Unchanged
   * - Stream input to its capture flop, setup included (period - 425 - 28)
     - 488 ps
     - 435 ps
   * - Flop clock to a stream output pin (period - 375 - 28)
     - 538 ps
     - 485 ps
   * - ``st_out_tready`` to the load enables, after 40 ps setup and OCV
     - About 425 ps, 400 ps planned for wire, buffers and select
     - 376 ps
   * - Logic of a lane stage (period - 28 - 40, / 1.05, - 110)
     - 721 ps
     - 671 ps
   * - Pixel-buffer read, wire to the register beside the macro
     - 633 ps
     - 580 ps
   * - Maximum delay of each ``clk``-``hclk`` crossing and of ``rst_n``
     - 941 ps
     - 888 ps
   * - Minimum length of each reset
     - 8 ``hclk`` cycles, 34 ``clk`` cycles
     - 8 ``hclk`` cycles, 36 ``clk`` cycles
   * - Stage balance, worst setup slacks of the lane stages
     - 94 ps
     - 89 ps
   * - Hold at FF, func and shift
     - 0 ps (release 1.1: 10 ps)
     - 10 ps
   * - SRAM power at full rate, each 256x64 and each 256x32
     - 4.0 mW and 2.5 mW (30 mW for the nine)
     - 4.24 mW and 2.65 mW (31.8 mW for the nine)
   * - Static IR drop
     - 3% per rail
     - Unchanged
   * - Readout need
     - 2.013 Gpixel/s (60 frames/s)
     - 2.147 Gpixel/s (64 frames/s)
   * - Stall budget, share of readout cycles
     - 5.3%
     - 4.5%
   * - Throughput goal of the workload run
     - 2.1 Gpixel/s, pixels x 1.0625 / cycles
     - 2.2 Gpixel/s, ``bench_pixels x 1.125 / bench_cycles``
   * - Workload length, P pairs with S cycles of start-up
     - P at least 84 x S
     - P at least 44 x S
   * - Latency, lane register fanout, SLVT share, outline, die area, pins
     - As in the sections above
     - Unchanged


.. |rst_n_to_outputs| replace:: 4 to 5
.. |rst_n_to_core| replace:: 5 to 6
.. |rst_n_release| replace:: 4 to 5
.. |core_reset_seen| replace:: 3 to 6
.. |core_reset_cleared| replace:: 3 to 6
.. |hresetn_to_fabric| replace:: 2 to 3
.. |fabric_to_core| replace:: 10 to 20
.. |enable_to_core| replace:: 2 to 3
.. |busy_from_st_in| replace:: 3 to 5
.. |busy_to_status| replace:: 3 to 5
.. |frame_to_frames| replace:: 4 to 6
.. |error_to_status| replace:: 4 to 6
