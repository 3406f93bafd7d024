=================
Integration notes
=================

The lag correction engine (``lce``) is a flat ASAP7 hard macro of 267.786 x 108.270 um with nine
SRAM macros and its own power grid up to M9. Raw pixel pairs and their trap state enter on the west
edge, and corrected pairs and updated state leave on the east edge, one pair in every cycle of the
1.0625 GHz core clock ``clk``. An AHB-Lite slave on the 250 MHz fabric clock ``hclk``, the resets
and 16 scan chains use the south edge. This note is for you if you place the block in a chip. The
function and the timing rules are in *Lag correction engine specification*, and every port and
register is in *Lag correction engine interface*.

Each figure below names the flow run that produced it. The databases of the three releases are
those of run r31, which signed off releases 1.0, 1.1 and 2.0 in one ``make signoff`` at commit
17f1adf on the RTL of commit 556b7cc. Runs r5, rc2 and rel2 laid out the releases on the RTL before
its repairs (release 1.0 as tagged ``v1.0``, commit 718b141), so a figure of those runs describes
that layout. ``make handoff``, ``make eco-handoff`` and ``make grade-handoff`` write the views of
the current databases, and their figures replace the earlier runs' where they differ.


Hand-off views
==============

``make handoff`` writes the views of one final database into ``handoff/`` beside it, which is
``build/lce/handoff/`` by default. Set ``BUILD_DIR`` to take another run, as in
``make handoff BUILD_DIR=build/flow/r5``, or run ``make signoff``, which builds the views last. No view is kept in the repository.
``make eco-handoff`` writes release 1.1's views the same way into ``build/lce_eco/handoff/``. Its LEF is
byte for byte release 1.0's (runs rc2 and r31), since the ECO keeps the outline, pins, grid and
obstructions. Take release 1.1's Liberty views, netlist and parasitics, since the new registers
load the clock trees. ``make grade-handoff`` writes release 2.0's views into ``build/lce_1125/handoff/``;
its LEF is byte for byte release 1.1's as well (runs rel2 and r31), and every other view is its own (see
the last section).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``lce.gds``
     - The layout with fill, tap and decap cells, the same file that sign-off checked
   * - ``lce.lef``
     - Abstract with the outline, the signal pins as placed, VDD and VSS on the M9 straps and the
       obstructions
   * - ``lce_ss.lib``, ``lce_ff.lib``
     - Liberty timing models of the functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``lce.v``
     - Final netlist with the scan chains, without fill, tap and decap cells
   * - ``lce.spef``
     - Parasitics of ``lce.v``, one extraction with the kit's RC rules
   * - ``lce_func.sdc``, ``lce_shift.sdc``
     - Functional and shift mode constraints with the port delays resolved at SS
   * - ``lce_func_ff.sdc``, ``lce_shift_ff.sdc``
     - The same with the port delays resolved at FF
   * - ``README.txt``
     - The source database, the commit and whether the checkout differed from it, the size and
       SHA-256 of every view, and the SRAM notes of the Liberty views

For placement and routing you read ``lce.lef`` and one Liberty view for each corner. For top-level
LVS you take the block from ``lce.gds``. To time the block in its context you read ``lce.v`` and
``lce.spef`` with the kit's libraries and the two SRAM views, together with the constraint file of
the mode and corner. Each constraint file reads on ``lce.v`` alone, without any script of this
repository. Each ends in ``set_propagated_clock [all_clocks]``, and you must time them with
propagated clocks only. ``lce.v`` carries the block's clock trees and the port delays rest on
propagated arrivals, so with ideal clocks every port path is off by the insertion delay.

Liberty views
-------------

``flow/lce/views.tcl`` writes each Liberty view with ``write_timing_model`` in a session that has
only its own corner loaded, because with both loaded the fast view took the slow clock-to-output and
hid hold at the top. The session reads the functional constraints of the block without their port
driver and load. Inputs are driven ideally and no ``set_load`` is given, so the BUFx4 driver and the
4 fF load of the block's own SDC are not counted into the arcs. Each output table is indexed by the
total net capacitance, and the output pin's own capacitance stands for the block's wire behind the
pin. At that capacitance the table gives the block's own flat clock-to-output delay, and your load
moves along the table from there.

The arcs carry no OCV and no SRAM derate, since ``write_timing_model`` sets derates aside. Apply
your own at the top. Each clock pin has minimum and maximum clock-tree-path arcs, which are the
shortest and longest insertion delays of its tree. There are no combinational arcs, so every path
from an input pin to an output pin passes through a register. ``VDD`` and ``VSS`` are ``pg_pin``
groups at the corner's voltage.

Three pins differ from the rest.

* ``htrans[0]`` has no arcs, because nothing in the block reads it. The slave treats NONSEQ and SEQ
  alike, so ``htrans[1]`` alone tells a transfer from IDLE and BUSY.
* ``rst_n`` has a setup arc only. Its real bound is the block SDC's maximum delay of 941 ps from the
  pin to the first stage of the reset synchronizer, taken with ``-ignore_clock_latency`` and with no
  hold check. At the top, treat ``rst_n`` as asynchronous and set the setup arc aside.
