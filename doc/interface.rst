===============================
Lag correction engine interface
===============================

The block has two stream inputs on its west edge and two stream outputs on its east edge, all on
``clk``. An AHB-Lite slave on ``hclk``, which is asynchronous to ``clk``, sits on the south edge
with the clocks, the resets and the scan ports. Widths are those of the two-lane block. The
arithmetic, the latency, the aligner states and the reset timing are given in *Lag correction
engine specification*.


Ports
=====

Stream ports
------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pix_in_tdata``
     - in
     - 32
     - clk
     - Raw pair from the link receiver
   * - ``pix_in_tvalid``
     - in
     - 1
     - clk
     - ``pix_in_tdata`` holds a pair
   * - ``pix_in_tready``
     - out
     - 1
     - clk
     - The block takes the pair
   * - ``pix_in_tuser``
     - in
     - 1
     - clk
     - First pair of a frame
   * - ``pix_in_tlast``
     - in
     - 1
     - clk
     - Last pair of a row
   * - ``st_in_tdata``
     - in
     - 96
     - clk
     - Trap state of the pair, read from DRAM
   * - ``st_in_tvalid``
     - in
     - 1
     - clk
     - ``st_in_tdata`` holds a state word
   * - ``st_in_tready``
     - out
     - 1
     - clk
     - The block takes the state word
   * - ``st_in_tuser``
     - in
     - 1
     - clk
     - First pair of a frame
   * - ``st_in_tlast``
     - in
     - 1
     - clk
     - Last pair of a row
   * - ``pix_out_tdata``
     - out
     - 32
     - clk
     - Corrected pair to the image chain
   * - ``pix_out_tvalid``
     - out
     - 1
     - clk
     - ``pix_out_tdata`` holds a pair, for one cycle
   * - ``pix_out_tuser``
     - out
     - 1
     - clk
     - First pair of a frame
   * - ``pix_out_tlast``
     - out
     - 1
     - clk
     - Last pair of a row
   * - ``st_out_tdata``
     - out
     - 96
     - clk
     - Updated state to the memory fabric
   * - ``st_out_tvalid``
     - out
     - 1
     - clk
     - ``st_out_tdata`` holds a state word
   * - ``st_out_tready``
     - in
     - 1
     - clk
     - The memory fabric takes the word
   * - ``st_out_tuser``
     - out
     - 1
     - clk
     - First pair of a frame
   * - ``st_out_tlast``
     - out
     - 1
     - clk
     - Last pair of a row

Clocks, resets, AHB-Lite and scan
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - none
     - Core reset, active low, asynchronous
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - Fabric reset, active low, asserted at any time and released synchronously
   * - ``hsel``
     - in
     - 1
     - hclk
     - Slave select
   * - ``haddr``
     - in
     - 16
     - hclk
     - Byte address
   * - ``htrans``
     - in
     - 2
     - hclk
     - Transfer type, NONSEQ or SEQ starts a transfer
   * - ``hwrite``
     - in
     - 1
     - hclk
     - High for a write
   * - ``hsize``
     - in
     - 3
     - hclk
     - Transfer size, only 3'b010 (word) is legal
   * - ``hwdata``
     - in
     - 32
     - hclk
     - Write data
   * - ``hready``
     - in
     - 1
     - hclk
     - The previous transfer on the bus has ended
   * - ``hrdata``
     - out
     - 32
     - hclk
     - Read data
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - Low while the slave inserts a wait state
   * - ``hresp``
     - out
     - 1
     - hclk
     - High for ERROR
   * - ``scan_en``
     - in
     - 1
     - none
     - Scan shift enable, held low in func mode
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - Chain outputs, low in the RTL and stitched by the flow

Data layout
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bits
     - Contents
   * - ``pix_*_tdata[15:0]``
     - Pixel 0, the even (left) pixel, lane 0
   * - ``pix_*_tdata[31:16]``
     - Pixel 1, the odd (right) pixel, lane 1
   * - ``st_*_tdata[15:0]``, ``[31:16]``, ``[47:32]``
     - Pixel 0 occupancy of class 0, 1 and 2
   * - ``st_*_tdata[63:48]``, ``[79:64]``, ``[95:80]``
     - Pixel 1 occupancy of class 0, 1 and 2


Streams
=======

Every stream follows the AXI4-Stream handshake. A beat is transferred at the rising ``clk`` edge at
which ``tvalid`` and ``tready`` are both high. A source must keep ``tvalid`` high and ``tdata``,
``tuser`` and ``tlast`` stable until its beat is transferred, and must not wait for ``tready``
before it raises ``tvalid``.

Every stream output and both west ``tready`` outputs are driven straight from flops, and every
stream input except ``st_out_tready`` is captured in a flop at the pins. The west ``tready`` outputs
can rise or fall in any cycle, whether ``tvalid`` is high or not.

