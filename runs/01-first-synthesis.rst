First synthesis and the lane count
==================================

The first synthesis of the whole block ran with a stand-in parameter fetch, and the second (run r1)
with the complete RTL. Both used the flow's recipe at the SS corner with LVT and RVT cells.

.. code-block:: text

   stub stage=floorplan cells=76118 cell_area_um2=9615 macro_area_um2=4916
   r1   stage=synth cells=77527 area_um2=14318 flops=10392

With two lanes the block has about 77,500 cells, 55% above the planned 50,000. Two lanes alone are
about 53,000 cells (26,538 each, synthesized alone), of which about 2,100 inverters per lane sit
between delay-line flops because the ASAP7 flop has only an inverted output. A third lane adds about
26,500 cells and moves the count further from the plan, so LANES stays at 2 and the memory map and
parameter broadcast of the plan apply unchanged.

The placed cell area is 10,250 um2, against the 6,500 um2 that the plan estimated, so the core is
265.6 x 106.1 um at 54% starting utilization, not 230 x 92 um. Pins and macros are placed by query
relative to the edges, so the larger outline needed no script change.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Against 50,000
   * - 2 (r1)
     - 77,527
     - +55%
   * - 3 (estimated from one lane)
     - about 104,000
     - +108%