* ``scan_en`` has setup and hold arcs to ``clk`` and ``hclk``, because the functional mode leaves it
  free in the views, as ``lce_func.sdc`` does. Its paths to the scan flops and the clock gates do
  not meet the 425 ps input budget. Hold ``scan_en`` low in your functional mode, as sign-off does,
  and set these arcs false, since a Liberty model cannot carry a case analysis into the block. The
  arcs of ``scan_in`` and ``scan_out``, which the functional mode times on ``clk`` like the streams,
  can be set false in the same way.

View check
----------

``make check-views`` reads the views back and compares them with each other, with the pin table of
*Lag correction engine specification* (Floorplan) and with flat timing of the same final database at
SS and FF. ``make handoff`` runs it last. It fails on any of the following:

* a view that is missing or empty, or a ``lce.gds`` whose SHA-256 differs from the final GDS,
* fill, tap or decap cells in ``lce.v``, or a netlist without scan flops or ``scan_en``,
* SPEF instances or nets that ``lce.v`` lacks,
* port names or bus ranges that differ between ``lce.v``, ``lce.lef``, ``lce.spef``, both Liberty
  views and the database,
* a LEF outline, pin shape, pin layer or supply pin that differs from the database, obstructions
  that leave part of M1 to M7 or a grid shape on M8 or M9 uncovered,
* a pin outside the edge and half that the specification gives it,
* a Liberty setup, hold, clock-to-output or insertion delay figure more than 5 ps from flat timing,
  or an arc that flat timing does not find,
* a constraint file that reads outside the hand-off, drops a line of the block's SDC other than the
  shift mode's case analysis on ``scan_en``, resolves one clock on two different arrivals or on one
  outside the clock's insertion delay range, or gives a warning when read on ``lce.v``,
* a constraint file that leaves a clock ideal, since ``lce.v`` carries the clock trees and every
  port delay rests on a propagated arrival,
* a shift constraint file that holds ``scan_en`` by case analysis, or under which a pin of the scan
  chains has no hold check on ``lce.v`` and ``lce.spef``: the SI and SE pins of every scan flop, the
  test enable of every clock gate, the D pin of each lockup latch and every ``scan_out`` port,
* a shift constraint file under which a path from ``scan_en``, or any other path, misses setup or
  hold on ``lce.v`` and ``lce.spef``,
* a README that does not list every view and the commit.

On the views of run r5 the check passed. It found 398 signal pins agreeing in every view, 1,218
figures in each Liberty view within 5 ps of flat timing (every difference was below 0.01 ps), and
``htrans[0]`` as the only port without arcs, as in flat timing. On the views of run r4,
``make check-views-demo`` showed it failing on a LEF without ``st_out_tready``, a setup figure of
``st_out_tready`` moved by 20 ps and a pin table with the east pin groups swapped.
``make demo-views-shift`` shows the shift part of the check on three scan flops and a clock gate:
it fails with ``scan_en`` held high, with the clock left ideal and with ``scan_en`` arriving 9.99 ns
into the 10 ns period, and passes with ``scan_en`` free in its budget.


Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - Die, LEF ``SIZE``
     - 267.786 x 108.270 um from (0, 0), 28,993 um2, ``CLASS BLOCK``, ``SYMMETRY X Y``
   * - Core box
     - (1.080, 1.080) to (266.706, 107.190) um, 265.626 x 106.110 um
   * - Signal pins
     - 398, each 0.024 um wide and 0.084 um deep at the die edge, on a 0.432 um pitch within a group
   * - Supply pins
     - ``VDD`` and ``VSS``, 22 straps each on M9

The pins stand on the edges that the specification's pin table gives them. The positions below are
those of the LEF of run r5, measured from the die origin.

.. list-table::
   :header-rows: 1
   :widths: 22 38 8 8 24

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - West, north half
     - ``pix_in_*``
     - 36
     - M4
     - y 54.288 to 69.432
   * - West, south half
     - ``st_in_*``
     - 100
     - M4
     - y 11.088 to 53.880
   * - East, north half
     - ``st_out_*``
     - 100
     - M4
     - y 54.288 to 97.080
   * - East, south half
     - ``pix_out_*``
     - 35
     - M4
     - y 39.168 to 53.880
   * - South, under the register interface
     - AHB-Lite (90 pins), ``hclk``, ``hresetn``, ``scan_in``, ``scan_out``, ``scan_en``
     - 125
     - M5
     - x 2.016 to 83.688
   * - South, middle
     - ``clk`` at x 129.024, ``rst_n`` at x 133.776
     - 2
     - M5
     - x 129.024 to 133.800

Power pins and grid
-------------------