On all four streams ``tuser`` marks the first pair of a frame and ``tlast`` the last pair of a row
(pair 2047). The block checks both bits on every pixel beat that it writes to the pixel buffer after
the frame start that starts the pixel side, in SYNC as well as in RUN, and on every state word that
it admits, the state frame start included. The pixel frame start that starts the pixel side is not
checked. A mismatch sets STATUS.FRAME_ERROR. On the outputs both bits come from the position of the
pair.

Pairs leave on ``pix_out`` and ``st_out`` in the order in which their state words were accepted on
``st_in``. ``pix_out`` has no ``tready`` and no backpressure. ``pix_out_tvalid`` is high for one
cycle for each pair, the cycle after edge E17, where E0 is the edge at which the pair's state word
was accepted (L = 17). The image chain must take every beat.

The ``st_out`` output register loads a new word at an edge when ``st_out_tvalid`` is low or
``st_out_tready`` is high in that cycle. ``st_out_tready`` drives that load enable directly, so
``st_out_tvalid`` stays high and the word stays stable until it is accepted, and no word is lost.
``st_out_tready`` may rise before, with or after ``st_out_tvalid`` and may change in any cycle, and
it must meet the 425 ps input budget. While it is held high, words leave back to back, and a pair
admitted while it stays high has its ``st_out`` word valid in the same cycle as its ``pix_out``
beat. While it is low,
``pix_out`` goes on, the words of the pairs in flight wait in the write-back buffer, and admission
on ``st_in`` pauses. ``st_out_tuser`` travels with its word through the buffer, so the memory writer
can restart its frame address on it.


Registers
=========

The AHB-Lite slave takes a transfer when ``hsel`` is high, ``htrans`` is NONSEQ or SEQ and
``hready`` is high. Only 32-bit accesses at word-aligned addresses are legal. Bits of ID to FRAMES
that the field table does not list read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 14 32 14

   * - Offset
     - Name
     - Access
     - Reset value
     - Contents
     - Release
   * - 0x0000
     - ID
     - RO
     - 0x4C434501
     - Identifier, "LCE" and version 1
     - 1.0
   * - 0x0000
     - ID
     - RO
     - 0x4C434502
     - Identifier, "LCE" and version 2
     - 1.1
   * - 0x0004
     - CTRL
     - RW
     - 0x00000000
     - ENABLE
     - 1.0, 1.1
   * - 0x0008
     - STATUS
     - RO, W1C
     - live
     - CORE_RESET, BUSY, FRAME_ERROR
     - 1.0, 1.1
   * - 0x000C
     - WINDOW
     - RW
     - 0x10000000
     - FIRST_ROW, ROW_COUNT
     - 1.0, 1.1
   * - 0x0010
     - FRAMES
     - RO
     - 0x00000000
     - Frames completed
     - 1.0, 1.1
   * - 0x0014
     - ZERO_PIXELS
     - RO
     - 0x00000000
     - Zero pixels of the last counted frame, and its frame number
     - 1.1, new
   * - 0x4000 to 0x57FF
     - PARAM
     - RW
     - not reset
     - Parameter entries, two words each
     - 1.0, 1.1

.. list-table::
   :header-rows: 1
   :widths: 11 9 16 9 9 46

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ID
     - 31:0
     - ID
     - RO
     - 0x4C434501 in 1.0, 0x4C434502 in 1.1
     - Fixed identifier
   * - CTRL
     - 0
     - ENABLE
     - RW
     - 0
     - Runs the core. Hardware clears it while the core is in reset.
   * - STATUS
     - 0
     - CORE_RESET
     - RO
     - live
     - High while the core is in reset
   * - STATUS
     - 1
     - BUSY
     - RO
     - live
     - High while pairs admitted on ``st_in`` are not yet accepted on ``st_out``
   * - STATUS
     - 2
     - FRAME_ERROR
     - W1C
     - 0
     - Set by a marker mismatch on either input stream, cleared by writing 1
   * - WINDOW
     - 11:0
     - FIRST_ROW
     - RW
     - 0
     - First row of each frame
   * - WINDOW
     - 28:16
     - ROW_COUNT
     - RW
     - 4096
     - Rows in each frame, 1 to 4096, counted modulo 4096 from FIRST_ROW
   * - FRAMES
     - 31:0
     - FRAMES
     - RO
     - 0
     - Frames whose last pair was accepted on ``st_out``, wrapping
   * - ZERO_PIXELS
     - 24:0
     - COUNT
     - RO
     - 0
     - New in 1.1. Corrected pixels equal to 0 on ``pix_out`` in the last frame that FRAMES
       counted, both pixels of every pair
   * - ZERO_PIXELS
     - 31:25
     - FRAME
     - RO
     - 0
     - New in 1.1. Bits 6:0 of the FRAMES value that counted that frame

