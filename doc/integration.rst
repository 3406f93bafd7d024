Integration notes
=================

This note is for you if you place ``lce`` in a chip. The block is a flat ASAP7 hard macro with its
own power grid up to M9. The specification gives its function and timing, and the interface
description gives every port and register.

Hand-off views
--------------

All views are built from the repository by make and are not kept in it.

.. list-table::
   :header-rows: 1

   * - View
     - Target
     - File under ``build/lce/``
   * - GDS
     - ``make final``
     - ``final/6_final.gds``
   * - Final netlist
     - ``make final``
     - ``final/6_final.v``
   * - SPEF
     - ``make final``
     - ``final/6_final.spef``
   * - SDC
     - ``make final``
     - ``final/6_final.sdc``, and ``constraints/lce.func.sdc`` and ``constraints/lce.shift.sdc``
   * - Liberty at SS and FF
     - ``make views``
     - ``views/lce_slow.lib``, ``views/lce_fast.lib``
   * - LEF abstract
     - ``make views``
     - ``views/lce.lef``

Each Liberty view is written in a session with only its own corner loaded, and with ideal input
drive, so that no port driver is counted into the arcs. Your top level adds its own drivers.

Clocks and resets
-----------------

``clk`` runs at 1.0625 GHz and ``hclk`` at 250 MHz, with no phase relation. The block's clock
insertion delay at SS is about 300 ps on ``clk`` and 120 ps on ``hclk``, and your tree should
balance the neighbouring blocks' stream registers to the ``clk`` figure. In shift mode one 10 ns
scan clock drives both clock ports.

Hold ``rst_n`` and ``hresetn`` low for at least 8 ``hclk`` cycles (32 ns) each, with both clocks
running. At power-up the two resets must overlap by at least 8 ``hclk`` cycles. Release
``hresetn`` synchronously to ``hclk``, as AMBA requires.

Software sequence
-----------------

1. After reset, wait until STATUS.CORE_RESET reads 0.
2. Write the parameter entries that the frame uses (PARAM), and WINDOW.
3. Set CTRL.ENABLE. The block then waits for a frame start on both input streams.
4. To change parameters, clear ENABLE, poll STATUS until BUSY reads 0, then write. An ERROR response
   to a PARAM access means that a pair was still in flight, and you can repeat the access.
5. Clear STATUS.FRAME_ERROR by writing 1 after you have handled it. FRAMES counts completed frames.

Streams
-------

``pix_out`` has no backpressure, so the image chain must take one pair in every cycle in which
``pix_out_tvalid`` is high. The memory writer must restart its frame address at the word that
carries ``st_out_tuser``, because a frame cut short by a frame error, an ENABLE change or a core
reset does not end with a full row.

The panel needs 2.013 Gpixel/s during readout. The block's own rate is 2.125 Gpixel/s, so stalls
on ``st_out``, gaps on the inputs and admission pauses together may take at most 5.3% of readout
cycles. A stall on ``st_out`` costs about its own length in admission.

Power
-----

On the bench's saturated workload at TT, the block draws 102.9 mW, of which 56.9 mW is the
specified SRAM power (an estimate, since the SRAM views are abstract). The static drop inside the
block is 0.94% of the supply with the grid fed over its M9 pins, so the chip's grid above the block
has 2.06% of the 3% budget left.

Physical
--------

The die is 267.8 x 108.3 um. Power pins are on M9 and signals use M1 to M7. Input streams enter on
the west edge, output streams leave on the east edge, and the AHB-Lite, scan, clock and reset pins
are on the south edge. All nine SRAMs stand against the north edge.