Inside the block the grid has rails on M1 and M2, straps on M5, M6 and M7, and a mesh of 1.6 um
straps on a 12 um pitch for each net on M8 (east-west) and M9 (north-south). The block's supply pins
are its M9 straps, and your grid meets the block only there.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Net
     - Layer
     - Shapes (run r5)
     - Extent (um)
   * - ``VSS``
     - M9, pins
     - 22 straps of 1.6 um, west edges at x = 3.28 + 12k (k = 0 to 21)
     - y 1.071 to 107.199
   * - ``VDD``
     - M9, pins
     - 22 straps of 1.6 um, west edges at x = 6.48 + 12k
     - y 1.071 to 107.199
   * - ``VSS``
     - M8, obstruction
     - 9 stripes of 1.6 um, south edges at y = 3.28 + 12k (k = 0 to 8)
     - x 2.808 to 262.552
   * - ``VDD``
     - M8, obstruction
     - 9 stripes of 1.6 um, south edges at y = 6.48 + 12k
     - x 3.768 to 263.512

Run your M9 straps over the block on the block's own positions, pitch and width, so that each of
your ``VDD`` and ``VSS`` straps lands on a block pin of the same net. Connect every one of the 44
pin straps, because the block's IR drop figure assumes a supply at each of them (see Power and IR
drop).

Keep-outs and halo
------------------

The LEF obstructs M1 to M7 over the whole die and the 18 grid stripes on M8. On M9 it has only the
supply pins. Your router may therefore cross the block only on M8 between the block's stripes and on
M9 between its pins.

A halo of 5 um on the west, east and south edges and 1.08 um on the north edge is recommended. On
the three pin edges the pins sit on every ninth track (0.432 um), up to 136 in a row, and the band
gives your router room to bring each pin out on its own layer and change layer before it meets your
cells. Your straps on the pin layer of an edge (M4 on the west and east, M5 on the south) must stop
at the halo, because a strap that ends at the block would cover pin tracks. On the north edge there
are no pins, and 1.08 um keeps your rows as far from the boundary as the block keeps its own.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 16 42

   * - Clock
     - Pin
     - Mode
     - Period
     - Relation
   * - ``clk``
     - ``clk``
     - func
     - 941 ps
     - Core clock, 1.0625 GHz
   * - ``hclk``
     - ``hclk``
     - func
     - 4.0 ns
     - Fabric clock, 250 MHz, asynchronous to ``clk``
   * - ``scan_clk``
     - ``clk`` and ``hclk``
     - shift
     - 10 ns
     - One clock at both pins

The block handles every crossing between ``clk`` and ``hclk`` inside, so you need no relation
between the two. Each pin drives a tree of its own inside the block. Treat each clock pin as one
sink whose registers lie at the block's insertion delay, and reach it earlier than the neighbouring
stream registers by about the mean register arrival, since the port budgets count from that arrival.

The insertion delays below are the clock-tree-path arcs of the Liberty views of run r5, without OCV
and with the clock pin driven ideally, over every sink of the tree. The reference register is the
register nearest the mean arrival of its clock, as the integration SDC of run r5 names it, with 5%
OCV and the block SDC's BUFx4 driver on the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 10 10 28 14 38

   * - Corner
     - Clock
     - Insertion delay, shortest to longest (ps)
     - Skew (ps)
     - Reference register, late and early (ps)
   * - SS
     - ``clk``
     - 226.4 to 306.9
     - 80.5
     - 288.6 and 249.4
   * - SS
     - ``hclk``
     - 90.0 to 107.3
     - 17.3
     - 121.9 and 104.7
   * - FF
     - ``clk``
     - 135.5 to 198.5
     - 63.0
     - 168.7 and 148.0
   * - FF
     - ``hclk``
     - 58.5 to 70.6
     - 12.1
     - 74.6 and 64.6

These are rising-edge figures. Run r5 gives each SRAM a clock leaf of its own. At SS both ends of
its ``clk`` range are register clock pins in the lanes, and at FF the longest ``clk`` insertion
delay ends at the SRAM clock pin of parameter memory 2.

Release 1.0's sign-off in run r31 measured the port registers at every corner, with sign-off's
parasitics. No port register lies further from the mean arrival of its clock than the limit, 5% of
the period.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Clock
     - Corner
     - Port registers
     - Mean arrival (ps)
     - Largest offset from the mean (ps)
   * - ``clk``
     - SS, TT, FF
     - 363
     - 268.0, 198.0, 157.9
     - 13.1, 14.7, 16.8 (limit 47.05)
   * - ``hclk``
     - SS, TT, FF
     - 155
     - 109.1, 81.7, 66.4
     - 3.7, 3.1, 2.9 (limit 200)
   * - ``scan_clk``
     - SS, TT, FF
     - 520
     - 265.2, 196.0, 156.3
     - 159.5, 117.0, 92.5 (limit 500)