CORE_RESET and BUSY are synchronized copies of the core's state and lag it by the delays given
under Resets in *Lag correction engine specification*. The core captures WINDOW when it sees
ENABLE rise, so a WINDOW value applies from the next time ENABLE is set. A fabric reset clears
FRAMES, and a core reset leaves FRAMES, WINDOW and FRAME_ERROR as they are.

Release 1.1
-----------

Release 1.1 reads 0x4C434502 in ID and adds ZERO_PIXELS at 0x0014. Every other register, response
and case in this document is the same in both releases, and the rows that differ name their
release. ZERO_PIXELS is loaded at the same ``hclk`` edge at which FRAMES counts a frame, so just
after that edge FRAME equals bits 6:0 of FRAMES. A frame that ends early, because ENABLE falls or
the core is reset, is never counted in FRAMES or reported in ZERO_PIXELS. A fabric reset clears
ZERO_PIXELS, and a core reset alone leaves it as it is. Where and how the pixels are counted is
given under Zero-pixel count in *Lag correction engine specification*.

Parameter memory
----------------

Each class k (0 to 2) has one 64-bit entry for each of the 256 regions, where the region of a pair
is {row[11:8], pair[10:7]}. The entry of class k and region r is read and written as two words:

.. code-block:: text

   address = 0x4000 + k * 0x800 + r * 8 + word * 4

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Entry bits
     - Word
     - Word bits
     - Field
   * - [15:0]
     - 0
     - [15:0]
     - ``gain``, fraction of 65536
   * - [31:16]
     - 0
     - [31:16]
     - ``h``, half-saturation, integer
   * - [47:32]
     - 1
     - [15:0]
     - ``rate``, fraction of 65536
   * - [63:48]
     - 1
     - [31:16]
     - ``cap``, capacity, occupancy format

A word write is a read-modify-write of the 64-bit entry in the core domain, and the whole entry is
written in one cycle, so the other word of the entry keeps its value. The memories are not reset.
Their contents are unknown at power-up and kept through every reset.

Responses and wait states
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Access
     - Response
     - Wait states
   * - No transfer (``hsel`` low, or ``htrans`` IDLE or BUSY)
     - OKAY
     - 0
   * - ID, CTRL, STATUS or FRAMES, and ZERO_PIXELS in release 1.1
     - OKAY
     - 0
   * - WINDOW
     - OKAY
     - 1
   * - PARAM
     - OKAY
     - Variable, at most |param_wait_states|
   * - WINDOW or PARAM access refused for ENABLE, BUSY, CORE_RESET or ROW_COUNT
     - ERROR
     - As for an OKAY access, then the two-cycle ERROR response
   * - Any other access in the ERROR table
     - ERROR
     - 0, then the two-cycle ERROR response

``hrdata`` is valid in the last cycle of the data phase, in which ``hreadyout`` is high with OKAY.
The ERROR response takes two cycles, the first with ``hreadyout`` low and ``hresp`` high and the
second with both high. An ERROR changes nothing, and an ERROR read returns 0. ``hreadyout`` is high
during a fabric reset and while the slave is idle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - ERROR case
     - Accesses
   * - ``hsize`` is not 3'b010, or ``haddr[1:0]`` is not 0
     - Every access
   * - Unmapped address, 0x0018 to 0x3FFF and 0x5800 to 0xFFFF (class 3 included)
     - Every access
   * - Address 0x0014 in release 1.0, which is unmapped there
     - Every access
   * - Write to ID or FRAMES
     - Writes
   * - Write to ZERO_PIXELS, release 1.1
     - Writes
   * - WINDOW write with ROW_COUNT 0 or above 4096
     - Writes
   * - WINDOW access while ENABLE, BUSY or CORE_RESET reads 1
     - Reads and writes
   * - PARAM access while the core sees ENABLE, is busy or is in reset
     - Reads and writes
   * - PARAM access still pending when the core enters reset
     - Reads and writes
   * - CTRL write while CORE_RESET reads 1
     - Writes

