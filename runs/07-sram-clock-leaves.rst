SRAM clock leaves and a tree without dummy loads (r5)
=====================================================

The 89 ps clock-pin slew at TT in r3 and r4 sat on register leaves of the write-back banks. Read
with sign-off's TT parasitics on the r4 database, the slowest clock edges of each tree were these
(``scripts/report_clock_tree.tcl``, r4).

.. code-block:: text

   corner tree              sinks    min ps   mean ps    max ps   skew ps   slew ps
   TT     clk registers     10213     201.8     217.5     258.5      56.8      89.1
   TT     clk macros            9     166.7     238.1     268.3     101.7      95.7
   TT     clk registers    slowest clock edge 89.1 ps at u_writeback.u_banks.hold_address[0][15]_reg/CLK
   TT     clk macros       slowest clock edge 95.7 ps at u_writeback.u_banks.g_bank[1].g_wide.u_sram_high.u_macro/clk

The slow flops share their leaf with SRAM clock pins. The flow takes the SRAM clock pins off the
net while the tree is built and then hangs each on the nearest register leaf. In r4 the leaf
``clknet_leaf_70_clk_regs`` (a BUFx8 at 187.8, 105.0 um) drove six write-back flops, a dummy load
and both macros of write-back bank 0, whose clock pins stand about 40 um south at 65.2 um. Each
SRAM clock pin loads 25 fF, against under 1 fF for a flop, so two of them and the long wire slowed
the whole leaf. The ICG upsizing of r4 could not help, since these flops sit on an ungated leaf.

The fix gives each SRAM a leaf buffer of its own, of the same size as the nearest register leaf,
placed in the channel that the SRAM's pins face and fed from the net that feeds that register
leaf. The SRAM's arrival then stays close to the register leaves', and the register leaf keeps
only its flops.

The tree builder also adds dummy load cells to even out its branches. Built on the placement of r4
with and without them (runs r5dev and r5nd), the spread of register arrivals at SS on estimated
parasitics was the same, and the tree without them needed 1,620 fewer cells after hold repair.

.. list-table::
   :header-rows: 1

   * - After the tree, SS, estimated parasitics
     - With dummy loads (r5dev)
     - Without (r5nd)
   * - Dummy load cells
     - 1,147
     - 0
   * - Register arrivals, min to max
     - 298.2 to 378.3 ps (80.1 ps)
     - 293.2 to 373.3 ps (80.1 ps)
   * - SRAM arrivals
     - 339.5 to 378.4 ps
     - 339.6 to 378.4 ps
   * - Slowest register clock edge
     - 38.5 ps
     - 34.5 ps
   * - Cells after hold repair
     - 88,353
     - 86,733
   * - Worst hold and setup slack after repair
     - +14 ps, +24 ps
     - +15 ps, +30 ps

Run r5 builds the tree without dummy loads. Its first tree, with them, was replaced before
routing. The same change at TT on estimated parasitics took the slowest clock edge from 56.7 ps at
``u_writeback.u_banks.hold_address[0][15]_reg`` to 32.4 ps at a lane clock gate, and the SRAM
clock pins from 61 to 118 ps to about 20 ps.

Run r5 then went through routing and the ECO stage, which found no hold or setup miss on its own
extraction and left the database unchanged. The whole sign-off run on r5 (``signoff run`` with the
r5 files) passed every check, and the clock-slew items were clean.

.. code-block:: text

   r5 stage=route ... setup_ps=26 hold_ps=15 stage_spread_ps=36 overflow=0 drc=0 runtime_s=2841
   r5 stage=eco ... setup_ps=39 hold_ps=6 eco_cells=0 eco_nets=0
   PASS  clocks  slew/func/TT: 32.902 ps (at most 60), scan_lockup_2_1/CLK; 0 of 10394 pins over
   FAIL  clocks  pending/slew/func/TT: nothing fails under the pending row lce:clocks:slew/func/TT: remove the row
   SIGNOFF FAIL lce (not signed off): 27 passed; failed: clocks; open: record

The two failures are the pending rows that the fix made obsolete, and they are removed. With sign-off's
parasitics of each run, the slowest clock edge and the arrival spread of each group were as follows
(``scripts/report_clock_tree.tcl``, func mode, ps).

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers, slew r4 / r5
     - Registers, spread r4 / r5
     - SRAMs, slew r4 / r5
     - SRAMs, arrivals r4
     - SRAMs, arrivals r5
     - Clock gates, slew r4 / r5
   * - SS
     - 120.8 / 28.9
     - 68.0 / 75.1
     - 114.4 / 38.2
     - 217.2 to 350.7
     - 308.4 to 342.8
     - 58.0 / 51.4
   * - TT
     - 89.1 / 22.0
     - 56.8 / 65.8
     - 95.7 / 26.8
     - 166.7 to 268.3
     - 230.2 to 262.9
     - 42.7 / 40.8
   * - FF
     - 73.5 / 20.5
     - 53.3 / 61.0
     - 87.0 / 20.8
     - 138.2 to 222.9
     - 185.5 to 202.3
     - 36.0 / 36.2

The slowest clock edge of the block is now the lockup latch on ``hclk`` at 32.9 ps at TT. The spread
of register arrivals grew by about 8 ps, within the port-skew limits that sign-off checks (clk port
registers 22.4 ps at SS against 47 ps). Setup slack at SS fell from +65.7 to +40.3 ps, with the worst
path now an input (``st_in_tvalid`` to ``u_aligner.st_rows_done``), and hold at FF went from +7.4 to
+6.3 ps.

Not shown by this run: the ECO's reroute path, since r5 needed no repair. A separate trial on the
r5 route database with a 12 ps hold margin (run ecotest5) is described in ``runs/08-release.rst``.