The same run put the slowest clock edge at TT at 25.9 ps (``scan_lockup_2_1``), within the 60 ps
limit, and release 1.1's sign-off in run r31 reads the same pin at 25.9 ps as its slowest.
``make report-clock-tree`` gives every group of clock pins with sign-off's parasitics of each
corner, as below for run r5 (functional mode, rising edges, ps).

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 22 14 22

   * - Corner
     - Group
     - Sinks
     - Arrival, min to max (mean)
     - Spread
     - Slowest clock edge
   * - SS
     - ``clk`` registers
     - 10,213
     - 269.6 to 344.7 (288.1)
     - 75.1
     - 28.9
   * - SS
     - ``clk`` SRAMs
     - 9
     - 308.4 to 342.8 (326.4)
     - 34.4
     - 38.2
   * - SS
     - ``hclk`` registers
     - 179
     - 118.2 to 125.3 (121.6)
     - 7.1
     - 27.7
   * - TT
     - ``clk`` registers
     - 10,213
     - 197.5 to 263.3 (212.5)
     - 65.8
     - 22.0
   * - TT
     - ``clk`` SRAMs
     - 9
     - 230.2 to 262.9 (247.4)
     - 32.7
     - 26.8
   * - TT
     - ``hclk`` registers
     - 179
     - 88.4 to 94.8 (91.2)
     - 6.4
     - 20.0
   * - FF
     - ``clk`` registers
     - 10,213
     - 156.1 to 217.1 (169.2)
     - 61.0
     - 20.5
   * - FF
     - ``clk`` SRAMs
     - 9
     - 185.5 to 217.4 (202.3)
     - 31.9
     - 20.8
   * - FF
     - ``hclk`` registers
     - 179
     - 71.9 to 78.0 (74.5)
     - 6.2
     - 16.3

The report also gives the 29 clock gates and the two lockup latches.

In shift mode one 10 ns test clock must reach both clock pins. The block's shift constraints take
both pins as one clock with the same edge, and two chains pass from one tree to the other through a
lockup latch. Deliver the two pins from the same test clock with little skew between them, and time
your test clock path with the shift constraints of the block.


Port budgets
============

Each budget is the delay outside the block, counted from the mean clock arrival at the block's
registers. The block's own SDC places it there with a reference register, through a helper of the
sign-off tool.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``pix_in_*``, ``st_in_*`` and ``st_out_tready`` inputs
     - ``clk``
     - 425 and 0
     -
   * - ``pix_in_tready``, ``st_in_tready``, ``pix_out_*`` and ``st_out_*`` outputs
     - ``clk``
     -
     - 375 and 0
   * - ``scan_en``, ``scan_in``, ``scan_out`` in func
     - ``clk``
     - 425 and 0
     - 375 and 0
   * - AHB-Lite, ``hresetn`` included
     - ``hclk``
     - 1,800 and 0
     - 1,800 and 0
   * - Every port except the clocks, in shift
     - ``scan_clk``
     - 2,000 and 0
     - 2,000 and 0

``rst_n`` has no input delay. It is bounded to 941 ps from the pin without clock latency and has no
hold check, as the Liberty section describes. The sign-off run on run r5 met every budget in both
modes, with a worst setup slack of 40.3 ps at SS (``st_in_tvalid``, func) and a worst hold slack of
6.3 ps at FF.

The integration SDC gives the same budgets from the edge at the block's clock pin, so that a tool
can read them on the netlist alone. ``flow/lce/handoff_sdc.tcl`` adds the reference register's late
arrival to each maximum and its early arrival to each minimum:

* input maximum = budget + late arrival, input minimum = early arrival,
* output maximum = budget - late arrival, output minimum = - early arrival.

The arrivals differ by corner. On ``clk`` in run r5 the reference register's late arrival is 119.9
ps and its early arrival 101.4 ps later at SS than at FF. A hold check at FF with the SS figures
would ask your logic to hold its data 101.4 ps too long, so the FF files carry their own figures.

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - File (run r5)
     - Clock
     - Input max
     - Input min
     - Output max
     - Output min
   * - ``lce_func.sdc``
     - ``clk``
     - 713.6
     - 249.4
     - 86.4
     - -249.4
   * - ``lce_func.sdc``
     - ``hclk``
     - 1,921.9
     - 104.7
     - 1,678.1
     - -104.7
   * - ``lce_func_ff.sdc``
     - ``clk``
     - 593.7
     - 148.0
     - 206.3
     - -148.0
   * - ``lce_func_ff.sdc``
     - ``hclk``
     - 1,874.6
     - 64.6
     - 1,725.4
     - -64.6
   * - ``lce_shift.sdc``
     - ``scan_clk``
     - 2,271.2
     - 238.1
     - 1,728.8
     - -238.1
   * - ``lce_shift_ff.sdc``
     - ``scan_clk``
     - 2,164.6
     - 144.8
     - 1,835.4
     - -144.8

For example, at SS your logic may deliver a west stream input up to 713.6 ps after the edge reaches
the ``clk`` pin, because the block's registers see that edge 288.6 ps later, and must hold it until
249.4 ps after that edge.


Streams
=======

Every stream follows the AXI4-Stream handshake, and a source must not wait for ``tready`` before it
raises ``tvalid``. The block takes one pair in each cycle while both inputs have data and the memory
fabric accepts ``st_out``. While ``st_out_tready`` stays high, a pair leaves on ``pix_out`` and
``st_out`` 17 cycles after its state word is accepted on ``st_in``.

``pix_out`` has no ``tready`` and no backpressure. ``pix_out_tvalid`` is high for one cycle for each
pair, and the image chain must take every beat.

