Synthesis recipe for the lane
=============================

The lane was synthesized alone and timed in OpenSTA at 941 ps with 28 ps setup uncertainty, a 5%
late derate and the SS libraries (LVT and RVT), with no wire load. Three recipes were compared on
the same RTL.

.. list-table::
   :header-rows: 1

   * - Recipe
     - Worst stage slack
     - Spread of stage slacks
   * - yosys ``synth`` with its generic ABC pass and a speed script
     - -58 ps
     - not measured
   * - the same with full-adder extraction (``extract_fa`` to FAx1)
     - -189 ps
     - 265 ps
   * - ``synth -noabc`` with a Kogge-Stone adder map, then ABC ``&dch; &nf`` with buffering and sizing
     - +190 ps
     - 32 ps

The generic pass maps the carry-save trees through slow majority cells, and the full-adder cells of
the kit are slower still at SS. Mapping the whole lane at once in ABC with ``&nf`` lets it relax the
short stages (2, 9, 10 and 12) up to the slowest one, which is also why the stage slacks come out
within 33 ps. Synthesized stage by stage, those four stages came out at 460 to 520 ps against about
690 ps for the others. The flow uses the third recipe for the whole block.
