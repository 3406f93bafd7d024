=============
Design review
=============

Each row is a case that failed in the plan before design work, with its severity, its fix and the
run that covers it. Rows 14 to 18 were found later by reading the fixed plan, and rows 19 and 20
in verification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A five-cycle stall on ``st_out`` at full input rate left five pairs queued, and every later
       pair then left five cycles late although the fabric accepted every write.
     - high
     - Admission follows the credit rule of row 14, so only the pairs in flight at a stall wait.
     - +test=stalls
   * - 2
     - With ``st_out_tready`` registered, the output register had already loaded the next word when
       ``tready`` fell for one cycle, so a word was lost or its data changed before acceptance.
     - high
     - ``st_out_tready`` drives the output register's load enable directly. The register loads
       when ``tvalid`` is low or ``tready`` is high.
     - +test=tready, signoff timing (setup/func/SS)
   * - 3
     - A bypass that waited for ``tready`` sent the pairs through the banks when the fabric raised
       ``tready`` one cycle after ``tvalid``, so the latency alternated between two values.
     - high
     - A pair bypasses the queue when the queue is empty and the output register is free in that
       cycle.
     - +test=tready
   * - 4
     - Three quotient bits a stage need 825 to 1,050 ps at SS against about 715 ps of stage logic,
       and a short add stage would sit about 500 ps from the divider stages, far outside the 94 ps
       balance.
     - high
     - Two quotient bits a stage over six stages, a 12-stage lane and a latency of 17, with the
       stage logic planned from 715 ps.
     - signoff timing (setup/func/SS), stage balance script
   * - 5
     - The order of the two fill products was open. With gain 0x8000, free traps of 3 LSB and
       ``s = 4095`` one order gives a fill of 1 and the other 0.
     - high
     - The signal term scales the gain first, and the result multiplies the free traps. The integer
       release and its sub-unit consequence are stated.
     - model tests (pytest), +test=regions, +test=random
   * - 6
     - After a core reset alone, an ENABLE toggle mid-frame or a lost pixel beat, the streams
       slipped for good, because ``st_in`` had no frame marker and each state word met the wrong
       pixel.
     - high
     - ``st_in_tuser`` is added. Both streams are discarded up to their frame start after ENABLE
       rises or a FRAME_ERROR, and a core reset clears ENABLE.
     - +test=core_reset, +test=enable, +test=framing
   * - 7
     - A two-flop synchronizer on ``hresetn`` kept the slave in reset for two edges after release,
       so a CTRL write in that window got OKAY and was dropped.
     - high
     - Release is immediate, so the first transfer after ``hresetn`` rises is taken. Row 17 keeps
       the assertion synchronized.
     - +test=fabric_reset
   * - 8
     - Shift mode times the crossings between the two clock trees as same-clock paths. With the
       ``clk`` tree about 90 ps later than the ``hclk`` tree at FF, about 70 endpoints missed hold
       by about 60 ps, and the flow repaired none of them.
     - medium
     - The flow repairs hold in both modes, and the crossings' maximum-delay bound leaves room for
       the buffers.
     - signoff timing (hold/shift/FF)
   * - 9
     - A core reset during a parameter write could end the access with ERROR after the entry had
       changed.
     - medium
     - The entry is written in one 64-bit cycle, so it is old or new, never mixed, and the interface
       gives the outcome.
     - +test=core_reset
   * - 10
     - Raw partial products registered at a stage boundary cost 272 flops per class, about 1,600 for
       two lanes, and leave about 820 ps of work for the next stage.
     - medium
     - Stage boundaries carry carry-save or finished values, and both multiplies follow the divider.
     - signoff timing (setup/func/SS), stage balance script
   * - 11
     - The cell area estimate was about 25% low. About 7,500 scan flops alone take 2,730 um2, so a
       215 x 86 um core would start at 62% utilization.
     - medium
     - About 6,500 um2 of cells and a 230 x 92 um core. The outline follows the first synthesis, and
       macros and pins are placed by query.
     - floorplan check in CI
   * - 12
     - A goal of 2.0 Gpixel/s passes a design that loses one cycle in 17, yet readout needs
       2.013 Gpixel/s, so the pixel buffer would fill about 38 rows into readout.
     - medium
     - A goal of 2.1 Gpixel/s with saturated inputs, and a stall budget of 5.3% in the integration
       notes.
     - +test=workload, throughput goal
   * - 13
     - Three lanes break the region broadcast and the row framing. Pixels 255 to 257 straddle two
       region columns, 4,096 is not a multiple of 3, and no 48-bit 256-word macro exists.
     - medium
     - The design has two lanes. Three would first need per-lane region selection, row-end groups,
       a new memory map and a new review.
     - first synthesis cell count
   * - 14
     - Under the empty-queue rule a one-cycle ``st_out`` stall stopped admission for about 19
       cycles, so one stall per 100 cycles dropped the throughput to about 1.7 Gpixel/s.
     - high
     - A pair is admitted while the pairs accepted and not yet written out are at most L + 1 = 18.
       A four-entry head FIFO keeps the queue from ever leaving the output idle.
     - +test=stalls, +test=workload
   * - 15
     - ``st_out`` had no frame marker, so after an interrupted frame the memory writer stored state
       at the wrong addresses.
     - high
     - ``st_out_tuser`` marks the first pair of each frame and stays with its word through the
       queue, and the memory writer restarts its frame address there.
     - +test=framing, +test=enable, +test=core_reset
   * - 16
     - Discarding state words up to a frame start either accepted a word that had no pixels,
       because a registered ``tready`` reacts one word late, or blocked ``pix_in`` for
       milliseconds.
     - high
     - In SYNC each stream is discarded up to its own frame start. The state side discards one
       word a cycle while the word accepted has neither ``tuser`` nor ``tlast``, and inspects the
       word after a row end, a gap or the entry with ``tready`` low, so a frame start is never
       accepted unseen. The pixel frame start is written as pair 0 when it comes, and the state
       frame start waits until its pair is present (rows S1 and S2).
     - +test=framing, +test=enable
   * - 17
     - ``hresetn`` can fall asynchronously but was used directly as a synchronous reset.
     - medium
     - The fabric is in reset while ``hresetn`` and its two-flop synchronized copy are both low.
       Release stays immediate, and the bridge's address and data registers have no reset.
     - +test=fabric_reset, signoff crossings (the fabric reset synchronizer)
   * - 18
     - A lost state word went unnoticed until the next frame and shifted the trap state of the rest
       of the frame.
     - high
     - ``st_in_tlast`` marks the last state word of each row and is checked against the position,
       so the error is caught by the end of its row.
     - +test=framing
   * - 19
     - A mutant that inverts the load enable of the parameter fetch's request registers
       (``rtl/lce_param_fetch.sv``, line 85) survives every bench run.
     - low
     - None in the design. The mutant is equivalent while the bridge holds the ``cfg_*`` fields
       from before ``cfg_request`` until ``cfg_done``, and no stimulus within the specification
       breaks that protocol. It is proved equivalent under the protocol, and the bridge is proved
       to keep the protocol.
     - ``make prove-mutants`` (``tests/formal/README.rst``)
   * - 20
     - From a random start state the RTL assertions fired at time 0, because the core reset comes
       from flops without a reset and is low before it has been high once.
     - low
     - Each assertion is armed by the first reset that its block sees. Synthesis skips the flag,
       so the netlist is unchanged.
     - ``make check-random-start`` (11 runs, 5 seeds each)