``st_out_tready`` may change in any cycle. It drives the load enable of the ``st_out`` output
register directly, so a word stays valid and stable until it is accepted, and it must meet the 425
ps input budget like any other input. Through the credit rule of *Lag correction engine
specification* (Admission), the same pin also reaches the ``st_in_tready`` flop, so ``st_in_tready``
follows ``st_out_tready`` one cycle later. The block admits a state word at an edge only while at
most L + 1 = 18 pairs are accepted on ``st_in`` and not yet accepted on ``st_out`` after the edge
before, so no more than 19 are ever outstanding. While ``st_out_tready`` stays high, at most 18 are
outstanding, and an offered state word is admitted in every cycle in which its pair is present in
the pixel buffer. A stall of k cycles on ``st_out`` stops admission and costs exactly k cycles of
it.

The memory fabric must therefore accept ``st_out`` words without waiting for the block to accept a
further word on ``st_in``, or the two streams deadlock. The memory writer must restart its frame
address at the word that carries ``st_out_tuser``, because a frame cut short by a frame error, an
ENABLE change or a core reset does not end with a full row.

The panel needs 2.013 Gpixel/s during readout and the block takes 2.125 Gpixel/s. Stalls on
``st_out``, gaps on the input streams and admission pauses may therefore take at most 5.3% of the
readout cycles together. The pixel buffer holds 512 pairs. In the aligner's RUN state,
``pix_in_tready`` stays high while at most 509 pairs accepted on ``pix_in`` wait for their state
words, and it falls before more than 512 wait.

After ENABLE is set or a frame error, the block discards each input stream up to its own next frame
start, and either stream may reach it first. The state side inspects the word after a ``tlast``,
after an idle cycle and after the entry before it accepts it, and discards other words unseen. A
memory reader that cuts a frame short inside a row must therefore leave at least one idle cycle
before the next frame start, or that frame is lost as well. The state side pauses one cycle after each row end that it discards, so
after an error early in a 4,096-row frame ``pix_in`` can be held off for up to about 3,600 cycles
before the next frame starts.


Registers and software sequence
===============================

The AHB-Lite slave takes only 32-bit accesses at word-aligned addresses. *Lag correction engine
interface* (Registers) gives every field, response and ERROR case.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 16 42

   * - Offset
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x4C434501 (1.0), 0x4C434502 (1.1)
     - Identifier, version in bits 7:0
   * - 0x0004
     - CTRL
     - RW
     - 0x00000000
     - ENABLE (bit 0)
   * - 0x0008
     - STATUS
     - RO, W1C
     - live
     - CORE_RESET (bit 0), BUSY (bit 1), FRAME_ERROR (bit 2, W1C)
   * - 0x000C
     - WINDOW
     - RW
     - 0x10000000
     - FIRST_ROW [11:0], ROW_COUNT [28:16] (1 to 4096)
   * - 0x0010
     - FRAMES
     - RO
     - 0x00000000
     - Frames completed
   * - 0x0014
     - ZERO_PIXELS
     - RO
     - 0x00000000
     - Release 1.1 only: COUNT [24:0], corrected pixels equal to 0 in the last completed frame;
       FRAME [31:25], bits 6:0 of the FRAMES value that counted that frame
   * - 0x4000 to 0x57FF
     - PARAM
     - RW
     - not reset
     - Parameter entry of class k and region r at 0x4000 + k * 0x800 + r * 8, two words each

WINDOW and PARAM accept accesses only while ENABLE reads 0, the core is idle and out of reset, and
any other access to them gets ERROR and changes nothing. The PARAM memories are not reset, so load
every entry that a frame uses before the first frame. A PARAM access takes at most 10 wait states,
so a full load of 1,536 words takes less than 70 us.

In release 1.1, read ZERO_PIXELS after FRAMES has advanced to get the zero pixel count of the
frame that it counted, and compare its FRAME field with FRAMES bits 6:0 to see which frame the count
belongs to, since at ROW_COUNT 1 a frame ends every 2,048 cycles. A frame cut short by clearing
ENABLE or by a core reset is never counted, and ZERO_PIXELS keeps the count of the last completed
frame. In release 1.0, 0x0014 is unmapped and any access to it gets ERROR.

Use this sequence after reset:

#. Wait until STATUS.CORE_RESET reads 0. CTRL writes get ERROR until then.
#. Write WINDOW and the PARAM entries.
#. Set CTRL.ENABLE. The block captures WINDOW and discards both input streams up to their next frame
   start (``tuser``), then starts the frame at FIRST_ROW. Frames follow each other while ENABLE
   stays set.

Readout takes half of each frame period, so the other half (about 8.3 ms at 60 frames/s) is free for
changes. Between frames, to change parameters or the window:

#. Wait until FRAMES counts the frame, which happens when its last pair is accepted on ``st_out``.
#. Clear CTRL.ENABLE before the first state word of the next frame reaches the block.
#. Poll STATUS until BUSY reads 0.
#. Write WINDOW and PARAM. An ERROR response means that the core had not yet seen ENABLE fall or a
   pair was still in flight, and you can repeat the access.
#. Set CTRL.ENABLE again. The block waits for the next frame start on each stream.

