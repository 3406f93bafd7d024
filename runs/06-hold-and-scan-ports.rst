Hold margin, clock gates and scan port buffers (r4)
===================================================

Run r4 took the three fixes that the first whole sign-off run called for: hold repair with 15 ps
of margin, every clock gate swapped to ICGx3 before the tree is built, and a BUFx2 on each scan port
as the chains are stitched. It started from the floorplan database of r3, so that only placement
and later stages changed. Sign-off ran on its final database for the affected checks only
(``--only slack,clocks,electrical,routing,lvs``).

.. code-block:: text

   r4 stage=route ... setup_ps=46 hold_ps=15 stage_spread_ps=45 overflow=0 drc=0 runtime_s=4390
   FAIL  slack        fail pending/hold/func/FF: nothing fails under the pending row
   FAIL  electrical   fail pending/port_buffers: nothing fails under the pending row
   OPEN  clocks       fail slew/func/TT: 89.073 ps (at most 60), u_writeback.u_banks.hold_address[0][15]_reg/CLK; 15 of 10394 pins over
   figures: setup_slack_ns=0.065689 hold_slack_ns=0.007366

.. list-table::
   :header-rows: 1

   * - Item
     - r3
     - r4
   * - Hold slack, FF
     - -1.7 ps
     - +7.4 ps
   * - Scan ports without a buffer
     - 19
     - 0
   * - Clock-pin slew, TT
     - 89 ps
     - 89 ps
   * - Setup slack, SS
     - +68.2 ps
     - +65.7 ps
   * - Routing, LVS
     - pass
     - pass

The hold margin and the port buffers closed their items. The clock slew did not move, so the
15 write-back flops are not starved by their clock gate's drive, and the cause is still open. The
detailed route took 4,390 s against 2,563 s for r3 because it ran beside other jobs at 6 threads.

Not run on r4: the other sign-off checks, including DRC, gate-level simulation and equivalence.