The core decides the ERROR of a PARAM access from its own view of ENABLE, BUSY and reset when the
request arrives, and it still counts ENABLE as set in the cycle after it sees ENABLE fall. ENABLE
reaches the core ahead of any later request, so a PARAM access after a CTRL write that set ENABLE
always gets ERROR.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Condition
     - Streams
     - AHB-Lite
   * - Core reset
     - ``tready`` and ``tvalid`` outputs low, one edge before the rest of the core enters reset.
       A beat accepted at or before the edge at which they fall is checked and counted as at any
       other edge, and the pairs in flight are then emptied. An unaccepted ``st_out`` word is lost.
     - ENABLE reads 0. CTRL writes, WINDOW and PARAM accesses get ERROR. ID, STATUS and FRAMES
       work, and ZERO_PIXELS in release 1.1.
   * - Fabric reset alone
     - ENABLE falls, the pairs in flight leave normally, then both ``tready`` outputs stay low
     - No transfer is taken
   * - First cycle after ``rst_n`` rises
     - Nothing is accepted until software sets ENABLE
     - CTRL writes, WINDOW and PARAM accesses get ERROR until STATUS.CORE_RESET reads 0, and are
       then answered as at any other time, because the core side of the bridge has already left
       reset. A WINDOW or PARAM access whose address phase lies in the data phase of the last read
       of 1 may already get OKAY.
   * - First cycle after ``hresetn`` rises
     - Nothing is accepted until software sets ENABLE
     - The transfer is taken and answered as at any other time, PARAM included, because the core
       side of the bridge leaves reset before the access reaches it.

Each reset must stay asserted for at least 8 ``hclk`` cycles (32 ns), alone or with the other.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - PARAM access while the core is busy
     - ERROR, nothing changes. After you clear ENABLE, an access gets ERROR until the core has seen
       ENABLE fall and every pair has left on ``st_out``, and it can then be repeated.
   * - Core reset in any cycle of a PARAM write handshake
     - ERROR or OKAY. The entry is either old or new, never mixed, and an OKAY response means that
       the new entry is written.
   * - Core reset during a PARAM read
     - ERROR with data 0, or OKAY with the entry's data. The entry is unchanged.
   * - Fabric reset during a PARAM access
     - The transfer ends with the reset. The entry is either old or new, never mixed.
   * - CTRL write while the core enters reset
     - ENABLE ends low. A write whose address phase comes before STATUS.CORE_RESET reads 1 may get
       OKAY, but the reset still clears ENABLE.
   * - ENABLE cleared with pairs in flight
     - Admission stops. Every state word already accepted on ``st_in`` is processed and leaves on
       both outputs, and words not yet accepted stay on their bus. BUSY reads 1 until the last of
       them is accepted on ``st_out``.
   * - ENABLE set again before the pairs in flight have left
     - The earlier pairs leave first and unchanged. The pixel buffer is emptied, WINDOW is captured
       and the aligner enters SYNC, so both input streams are discarded up to their next frame
       start.
   * - WINDOW write against ENABLE
     - A WINDOW access while ENABLE is set gets ERROR. A WINDOW write that gets OKAY before the CTRL
       write that sets ENABLE applies to that run. AHB-Lite orders the two, so they never meet in
       one cycle.
   * - ``st_in`` read and ``pix_in`` write on one pixel-buffer bank
     - The read goes first and the write enters the bank in the next cycle. The pair written late
       counts as present only from then, so its state word may be admitted a cycle later.
   * - Write-back read and write on one bank
     - The read goes first and the held write enters the bank in the next cycle. The order on
       ``st_out`` is unchanged.
   * - State frame start and pixel frame start in SYNC, in either order or in one cycle
     - The pixel frame start is written as pair 0 when it is accepted, and the state frame start
       waits with ``st_in_tready`` low until that pair is in its bank. The frame starts with both,
       whichever came first.
   * - Pixel frame start accepted at the edge that enters SYNC
     - It is emptied with the pixel buffer, and the pixel side waits for the following frame
       start. The state frame start is held until then.
   * - Frame end or failing beat accepted at one of the last edges before a core reset, up to the
       edge at which the stream outputs fall
     - A frame_end word accepted on ``st_out`` is counted in FRAMES, and in release 1.1 its count is
       loaded into ZERO_PIXELS. A failing beat on ``pix_in`` or ``st_in`` sets FRAME_ERROR. Both
       events cross to ``hclk`` during the reset.
   * - Marker mismatch on both input streams at one edge
     - One FRAME_ERROR event, and the aligner enters SYNC once.
   * - STATUS write of 1 to FRAME_ERROR and a new FRAME_ERROR event in the same cycle
     - The event wins, so FRAME_ERROR stays 1.
   * - STATUS or FRAMES read while an event crosses to ``hclk``, or ZERO_PIXELS in release 1.1
     - The order is free. The read returns the value from before or after the event. The delays
       under Resets in *Lag correction engine specification* give the edges between the event and
       the first read of the new value.
   * - FRAMES and ZERO_PIXELS read one after the other while a frame ends, release 1.1
     - Each read returns its register's value in its data phase, so the two can belong to
       different frames. They belong to the same frame when FRAME equals bits 6:0 of the FRAMES
       value read.
   * - ``st_out_tvalid`` with ``st_out_tready``
     - The output register loads when ``st_out_tvalid`` is low or ``st_out_tready`` is high in that
       cycle. A word is offered until it is accepted, whatever ``st_out_tready`` did before.


.. |param_wait_states| replace:: 10 ``hclk`` cycles