If you clear ENABLE inside a frame, admission stops at once and the pairs already accepted leave
normally. The rest of that frame is discarded when ENABLE is set again.

When STATUS.FRAME_ERROR reads 1, a marker on one of the input streams did not match its position.
The block has already gone back to wait for a frame start on each stream, and it resumes by itself
at the next one. Clear the bit by writing 1 to it.


Resets
======

``rst_n`` resets the core and is asynchronous at its pin. ``hresetn`` resets the AHB-Lite side, may
fall at any time, and must rise synchronously to ``hclk`` within the AHB input budget, as AMBA
requires. Both reach synchronous resets inside the block, so both clocks must run while a reset is
asserted.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Figure
   * - Each reset, alone or with the other
     - At least 8 ``hclk`` cycles (32 ns, 34 ``clk`` cycles)
   * - Both resets at power-up
     - Asserted together, overlapping by at least 8 ``hclk`` cycles
   * - A reset of one domain after the other's ends
     - Not within about 5 ``hclk`` cycles of that end

The overlap at power-up clears the event toggles between the clocks. A reset of one domain that
starts within about 5 ``hclk`` cycles of the end of the other's can count one false frame or set a
false FRAME_ERROR. The transfer in the first cycle after ``hresetn`` rises is taken. After ``rst_n``
rises, CTRL writes get ERROR until STATUS.CORE_RESET reads 0.

A core reset alone empties the core, drops every ``tready`` and ``tvalid`` output so that an
unaccepted ``st_out`` word is lost, clears ENABLE and keeps the memory contents. A fabric reset
alone clears the registers, so ENABLE falls and the core drains. *Lag correction engine
specification* (Resets) gives the delay of each synchronizer from the pin to its effect.


Scan
====

Scan is full, on 16 chains that the flow stitches during placement. In run r5 the eight
even-numbered chains hold 649 flops and the eight odd-numbered chains 650, 10,392 flops in all.
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 1 and 2 begin with the 179 ``hclk``
flops (104 and 75) and pass to the ``clk`` tree through a lockup latch clocked by ``hclk``
(``scan_lockup_1_0`` and ``scan_lockup_2_1``).

Release 1.1 adds 76 scan flops and keeps the chains balanced, at 654 and 655 flops (10,468 in
all). Its 26 new ``hclk`` flops join the heads of chains 1 and 2, ahead of the existing ``hclk``
flops, so each chain still passes between the trees once, through the same lockup latch. The 15
``clk`` flops that this puts over the target move to chains 0 and 3, and the 50 new ``clk`` flops
fill the other chains in runs of 4 or 5. The table gives the chains of release 1.1.

.. include:: scan_chains_1v1.rst

To shift, hold ``scan_en`` high and drive one 10 ns test clock into both ``clk`` and ``hclk``. A
load of 650 cycles takes 6.5 us at 100 MHz. Every clock gate has its test enable on ``scan_en``, so
every flop shifts. The scan flops have an inverted output, so a chain can return its pattern
inverted. Your pattern generator must read the chain order and inversion from ``lce.v``.

The Liberty views cover the functional mode only. Time the shift mode on ``lce.v`` and ``lce.spef``
with ``lce_shift.sdc`` and ``lce_shift_ff.sdc``, read with the kit's libraries as the Hand-off views
section describes. These files give every port a 2.0 ns budget against the test clock,
``scan_en`` included, and leave ``scan_en`` free, although it stays high while the chains shift.
With ``scan_en`` held at 1, OpenSTA passes no clock through the kit's clock gates, whose clock arc
is conditional on the enables, so the flops behind them, most of the block, would have no setup or
hold check. Do not add a case analysis on ``scan_en`` to your shift mode. The tester switches
``scan_en`` on the test clock before and after each capture, so it must meet its 2.0 ns budget like
``scan_in``. The view check of ``make handoff`` fails if a path from ``scan_en``, or any path of
the shift files, misses setup or hold on ``lce.v`` and ``lce.spef``.


Power and IR drop
=================

The power and drop figures come from the whole sign-off run on run r5, and the sign-off run of rel1
gave the same figures. The workload is the
testbench's saturated run (``+test=workload``) in the functional mode at TT, with ``clk`` at 941 ps
and ``hclk`` at 4 ns. Its activity comes from a simulation without cell delays, so glitch power is
left out.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item (run r5, TT)
     - Figure
   * - Block power on the workload
     - 100.7 mW
   * - SRAM macros, an estimate from the SRAM views and the specified SRAM power
     - 56.9 mW
   * - Clock network
     - 10.3 mW
   * - Registers
     - 16.9 mW
   * - Combinational logic
     - 16.5 mW
   * - Leakage, part of the total
     - 1.2 mW
   * - Static IR drop on ``VDD``
     - 0.94% (6.55 mV), at pixel-buffer bank 1
   * - Static IR drop on ``VSS``
     - 0.98% (6.83 mV), at the clock leaf buffer of write-back bank 0

