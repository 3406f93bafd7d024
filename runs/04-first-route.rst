First detailed route and the lost router patches
================================================

Runs dev and r3 were the first to reach detailed routing. Both routed on M2 to M7 with no global
overflow, and the router ended with no violation (dev in 2,414 s, r3 in 2,563 s, at 8 threads).

.. code-block:: text

   dev stage=route ... setup_ps=10 hold_ps=5 stage_spread_ps=99 overflow=0 drc=0 runtime_s=2414
   r3  stage=route ... setup_ps=60 hold_ps=4 stage_spread_ps=31 overflow=0 drc=0 runtime_s=2563

A sign-off run on the first final database of dev still found the layout broken:

.. code-block:: text

   fail rules/Min_Area/M2: 24405 in routing/violations.txt
   fail rule/V1.M2.EN.2: 19849 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The finishing script wrote the database, the DEF and so the GDS after ``extract_parasitics``, which
drops the small metal patches that the detailed router adds for minimum area and via enclosure. The
script now writes all hand-off views right after filling and before extraction. Rerun on the same
routed database (devfix), the sign-off checks of routing, DRC and LVS found nothing beyond the open
items that were listed for them.

.. list-table::
   :header-rows: 1

   * - Check
     - dev, views after extraction
     - devfix, views before extraction
   * - routing
     - 13 rules failing (Min_Area M2 24,405 markers)
     - pass
   * - drc
     - 5 rules failing (V1.M2.EN.2 19,849 markers)
     - pass (60 of 297 windows, as the check samples them)
   * - lvs
     - 15 shapes missing from the GDS
     - pass