Release 1.1
===========

Release 1.1 adds the read-only ZERO_PIXELS register at 0x0014 and raises the ID to version 2, as
a functional ECO on the routed database of release 1.0. The change was reviewed in the same way,
by working cases through it from the requirements, the plan and the documents of release 1.0.
Rows C1 to C4 are the cases that failed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - Only chains 1 and 2 start with ``hclk`` flops (104 and 75, then a lockup latch), and they
       hold 650 and 649 flops. The new ``hclk`` flops (33 in the plan, 26 as synthesized)
       cannot all join them without leaving those chains several flops longer than the rest,
       against a balance within one flop.
     - high
     - The chains are restitched. The 26 ``hclk`` flops join the heads of chains 1 and 2, 15
       ``clk`` flops move from those chains to their neighbouring strips, and the 50 new ``clk``
       flops fill the other chains in runs of 4 or 5. Only scan-in pins are rewired, and the chain
       table is in the integration notes.
     - scan check and shift simulation of every chain on the ECO database
   * - C2
     - The read multiplexer works in the data phase from registered read flags. With one address
       decode for both the multiplexer and the ERROR term, a FRAMES read followed at once by a
       ZERO_PIXELS read returned FRAMES ORed with the count, and the count's own read returned 0.
       Taking 0x0014 out of the ERROR term also let a write pass with OKAY.
     - high
     - ZERO_PIXELS has a registered read flag of its own beside the others, and writes to 0x0014
       stay in the ERROR write term.
     - +test=zero_pixels (FRAMES and ZERO_PIXELS read back to back both ways, every register
       back to back with ZERO_PIXELS, a write that must get ERROR), +test=regs, the ZERO_PIXELS
       check after every frame of every run, and the bench's check that read data holds until
       the end of the data phase
   * - C3
     - Equivalence compares register by register from every matching state. An ECO that inverts
       ID bits or ORs the count into ``hrdata`` under its own flag differs from the patched RTL's
       priority multiplexer in states where two read flags are high, such as the ID and STATUS
       flags together.
     - high
     - The added terms follow the priority of the patched RTL, each gated by the inverted flags
       ahead of it, or the RTL patch is written so that its function is a pure addition.
     - signoff equivalence of the ECO netlist against the resynthesized patched RTL
   * - C4
     - At ROW_COUNT 1 a frame ends every 2,048 cycles (about 482 ``hclk`` cycles), so a frame can
       end between a FRAMES read and a ZERO_PIXELS read, and the count returned then belongs to
       the next frame with nothing to show it.
     - low
     - ZERO_PIXELS bits 31:25 hold bits 6:0 of the FRAMES value that counted the frame, loaded on
       the same event. Synthesis finds them equal to FRAMES bits 6:0 at every edge and keeps one
       register for both, so they add no flop.
     - +test=zero_pixels (one-row frames back to back, with reads across ten or more frame ends),
       +test=zero_full