The drop is measured inside the block from ideal supplies at the 22 M9 pin straps of each net,
against the specification's limit of 3% per rail (21 mV at 0.7 V). The analysis takes each SRAM at
the full-rate power that the specification gives (4 mW for a 256x64 and 2.5 mW for a 256x32, 30 mW
for the nine).

The final stage of the flow runs a grid analysis of its own, which reports 2.31% on each rail for
rel1, more than twice the sign-off figure. Both analyses solve the same grid of rel1's final
database, fed as ideal supplies at the same 22 M9 pin straps of each net over their full length,
with the same via resistances and the same resistances on M1 to M7. They differ as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item (run rel1)
     - Flow, final stage
     - Sign-off
   * - Corner and supply
     - SS, 0.63 V
     - TT, 0.70 V
   * - Activity
     - The timer's default, propagated without vectors
     - The workload run
   * - Block power
     - 134.4 mW, of which 81.2 mW in combinational logic
     - 100.7 mW, of which 16.5 mW in combinational logic
   * - SRAM power
     - 27.1 mW from the SRAM views alone
     - 56.9 mW, the views and the specified 30 mW
   * - M8 and M9 resistance
     - 0.336 and 0.356 ohm a square, from the layer RC that the flow sets
     - 0.401 ohm a square, the kit's
   * - Static IR drop on ``VDD``
     - 2.31% (14.5 mV), at a logic cell at x 209 um, y 36 um
     - 0.94% (6.55 mV), at pixel-buffer bank 1
   * - Static IR drop on ``VSS``
     - 2.31% (14.6 mV), at the same cell
     - 0.98% (6.83 mV), at the clock leaf buffer of write-back bank 0
   * - Files in the run's checkout
     - ``build/lce/logs/6_final.log``, ``build/lce/reports/final_ir_VDD.csv`` and
       ``final_ir_VSS.csv``
     - ``build/signoff/lce/report.json``, ``build/signoff/lce/ir/VDD.log`` and ``VSS.log``

Nearly all of the difference comes from the activity. At the same corner the default activity gives
the logic about six times the workload's combinational power, and the worst drop then sits at a
logic cell in the east half, away from the SRAMs. The analysis was rerun outside the flow on a copy
of rel1's final database with one assumption changed at a time, from the flow's towards sign-off's.
On ``VDD`` the kit's M8 and M9 resistance added 0.01 points, the TT corner 0.02 (the 0.70 V supply
alone -0.44 and the TT power +0.46), the specified SRAM power nothing, and the workload activity
-1.40. On ``VSS`` the same steps gave 0.00, +0.02, 0.00 and -1.36. At sign-off's conditions the
specified SRAM power adds 0.26 points on ``VDD`` and 0.18 on ``VSS``, and the workload at SS with
that SRAM power gives 1.15% and 1.09%.

Plan your grid with the flow's figure, taken as 2.32% with the kit's M8 and M9 resistance. It holds
at the slow corner, where the supply is lowest and a given power draws the most current, and its
activity is well above the workload's, which leaves room for the glitch power that the workload
figure does not count. Your grid's drop down to the M9 pins adds to the block's, so a chip that
holds 3% per rail from the supply to the cell leaves 0.68% (4.3 mV at 0.63 V) for your grid. The
sign-off figure holds for the workload at TT only. If your chip's budget is set on those conditions,
it leaves 2.06% on ``VDD`` and 2.02% on ``VSS`` for your grid.


Figures that rest on estimates
==============================

The SRAMs are the kit's ``fakeram_256x64`` and ``fakeram7_256x32``. Each has one typical Liberty
view, which the flow and sign-off use at every corner, and the block's SDC gives the macros a 10%
derate instead of the 5% OCV of the cells. The figures below rest on those views or on the specified
SRAM power, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Why it is an estimate
   * - SRAM read timing inside the block (218 ps clock-to-output, 240 ps with the derate) and the
       hold of about 50 ps at the SRAM pins
     - Typical view used at SS and FF
   * - ``clk`` insertion delay at FF, whose longest end is an SRAM clock pin in run r5
     - The SRAM clock pin load comes from the typical view
   * - SRAM power (56.9 mW of 100.7 mW, run r5)
     - The views are abstract, and the analysis uses the specified SRAM power
   * - Static IR drop (0.94% and 0.98%, run r5)
     - It follows the SRAM power

No port arc of the Liberty views passes through an SRAM in run r5, so the setup, hold and
clock-to-output figures of the ports do not rest on the SRAM views.


Release 2.0, the 1.125 GHz grade
================================

Release 2.0 is release 1.1's function closed at 1.125 GHz, for the 64 frames/s mode of the panel.
Its RTL, registers, ID and pins are release 1.1's, and it is a new implementation from synthesis in
a build folder of its own (``build/lce_1125/``). Take its views from ``make grade-handoff``, which
writes them into ``build/lce_1125/handoff/``. This section gives what changes for the chip. Its
figures come from run dev1125e (``runs/13-release-2.0.rst``), on the RTL before its repairs,
except where a figure names run r31, whose database is the release (``SIGNOFF PASS lce-1125: 28
passed`` with ``--record`` and 29 with ``--release`` at commit 17f1adf).

