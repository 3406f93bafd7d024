First whole sign-off run (r3)
=============================

Run r3 went from synthesis to GDS with the flow, and ``signoff run signoff/lce.toml`` then judged
the final database, GDS and netlist in both modes at SS, TT and FF. It took 22 minutes at 6 cores.
Every check passed except three, whose misses are small and whose causes are known.

.. code-block:: text

   OPEN  slack     fail hold/func/FF: -0.001703 ns (at least 0), g_lane[1].u_lane.trap_class[0].stage3_decayed[15]_reg/QN
                   to u_param_fetch.class_memory[0].u_sram.wdata[52]_reg/SI; 3 of 21293 endpoints miss
   OPEN  clocks    fail slew/func/TT: 89.084 ps (at most 60), u_writeback.u_banks.hold_address[0][15]_reg/CLK;
                   15 of 10394 pins over
   OPEN  electrical fail port_buffers: 19 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], ...
   figures: setup_slack_ns=0.06821 hold_slack_ns=-0.001703 power_mw=102.86 ir_drop_pct=0.935 throughput_gpix_s=2.1233

The hold misses are scan paths into the flops beside the parameter SRAMs, 1.7 ps short at FF. The
flow repaired hold with 5 ps of margin after the tree, and routing took about 8 ps of that. The
clock-slew miss is one ICGx1 clock gate in the write-back bank pair that drives its flops without
a buffer, since the tree builder gives such a short gated branch no buffer of its own. The scan ports
lack buffers because ``buffer_ports`` runs before the chains are stitched, when the scan inputs drive
nothing and the scan outputs are tied.

The fixes are in the flow for the next run: hold repair keeps 15 ps, every clock gate is swapped to
ICGx3 before the tree is built, and the stitching puts a BUFx2 on each scan input and output.

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - Limit
   * - Setup slack, func SS
     - +68.2 ps
     - 0
   * - Hold slack, FF
     - -1.7 ps
     - 0
   * - Clock-pin slew, TT
     - 89 ps
     - 60 ps
   * - IR drop
     - 0.94%
     - 3%
   * - Stage balance
     - 68.5 ps
     - 94 ps
   * - Lane register fanout
     - 11
     - 24

Not checked in this run: DRC ran on 60 of the die's 297 windows of 10 um, as the check samples them.