The bench compares ZERO_PIXELS with the zero pixels of its own expected ``pix_out`` beats after
every frame that ends in a run. +test=zero_pixels also stalls ``st_out`` over a frame end, clears
ENABLE mid-frame, and applies each reset alone mid-frame and just after a frame end, with a read in
the first cycle after the reset. +test=zero_full takes FRAMES past 128 and then counts a 4,096-row
frame of zero pixels to COUNT 2^24. It simulates 8.7 million cycles (8.2 ms, about 95 s with
Verilator), so it is left out of the run list in ``eco/design.json`` and runs in ``make signoff``
(``make eco-bench-full``).


Release 2.0
===========

Release 2.0 is release 1.1's function closed at 1.125 GHz (888 ps) and implemented afresh from
synthesis, with the outline, macros and pins of release 1.1. The grade was reviewed in the same
way, by working cases through it from the requirements, the plan and the documents of releases 1.0
and 1.1. Rows D1 to D4 are the cases that failed. Recomputed at the new clock, the stage budget,
the SRAM power and static drop, the port-register skew limit, the frame-done crossing and the
minimum reset length held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The first budgets of the grade scaled the port delays with the period, to 402 ps for inputs
       and 354 ps for outputs. The neighbour's clock-to-output and the wire across the chip take
       as long at 888 ps as at 941 ps, so this moved 23 ps of every input and 21 ps of every
       output into the block. The margin expected at ``st_in_tvalid`` came only from that move.
       With the input at 425 ps, release 1.0's +40.3 ps on that path becomes about -12.7 ps, and
       the ``st_out_tready`` load enable has about 376 ps where 400 ps were planned.
     - high
     - The port delays stay at 425 ps and 375 ps. The whole 53 ps is found inside the block:
       SLVT cells where a path needs them, placement, and a faster buffer tree for
       ``st_out_tready`` at the east edge.
     - signoff timing (setup/func/SS) of lce-1125 on the ``st_in_*`` and ``st_out_tready``
       paths (+79.8 ps at ``st_in_tvalid`` in run rel2, +48.0 ps in run dev1125d with the port hold
       buffers of ``grade/repairs.tcl``, +56.9 ps in rel4's database signed off as dev1125e, where
       those buffers keep 40 ps of setup), with the worst paths by group in
       ``runs/13-release-2.0.rst``
   * - D2
     - The 4.5% of readout cycles that 1.125 GHz leaves was given to ``st_out`` stalls alone.
       Input streams with gaps in 0.5% of the cycles on top of that deliver
       2.25 x 0.95 = 2.1375 Gpixel/s, which is less than the 2.147 Gpixel/s that the 64 frames/s
       mode needs.
     - low
     - The 4.5% is one total shared by ``st_out`` stalls, input gaps and admission pauses, and
       the integration notes hold the neighbouring blocks to it.
     - the grade's section of the integration notes (``doc/integration.rst``), the throughput
       goal of 2.2 Gpixel/s (``signoff/lce_1125.limits.toml``)
   * - D3
     - The stage-balance script had 94 ps built in as its limit. At 888 ps a spread of 91 ps,
       more than 10% of the period, would still have passed.
     - low
     - The limit is set for each release (``STAGE_BALANCE_LIMIT_PS``): 94 ps for releases 1.0 and
       1.1, 89 ps for release 2.0.
     - ``make check-stage-balance`` on the grade's final database at 89 ps (21.5 ps in run rel2, 21.6 ps in
       run dev1125d, 23.7 ps on rel4's database in dev1125e),
       and
       ``make demo-stage-balance-grade``, which fails the check at 89 ps and passes it at 94 ps on a case with a 91.7 ps spread
   * - D4
     - The synthesis target (941 ps in ``flow/lce/setup.tcl``), the ``rst_n`` and crossing
       bounds (941 ps in the functional SDC), the full-range bench's ``+period_ns=0.941`` and the
       throughput that the bench prints are all set for 1.0625 GHz. Changing them in place reruns
       every stamped stage of releases 1.0 and 1.1. Leaving them synthesizes the grade for 941 ps
       and fails sign-off's check that no maximum delay exceeds 888 ps.
     - low
     - The grade has its own settings (``grade/settings.tcl``, appended to a copy of release
       1.x's setup), its own functional SDC (``constraints/lce_1125.func.sdc``) with every bound
       at 888 ps, and its own design file, so no stage input of release 1.x changes. The locked
       bench still prints its figure at 1.0625 GHz, and the grade's goal computes the figure at
       1.125 GHz from the bench's pixel and cycle counts.
       The synthesis target reaches no ABC command, because the project's ABC script holds no
       ``{D}``, so the grade's netlist is release 1.1's at either period; this stays open
       (``runs/13-release-2.0.rst``).
     - content stamps of releases 1.0 and 1.1 unchanged at commits 4147514, 866870c, f8de64d and
       4d8a25f (``make -n``, recorded in ``runs/13-release-2.0.rst``; release 1.0 rebuilt byte for
       byte in rel3 and rel4), signoff ``sdc`` of lce-1125


Resynchronization
=================

The aligner's SYNC state was changed so that each input stream is discarded up to its own frame
start, and the event crossings and the core reset were changed so that a frame end or a failing
beat accepted just before a core reset, up to the edge at which the stream outputs fall, is still
counted. The change was reviewed in the same way as the releases, by working cases through it from
the requirements, the plan and the documents. Rows S1 to S7 are the cases that failed, before or
after the change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The frame started only when the state frame start was already waiting, while SYNC accepted
       and dropped every pixel beat. A pixel frame start that came first was discarded with its
       whole frame: after ENABLE whenever the pixel source started first, and after every
       mid-frame error with both streams saturated.
     - high
     - Each stream is discarded up to its own frame start. The pixel frame start is written as
       pair 0 when it is accepted, and the state frame start waits at the pins until that pair is
       banked.
     - +test=enable (ENABLE with the state frame start 2 cycles early to 20 cycles late, ENABLE
       cleared mid-frame and set again 0 to 3 ``hclk`` cycles later with ``pix_in`` 3 to 16 pairs
       ahead), +test=framing (a wrong ``tlast`` on either stream at pairs 150 to 1,900 with
       ``pix_in`` 3 to 16 pairs ahead)
   * - S2
     - The state side discarded one word every two cycles, so the pixel stream always reached its
       frame start first after a mid-frame error. With S1's fix alone, ``pix_in`` would then be
       held off, once the buffer filled, until the state side had discarded the rest of its frame
       at half rate, which takes milliseconds in a 4,096-row frame.
     - high
     - The state side keeps ``st_in_tready`` high while the word accepted has neither ``tuser``
       nor ``tlast``, so it discards one word a cycle, and inspects only the word after a row end,
       a gap or the entry.
     - +test=framing and +test=enable (``pix_in_tready`` high throughout SYNC, and ``pix_in``
       stopped exactly 512 pairs ahead when the state frame start comes 600 cycles late)
   * - S3
     - A registered ``st_in_tready`` accepts the next word unseen, so with the discard at one word a
       cycle a frame start that follows a word without ``tlast`` in the next cycle is discarded.
       A memory reader that cuts a frame short inside a row and starts the next frame at once
       loses that frame too. The bench's own state source did this after an ENABLE change.
     - low
     - None. A complete frame ends with ``tlast``, and a frame start anywhere else already fails
       its marker check in RUN. The integration notes ask a reader that cuts a frame short to leave
       one idle cycle before the next frame start, and the bench's source now does.
     - the integration notes (Streams), +test=enable, +test=framing, +test=regs
   * - S4
     - The state side pauses one cycle after each row end that it discards, so the lead of
       ``pix_in`` grows by one pair a row. After an error early in a 4,096-row frame the lead
       passes the buffer's 512 pairs, and ``pix_in`` waits up to about 3,600 cycles in SYNC.
     - low
     - None. A frame start must be seen at the pins before it is accepted, because
       ``st_in_tready`` is a flop. Accepting it unseen and holding it in the input register would
       admit it later than it was accepted, against a latency identical for every pair. The wait
       follows a frame error, whose frame is lost anyway, and the integration notes give it.
     - the aligner states of the specification and the integration notes (Streams)
   * - S5
     - The pixel buffer is emptied one cycle after SYNC is entered. When an error is found after
       the pixel stream has passed its next frame start, which a lost state word in the last row
       can cause, the pairs of that frame are emptied too, and the block resumes one frame later.
     - low
     - None. Keeping them would need the buffer to drop only the pairs ahead of the frame start.
       The frame after an error in the last row is lost, and the state frame start waits for the
       following pixel frame start, so the streams stay in step.
     - the aligner states of the specification
   * - S6
     - The event synchronizer dropped a pulse in the first cycle of a core reset and cleared its
       pending event there, and the FRAME_ERROR flop was reset, so a frame end accepted on
       ``st_out`` at the last edge before the reset, or a failing beat accepted at one of the last
       two, was never counted.
     - medium
     - The pending event is cleared only with the toggle, when both domains are in reset, the send
       no longer waits for the source reset to end, and the FRAME_ERROR flop has no reset.
     - +test=core_reset (a frame_end word accepted 1 to 3 edges and a wrong ``tlast`` on either
       stream 1 to 4 edges before the stream outputs fall, no event from either reset alone or
       from the power-up reset), and in release 1.1 ZERO_PIXELS after each of those frame ends
   * - S7
     - A transfer at the edge at which the core reset acted completed at the port, because the
       ``tready`` and ``tvalid`` flops cleared at that edge, and the core dropped it. A frame_end
       word that the memory fabric took there was not counted, and a failing beat taken there did
       not set FRAME_ERROR.
     - low
     - The ``tready`` and ``tvalid`` flops are cleared from the last stage of the reset
       synchronizer, one edge before the rest of the core, whose reset is delayed by one flop, so
       no gate sits on an output path.
     - +test=core_reset (a frame_end word and a wrong ``tlast`` on either stream accepted at the
       edge at which the stream outputs fall)