Outline, pins and views
-----------------------

The outline, the macro placement and the pin placement are release 1.1's, so the grade drops into
the same slot. The view check of the grade compares its LEF with release 1.1's and requires the
same SIZE, ORIGIN and CLASS and the same pins, each with the same layer and shapes
(``--same-footprint``). On rel2's database and again on rel4's (dev1125e) ``make grade-handoff``
wrote the grade's views, and the check passed: ``lce.lef has the footprint and pins of
build/lce_eco/handoff/lce.lef``. The grade's ``lce.lef`` is byte for byte release 1.1's. The Liberty views, the netlist, the parasitics and the constraint
files are the grade's own, and they do not mix with release 1.1's, since every cell and every
clock tree was placed afresh.

Clock
-----

``clk`` has a period of 888 ps. ``hclk`` (4.0 ns), ``scan_clk`` (10 ns) and every other clock
figure of the Clocks section keep their values. The first table gives the clock-tree-path arcs
of the Liberty views of both releases from run rel2, without OCV and with the clock pin driven
ideally, shortest to longest over every sink of the tree.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Corner
     - Clock
     - Release 1.1, insertion delay (ps)
     - Release 2.0, insertion delay (ps)
   * - SS
     - ``clk``
     - 226.2 to 337.4
     - 226.6 to 298.7
   * - SS
     - ``hclk``
     - 89.8 to 109.1
     - 83.7 to 99.1
   * - FF
     - ``clk``
     - 135.4 to 203.9
     - 134.4 to 192.4
   * - FF
     - ``hclk``
     - 58.4 to 72.2
     - 51.5 to 61.4

The second gives sign-off's mean register arrival of each clock with 5% OCV and the block SDC's
driver on the clock pin, from the sign-off runs of both releases in run r31.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Corner
     - Clock
     - Release 1.1, mean arrival (ps)
     - Release 2.0, mean arrival (ps)
   * - SS
     - ``clk``
     - 271.1
     - 272.1
   * - SS
     - ``hclk``
     - 116.2
     - 111.2
   * - TT
     - ``clk``
     - 200.3
     - 201.3
   * - FF
     - ``clk``
     - 159.8
     - 160.7
   * - FF
     - ``hclk``
     - 70.0
     - 66.0

Port budgets and resets
-----------------------

The port budgets are those of the Port budgets section, 425 ps at the inputs and 375 ps at the
outputs of the streams, so the neighbouring blocks keep the time that they have with release 1.x.
The block's own share of each port path shrinks by the 53 ps that the period loses. ``rst_n`` and
every crossing between ``clk`` and ``hclk`` are bounded to 888 ps instead of 941 ps, and the
setup arc of ``rst_n`` in the Liberty views follows. Each reset still needs at least 8 ``hclk``
cycles, which are 36 ``clk`` cycles at 888 ps.

Throughput and the stall budget
-------------------------------

Two lanes take one pair each per cycle, 2.25 Gpixel/s at 1.125 GHz. The 64 frames/s mode reads
2^24 pixels in half of 1/64 s, 2.147 Gpixel/s, and leaves 4.5% of the readout cycles beyond the
2^23 pairs. Those 4.5% are one total for the whole readout: cycles in which ``st_out_tready`` is
low, cycles in which ``pix_in_tvalid`` or ``st_in_tvalid`` is low while a frame is being read,
and admission pauses all count against it. Give the image chain, the memory fabric and the
detector readout their shares of the 4.5% so that together they stay within it. With saturated
inputs a stall of k cycles on ``st_out`` costs exactly k cycles of admission (*Lag correction
engine specification*, Admission), so a stalled cycle counts once.
Release 1.x at 1.0625 GHz has 5.3% for the 60 frames/s mode and cannot serve the 64 frames/s mode.

Power and IR drop
-----------------

On the workload at TT with ``clk`` at 888 ps, sign-off gives 106.2 mW, of which 60.3 mW is the
SRAM estimate at the grade's full-rate SRAM power (4.24 mW for each 256x64 and 2.65 mW for each
256x32), against 100.75 mW for release 1.1 at 941 ps. The static drop inside the block is 0.99% on
one rail (6.94 mV, at pixel-buffer bank 1) and 1.03% on the other (7.22 mV, at the clock buffer
``clkbuf_sram_6``), against 3% per rail.

The final stage's own analysis at SS with the timer's default activity, the figure that the
Power and IR drop section tells you to plan your grid with, gives 2.85% on ``VDD`` and 2.25% on
``VSS`` for the grade, against 2.31% on each rail for release 1.x. Planned on that figure, a
chip that holds 3% per rail from the supply to the cell leaves only 0.15% (0.9 mV at 0.63 V) on
``VDD`` for its own grid down to the M9 pins. Where your budget is set on the workload at TT,
sign-off's figure leaves 1.97% on the worse rail.

SLVT cells and leakage
----------------------

The grade uses SLVT cells on 1.63% of its 87,929 placed cells (``check_slvt``), against 0.28%
for release 1.x and 28% allowed. Leakage at TT is 1.228 mW against release 1.1's 1.215 mW, 1%
more.
