Release 2.0, the 1.125 GHz grade (dev1125 to dev1125e, cigrade, rel2 to rel4, and trials)
=========================================================================================

Release 2.0 is release 1.1's function implemented afresh at an 888 ps core period. This record
covers the development run of the grade (dev1125), the CI trials of the grade's lane (cigrade),
the release run (rel2), which was to rebuild and sign off all three releases in one ``make
signoff`` and stopped when release 2.0's sign-off failed, the grade's first ECO repair
(dev1125b), the repairs moved to the clock and route stages (dev1125c), the second release run
(rel3), in which release 2.0's ECO failed its routing check, and two runs on rel3's database of
release 2.0 that judge what the repairs fixed (dev1125d) and test the router's patches (exp1125),
the trials that set the third try's margins (hold1125, rep1125), the ECO check's markers
(rec1125), the third release run (rel4) and the sign-off of rel4's release 2.0 at the commit that
drops its pending rows (dev1125e).

Synthesis
---------

The grade synthesizes the locked RTL with ``eco/rtl.patch`` (``make eco-src``) with ABC's delay
target at 888 ps. The netlist came out byte for byte release 1.1's resynthesized netlist, whose
target was 941 ps:

.. code-block:: text

   3a2263c7921cefbe07b140890e760156  build/lce_1125/synth/1_synth.v   (dev1125, rel2)
   3a2263c7921cefbe07b140890e760156  build/lce_eco/synth/1_synth.v    (rc1, rc2, rel2)
   stage=synth cells=78014 area_um2=14314 flops=10468

The period has no effect on the mapping. ``flow/lce/synth.tcl`` passes it to ``abc -D``, but
its own ABC script (``+strash;dch;map -B 0.9;...``) holds no ``{D}``, and Yosys's ``abc`` uses the
delay target only where a script holds that string (``yosys -p "help abc"``, option ``-D``). The
grade's synthesis target is therefore set to 888 ps and read by no command. Giving the script a
``{D}`` would change the synthesis input of releases 1.0 and 1.1, so it is left as it is and listed
as an open point. Every gain of the grade comes from the physical stages: timing-driven placement
and repair against 888 ps, with SLVT cells and sizing where a path needs them.

Worst paths by group
--------------------

``make grade-paths GRADE_PATH_STAGE=STAGE`` reports the worst setup path of each group at SS in
the functional mode with ``scan_en`` low, the groups of the closure plan. The column "1.1 at
888 ps" is release 1.1's final database timed at 888 ps with its sign-off parasitics and the
grade's constraints, which is where the grade starts from. The other columns are the grade's own
stages in rel2 (place, clock tree, global routing with its estimated parasitics, and the final
database with sign-off's parasitics). dev1125 gave the same figures at place, clock tree and
global route. Slacks are in ps. The first column comes from ``scripts/report_path_groups.tcl``
run by hand with ``GROUP_DB=build/lce_eco/final/6_final.odb GROUP_BUILT=1
GROUP_SPEF=build/signoff/lce-eco/parasitics/SS.spef`` and the grade's ``FLOW_DIR``, ``SDC_FUNC``
and ``SDC_SHIFT``, as ``make grade-paths`` sets them.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1 at 888 ps
     - place
     - clock tree
     - global route
     - final (rel2)
     - final (dev1125d)
   * - st_in ports
     - -14.6
     - 43.8
     - 54.0
     - 38.6
     - 65.1
     - 32.3
   * - pix_in ports
     - 155.6
     - 308.7
     - 219.9
     - 212.0
     - 222.7
     - 192.2
   * - st_out_tready
     - 19.4
     - 54.0
     - 36.9
     - 46.7
     - 71.2
     - 68.2
   * - outputs
     - 259.8
     - 270.6
     - 291.5
     - 291.7
     - 286.7
     - 288.6
   * - parameter broadcast
     - 470.9
     - 555.9
     - 470.9
     - 476.7
     - 487.5
     - 489.2
   * - lane stages
     - 18.2
     - 40.2
     - 59.2
     - 32.8
     - 82.1
     - 80.4
   * - SRAM read
     - 261.0
     - 294.7
     - 261.7
     - 238.9
     - 271.3
     - 273.4
   * - SRAM write
     - 130.9
     - 194.1
     - 177.7
     - 203.1
     - 246.4
     - 245.5
   * - write-back
     - 36.2
     - 55.8
     - 63.4
     - 61.5
     - 78.8
     - 79.2
   * - aligner
     - -14.6
     - 43.8
     - 36.9
     - 38.6
     - 65.1
     - 32.3
   * - fabric
     - 1440.8
     - 1568.7
     - 1553.7
     - 1526.3
     - 1548.2
     - 1521.5
   * - all
     - -14.6
     - 40.2
     - 36.9
     - 32.8
     - 65.1
     - 32.3

The final columns read sign-off's SS parasitics in the flow's own session, whose port delays
take their reference register from that session; sign-off's own worst setup slack on the same
databases is +79.8 ps (rel2) and +48.0 ps (dev1125d), on the same ``st_in_tvalid`` path. The
column dev1125d is the database that the section "Sign-off of the grade's last ECO attempt
(dev1125d)" describes, whose input ports carry the hold buffers of ``grade/repairs.tcl``: the
``st_in_*`` group lost 32.8 ps of setup to them. The ``pix_in_*`` ports and the fabric, which
keep more than 190 ps, lost 30.5 and 26.7 ps, and the other groups moved by 3 ps at most.

The worst path of release 1.1 at 888 ps enters on ``st_in_tvalid`` and ends in the aligner's row
counters, 14.6 ps short, and the ``st_out_tready`` load enable and the lane stages keep less than
20 ps. In the grade, timing-driven placement and repair against 888 ps at every stage hold the
worst group between 32.8 ps (the lane stages after global routing) and 82.1 ps, and the worst
group moves between the ``st_in_*`` ports, the ``st_out_tready`` load enable and the lane stages
from stage to stage. The SRAM paths and the parameter broadcast keep more than 170 ps at every
stage of the grade, so they needed no sizing beyond what repair did. Register copies were not
needed either: the lane register fanout stays at 10 loads on the final database (``stage=final``
line below).

Tool lines
----------

Placement repair against 888 ps (``build/lce_1125/logs/3_place.log``, rel2). The flow repairs
against a setup margin, so endpoints short of the margin count as violations in the tool's
table, although the worst slack after repair is positive:

.. code-block:: text

   [INFO RSZ-0094] Found 8950 endpoints with setup violations.
      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -90.144 |    -2034.2 |   -77052.4 |   8950 | u_aligner.st_rows_done\[10\]_reg/D
       final |       0 |     486 |        8 |      8 |     6 |    +0.0% |   28.404 |    -1800.0 |        0.0 |   2474 | g_lane\[1\].u_lane.trap_class\[1\].stage11_excess_base\[1\]_reg/SE
   [INFO RSZ-0051] Resized 486 instances: 80 up, 0 up match, 0 down, 406 VT
   [INFO RSZ-0049] Cloned 8 instances.
   stage=place cells=78003 ... setup_ps=28 hold_ps=-0 stage_spread_ps=58 stage_worst_ps=40 lvt_pct=32.4 rvt_pct=67.1 slvt_pct=0.5

Repair after the clock tree (``4_3_func.log``):

.. code-block:: text

   [INFO RSZ-0094] Found 432 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -22.884 |    -2709.3 |     -115.6 |    432 | u_aligner.st_row\[2\]_reg/D
       final |       0 |     482 |      416 |      0 |    15 |    +0.3% |   37.042 |    -2682.8 |        0.0 |      8 | u_aligner.run_ready_reg/D
   [INFO RSZ-0051] Resized 482 instances: 66 up, 0 up match, 0 down, 416 VT
   stage=cts cells=85833 ... setup_ps=37 hold_ps=15 stage_spread_ps=20 stage_worst_ps=59 lvt_pct=31.5 rvt_pct=67.6 slvt_pct=0.9

Repair after global routing (``5_route.log``), against the flow's setup margin of 60 ps, then
detailed routing:

.. code-block:: text

   [INFO RSZ-0094] Found 589 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   11.422 |    -2703.2 |        0.0 |    589 | g_lane\[0\].u_lane.trap_class\[2\].stage1_release_round_reg/D
       final |       0 |     603 |     1036 |      4 |    31 |    +0.6% |   38.829 |    -2703.2 |        0.0 |     24 | u_aligner.st_rows_done\[11\]_reg/D
   [INFO RSZ-0051] Resized 603 instances: 58 up, 0 up match, 0 down, 545 VT
   [INFO RSZ-0046] Found 222 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 230 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   stage=route cells=87105 ... setup_ps=33 hold_ps=15 stage_spread_ps=32 stage_worst_ps=33 overflow=0 drc=0 runtime_s=3039
   stage=final cells=87135 ... setup_ps=65 hold_ps=8 stage_spread_ps=22 stage_worst_ps=82 fanout_max=10 lvt_pct=31.9 rvt_pct=66.6 slvt_pct=1.5 ir_vdd_pct=2.85 ir_vss_pct=2.25

The final stage's ``setup_ps`` and ``hold_ps`` are the flow's own figures on its extraction.

SLVT share and power at each step
---------------------------------

``grade-paths`` also reports the flavour shares of the placed standard cells and the power at TT
with the timer's default activity, which is not the workload and serves only to compare the
stages. Sign-off's figures on the workload (``+test=workload`` at 888 ps, TT) follow the table.

.. list-table::
   :header-rows: 1

   * - Stage
     - LVT %
     - RVT %
     - SLVT %
     - Power mW (TT, default activity)
     - Leakage mW
   * - place
     - 32.4
     - 67.1
     - 0.5
     - 205.00
     - 1.190
   * - clock tree
     - 31.5
     - 67.6
     - 0.9
     - 224.00
     - 1.190
   * - global route
     - 31.9
     - 66.6
     - 1.5
     - 232.00
     - 1.200
   * - final (rel2)
     - 31.9
     - 66.6
     - 1.5
     - 223.00
     - 1.200
   * - final (dev1125d)
     - 31.9
     - 66.7
     - 1.5
     - 223.00
     - 1.200

On rel2's final database sign-off gave 106.1 mW on the workload at TT, 60.3 mW of it the SRAM
estimate at the grade's SRAM power, and 1.226 mW of leakage, against release 1.1's 100.75 mW and
1.215 mW in the same run. The SLVT share went from 0.28% in release 1.x to 1.5%, far below the
28% allowed, and leakage rose by 1%.

The release run (rel2)
----------------------

Run rel2 is ``make -j3 --output-sync=target signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=5
RUN_NAME=rel2`` on a clean clone of commit 8f54e14 in an empty build folder
(``/var/cache/rel2``), started at 01:30 UTC. Release 1.0's detailed route (2,463 s) and the
grade's (3,039 s) ran one after the other on the route lock, and the ECO routes of releases 1.0,
1.1 and 2.0 waited on it as well. Release 1.0's stages rebuilt the databases of rel1, rc0 and rc2
byte for byte, and release 1.1's resynthesis, routing and ECO those of rc1 and rc2:

.. code-block:: text

   886c2b6e6cc88b0dc89c845248d8ee35  build/lce/route/5_route.odb       (rel1, rc0, rc2, rel2)
   84d3410663f11f819058b8c8770c8867  build/lce/final/6_final.v         (rel1, rc0, rc2, rel2)
   3a2263c7921cefbe07b140890e760156  build/lce_eco/synth/1_synth.v     (rc1, rc2, rel2)
   d2b301a178ae350c0a058f4b9c0c05dd  build/lce_eco/route/5_route.odb   (rc1, rc2, rel2)
   19bfdf1a27c96a43e247617970c7e2d1  build/lce_eco/eco/5_eco.odb       (rc1, rc2, rel2)

Release 1.0 signed off again: ``SIGNOFF PASS lce: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record`` with ``--record`` and ``SIGNOFF PASS lce: 28 passed;
not applicable: lock, frozen, antenna, rebuilt, levels, faults`` with ``--release``. Its own
checks, the clock-tree report, the mutant proof, the random-start bench (55 runs) and the view
check passed. The ``lock`` check was not applicable in both runs, because the clone had no lock
folder beside it when they started, and the tool's note says that nothing was compared, as in
rc1. With the folder in place, ``signoff run CONFIG --only lock`` passed for all three
configurations on the same checkout (``build/signoff/lock-*``).

Release 2.0's sign-off run with ``--record`` ended ``SIGNOFF FAIL lce-1125 (not signed off): 23
passed; failed: slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record``, and ``make`` stopped at 04:39 UTC after the jobs that were running, with
release 1.1's stages through its timing ECO done. Setup passed with +79.8 ps at SS
(``st_in_tvalid`` to ``u_aligner.st_rows_done[11]_reg/D``), and so did DRC, LVS, routing,
equivalence, gate-level simulation, crossings, IR drop (1.03%) and the throughput goal
(2.2482 Gpixel/s). The failures:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Sign-off's line
     - Cause
   * - ``slack`` hold/shift/FF and ``goals`` ``hold_slack_shift_FF_ns``
     - ``-0.012762 ns (at least 0), rst_n to u_reset_sync.stage[0]_reg/D``
     - The clock tree left ``u_reset_sync.stage[0]_reg`` (at 133.1, 1.6 um, beside the ``rst_n``
       pin) on the leaf ``clkbuf_4_2__f_clk_regs`` at 70.9, 8.9 um. The 62 um of wire add 38 ps
       to its capture edge at FF.
   * - ``clocks`` slew/func/TT and slew/shift/TT
     - ``116.19 ps (at most 60), u_reset_sync.stage[0]_reg/CLK; 1 of 10470 pins over``
     - The same wire.
   * - ``electrical`` slew in both modes at SS, TT and FF
     - ``20 pins over; worst g_lane[1].u_lane.gate[0].u_clock_gate.u_icg/SE 0.3449 ns (at most
       0.32)`` at SS
     - One net of the scan-enable tree (``net5747``, driven by ``place5748``) spans the lanes.
       The flow repairs slew before routing, on estimates, and no stage after routing looks at
       the tree, since the built functional mode holds ``scan_en`` at 0.
   * - ``goals`` ``hold_slack_func_FF_ns``
     - ``0.002151 (at least 0.01)``, ``st_in_tdata[57]`` to ``u_aligner.st_data[57]_reg/D``
     - Sign-off sets the port delays from a reference register that at FF arrives at 147.9 ps,
       11 ps before the mean of 158.9 ps. The ECO stage's session had every port path at
       11.4 ps or more after its repair to 12 ps, and sign-off read 2.2 ps.

The ECO of the grade (dev1125b)
-------------------------------

Commit eee8b5a gives the grade's ECO stage repairs of its own (``grade/eco.tcl``), which the
Makefile takes into the grade's copy of ``eco.tcl`` before its setup and hold repair, so that no
input of release 1.x changes. The insertion needs exactly one ``repair_timing -setup`` line in the copy; on
a scratch clone of 4147514 whose ``flow/lce/eco.tcl`` had that line deleted, the copy stopped
with ``build/x/src/flow/lce/eco.tcl has no single setup repair line to take grade/eco.tcl
before``. Run dev1125b took rel2's routed database of the grade through that
stage in the development build folder, at 8 threads. The session's lines:

.. code-block:: text

   Before the ECO: wns_ps 0 tns_ps 0 setup_ps 65 hold_ps 8
   Clock pin u_reset_sync.stage[0]_reg/CLK at 120.9 ps: from clknet_4_2__leaf_clk_regs to clknet_leaf_189_clk_regs, 14.4 um away
   Moved 1 register clock pins to a nearer leaf
   Scan enable buffer place5748: slowest load 350.5 ps, BUFx10_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   Scan enable buffer place5748: slowest load 346.7 ps, BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   Scan enable buffer place5748: slowest load 342.1 ps, BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   Sized up 3 steps on the scan-enable tree of 397 buffers
   Scan enable net net5747: slowest load 339.7 ps, 43 loads to a new buffer at 79.1 41.9 um
   [INFO RSZ-0046] Found 199 endpoints with hold violations.
       final |       0 |     193 |            0 |    +0.1% |  25.009 |   0.000 | param_region[3]_reg/D
   [INFO RSZ-0046] Found 31 endpoints with hold violations.
       final |       0 |      29 |            0 |    +0.0% |  12.027 |   0.000 | g_lane[1].u_lane.trap_class[1].stage0_gain[13]_reg/D
   The ECO added, resized or removed 224 cells
   Rerouting 806 nets

Sizing alone moved the slowest scan-enable load by 8 ps, because the wire of ``net5747`` and not
its driver makes the edge slow; the new buffer takes the 43 slowest loads. The first try of the
port hold repair used a margin of 25 ps for every endpoint, which found 11,382 endpoints short of
it, and was stopped before it inserted anything; the committed stage applies the 25 ps to paths
from the input ports only and keeps 12 ps for the rest. The first routing attempt ended with 0
violations by the router and 19 by the stage's check of the rerouted nets, which released 5 held
nets for a second attempt. The check examines each rerouted net in a window of its own and took
about 40 minutes for 806 nets, against 13 minutes for the 147 nets of rel2's ECO. The second attempt rerouted them and again ended with 0
violations by the router, and the check found 21 (17 end-of-line keep-outs, 3 metal spacings and
1 end-of-line spacing, on M2 and M3), this time releasing no held net; the first attempt's 19
were 11 end-of-line keep-outs, 4 corner spacings, 2 metal spacings, 1 end-of-line spacing and 1
minimum width. The run was stopped during the third attempt, so no final database and no
sign-off run exist for the repaired grade. The router and the check disagree on these shapes as
they did in release 1.1's trials (``runs/11-eco-zero-pixels.rst``), and the count of rerouted
nets, six times rel2's, comes mostly from the 193 buffers of the port hold repair and the held
nets that cross them.

Release 1.1 after the stop
--------------------------

After rel2 stopped, ``make -j2 --output-sync=target eco-signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=5
RUN_NAME=rel2`` ran in the same folder at the same commit, from 04:45 to 06:07 UTC. The stamps
kept every stage that rel2 had built, and the finishing stage of release 1.1 ran. Its sign-off
ended ``SIGNOFF PASS lce-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
with ``--record`` and ``SIGNOFF PASS lce-eco: 30 passed; not applicable: antenna, rebuilt, levels,
faults`` with ``--release``, the lock compared in both. Every own check passed (latency 17 cycles
for 26,534 pairs, stage balance 70.8 ps, fanout 11, SLVT 0.28%, four-state, 16 chains of 10,468
flops, the clock-tree report and the 18 leaves that the ECO loaded), the full count range passed
(``ZERO_PIXELS 07000000 after frame 131``), and the view check of release 1.1's views passed.

On the grade's rel2 database, ``make grade-checks`` at the same commit passed every own check:

.. code-block:: text

   check_latency PASS: 26534 pairs admitted while st_out_tready was high, all at 17 cycles (limit 19)
   check_stage_balance PASS: stage slack spread 21.5 ps (L4 82.1 ps to L10 103.6 ps), limit 89 ps
   check_fanout PASS: 8522 lane register outputs, worst 10 loads, limit 24
   check_slvt PASS: SLVT 1.49% of 87135 placed cells, limit 28%
   check_clock_slew PASS: no SDC sets set_max_transition -clock_path
   check_fourstate PASS: 10 control outputs known for 1000 clk cycles after reset
   check_scan PASS: 16 chains, 10468 flops, each shifts with its listed length

``check_clock_slew`` reads the SDC only. The clock-tree report (``report-clock-tree``, which
reports and judges nothing) shows the same pin at SS:

.. code-block:: text

   corner tree              sinks    min ps   mean ps    max ps   skew ps   slew ps
   SS     clk registers     10263     266.5     288.1     326.8      60.3     120.9
   SS     clk registers    slowest clock edge 120.9 ps at u_reset_sync.stage[0]_reg/CLK


``make grade-handoff`` at the same commit then wrote the grade's views from that database and
checked them against each other, the pin table, flat timing at SS and FF, and release 1.1's
abstract:

.. code-block:: text

   check_views: footprint: SIZE 267.786 x 108.270, ORIGIN, CLASS and 400 pins compared with build/lce_eco/handoff/lce.lef, 0 of them differ
   check_views: lce_ss.lib: 1218 figures within 5 ps of flat timing; ports without arcs, as in flat timing: ['htrans[0]']
   check_views PASS: views agree with each other, with the specification's pin table and with flat timing within 5 ps at SS and FF, and lce.lef has the footprint and pins of build/lce_eco/handoff/lce.lef

The grade's ``lce.lef`` is byte for byte release 1.1's. The views' README names commit 8f54e14
as dirty, because rel2's run with ``--record`` had written the grade's figures into the clone's
``runs/signoff.csv``.

Repairs before routing (dev1125c)
---------------------------------

Commit 866870c moves the grade's repairs to the stages where the full router still routes what
they change. ``grade/eco.tcl`` became ``grade/repairs.tcl``, and ``scripts/grade_insert.py``
writes it into three of the grade's copied stage scripts behind a line that names the stage:
the shift session of ``clock_repair.tcl`` before its hold repair (clock pins only, limit 60 ps
at SS on placement estimates), ``route.tcl`` after its hold repair on the global routes and
before they are legalized (scan-enable tree and input-port hold to 25 ps), and ``eco.tcl``
before its setup repair (all three, 75 ps and 20 ps on the ECO's own extraction). The 60 ps
limit lies between the slowest register clock pin that the tree gives near a leaf at placement,
37.7 ps (an SRAM clock pin, on the development build's clock-tree database before this
commit), and the far reset synchronizer's 80.6 ps there; that pin read 116 ps at TT after routing.

The insert fails unless exactly one line of the copy matches its anchor. Given
``'^global_route .*'`` on a copy of ``route.tcl`` it stopped with ``grade_insert: 4 lines of
/tmp/gi/route.tcl match '^global_route .*', not one`` and exit 1.

Run dev1125c ran ``make grade-final`` at 866870c in the development build folder, from the clock
stage on (the earlier stages' stamps held), at 8 threads, and was stopped in detailed routing
once the route stage's repairs had run, so that the release run rel3 could take the machine.
Its lines:

.. code-block:: text

   Repairs of the grade in stage cts_shift: clock_slew_ps 60
   Clock pin u_reset_sync.stage[0]_reg/CLK at 80.6 ps: from clknet_4_2__leaf_clk_regs to clknet_leaf_189_clk_regs, 14.4 um away
   Moved 1 register clock pins to a nearer leaf
   stage=cts_shift ... wns_ps=0 tns_ps=0 setup_ps=4828 hold_ps=7 runtime_s=107
   stage=cts ... wns_ps=0 tns_ps=0 setup_ps=37 hold_ps=15 stage_spread_ps=20 stage_worst_ps=59 lvt_pct=31.5 rvt_pct=67.6 slvt_pct=0.9 runtime_s=185
   [INFO RSZ-0032] Inserted 222 hold buffers.
   Repairs of the grade in stage route: scan_enable 1 port_hold_ps 25
   Scan enable buffer place5748: slowest load 335.6 ps, BUFx10_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   Scan enable buffer place5748: slowest load 329.4 ps, BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   Scan enable buffer place5748: slowest load 324.3 ps, BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   Sized up 3 steps on the scan-enable tree of 397 buffers
   Scan enable net net5747: slowest load 321.4 ps, 41 loads to a new buffer at 78.8 41.9 um
   Gave 1 groups of slow scan-enable loads a buffer of their own
   [INFO RSZ-0046] Found 132 endpoints with hold violations.
       final |       0 |     104 |            0 |    +0.0% |  25.024 |   0.000 | u_aligner.st_data[2]_reg/D
   [INFO RSZ-0032] Inserted 104 hold buffers.
   Lane stages reported in build/lce_1125/reports/grt_stages.txt, spread 31.7 ps

The clock stage's figures equal rel2's but for six cells and the run time. The shift session
kept its hold repair at 15 ps, so the moved register is timed on its new leaf before routing,
where rel2 timed it on the far one. Release 1.x's stamps held at 866870c: on a copy of rel2's
build folder, ``make -n final eco-final`` printed ``Nothing to be done`` for both.

Release run rel3
----------------

Run rel3 is ``make -k -j3 --output-sync=target signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=5
RUN_NAME=rel3`` on a clean clone of commit 866870c in an empty build folder, with the lock folder
beside the clone from the start, begun at 07:29:47 UTC. ``-k`` lets the other releases go on
when one fails. Detailed routes and ECO routes waited for one another on ``build/route.lock``:
release 1.0's route from 07:44 to 08:36, release 2.0's from 08:36 to 09:32, then release 2.0's
ECO attempts and release 1.1's ECO routes.

Release 1.0 came out byte for byte as before (``5_route.odb`` 886c2b6e..., ``6_final.v``
84d34106..., as in rel1, rc0, rc2 and rel2). Its sign-off runs ended ``SIGNOFF PASS lce: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` with ``--record``,
which wrote the same 16 figures into ``runs/signoff.csv``, and ``SIGNOFF PASS lce: 29 passed``
with ``--release``, with the lock compared in both. Its own checks, the mutant proof, the
random-start bench and the view check passed.

Release 2.0's clock stage and route stage gave the lines of dev1125c, and the route stage ended
``stage=route cells=87211 cell_area_um2=11158 ... setup_ps=4 hold_ps=15 stage_spread_ps=32
stage_worst_ps=33 overflow=0 drc=0 runtime_s=3326``. The ECO stage found far less to do than on
rel2's database:

.. code-block:: text

   Before the ECO: wns_ps 0 tns_ps 0 setup_ps 32 hold_ps 8
   Repairs of the grade in stage eco: clock_slew_ps 75 scan_enable 1 port_hold_ps 20
   Moved 0 register clock pins to a nearer leaf
   Sized up 0 steps on the scan-enable tree of 398 buffers
   Gave 0 groups of slow scan-enable loads a buffer of their own
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  14.314 |   0.000 | g_lane[1].u_lane.stage0_raw[15]_reg/SI
       final |       0 |       6 |            0 |    +0.0% |  20.129 |   0.000 | u_aligner.st_data[6]_reg/D
   [INFO RSZ-0046] Found 27 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   8.210 |   0.000 | u_writeback.u_banks.g_bank[0].g_wide.u_sram_low.u_macro/wd_in[43]
       final |       0 |      24 |            0 |    +0.0% |  12.015 |   0.000 | g_lane[1].u_lane.trap_class[0].stage0_gain[15]_reg/D
   The ECO added, resized or removed 30 cells
   Rerouting 151 nets

Each routing attempt ended with 0 violations by the router, and the stage's check of the rerouted
nets failed all three:

.. code-block:: text

   Checked 152 rerouted nets: 8 violations ... released 3 held nets for the next attempt
   Checked 155 rerouted nets: 2 violations ... released 1 held nets for the next attempt
   Checked 156 rerouted nets: 2 violations ... released 0 held nets for the next attempt
     Lef58EolKeepOut: net:net5586 net:net7543 at (187.6500, 83.7950) - (187.6680, 83.7950) on Layer M3
     Min Width: net:net5586 at (187.6680, 83.7940) - (187.6860, 83.8030) on Layer M3
   The ECO check failed after 3 attempts
   make: *** [grade.mk:34: grade-final] Error 2

The last two attempts routed both nets themselves and left the same two markers at the same
place: the end of a ``VIA23`` of ``net7543`` and the ``VIA34`` of ``net5586`` 18 nm beside it on
M3, which the router passes and ``check_drc`` does not. dev1125b's first attempt had the same
two markers there (with ``net7539``). So release 2.0 has no final database from rel3, and its
sign-off run, own checks and views did not run in it.

Release 1.1 came out byte for byte as in rc1, rc2 and rel2:

.. code-block:: text

   3a2263c7921cefbe07b140890e760156  build/lce_eco/synth/1_synth.v     (rc1, rc2, rel2, rel3)
   d2b301a178ae350c0a058f4b9c0c05dd  build/lce_eco/route/5_route.odb   (rc1, rc2, rel2, rel3)
   19bfdf1a27c96a43e247617970c7e2d1  build/lce_eco/eco/5_eco.odb       (rc1, rc2, rel2, rel3)
   3a2263c7921cefbe07b140890e760156  build/lce_1125/synth/1_synth.v    (rel3; release 2.0's, as in rel2)

Its sign-off runs ended ``SIGNOFF PASS lce-eco: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record`` with ``--record``, which wrote the same figures into
``runs/signoff.csv`` (setup +42.1 ps, hold +11.7 ps, 700 cells added, 2,775 nets rerouted), and
``SIGNOFF PASS lce-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`` with
``--release``, with the lock compared in both. Its own checks passed (latency 17 cycles, stage
balance 70.8 ps, fanout 11, SLVT 0.28%, four-state, 16 chains of 10,468 flops, the clock-tree
report and the 18 leaves that the ECO loaded), the full count range passed (``[zero_full]
8205957.4 ns, cycle 8720465: ZERO_PIXELS 07000000 after frame 131``), and the view check of its
views passed. The run ended at 12:48:30 UTC with ``make: Target 'signoff' not remade because of
errors.`` (exit 2), after 5 h 19 min, the grade's views not made.

Sign-off of the grade's last ECO attempt (dev1125d)
---------------------------------------------------

To learn what the repairs fixed, run dev1125d copied rel3's build folder of release 2.0 into the
development build folder, took the third attempt's routed database, which failed the ECO's
check on the two markers above, as the ECO's output, ran the finishing stage at 8 threads and
then ``signoff run signoff/lce_1125.toml -j 4 --out build/signoff/dev1125d`` at commit 9de6e8e.
This is not a database that the flow would hand on.

.. code-block:: text

   stage=final cells=87241 cell_area_um2=11160 ... setup_ps=32 hold_ps=8 stage_spread_ps=22 stage_worst_ps=80 fanout_max=10 fanout_over=0 lvt_pct=31.9 rvt_pct=66.7 slvt_pct=1.5 ir_vdd_pct=2.85 ir_vss_pct=2.25 runtime_s=320
   PASS  electrical   13 of 13 items passed, 497 s
   FAIL  slack        35 of 36 items passed, 503 s
           fail hold/shift/FF: -0.00247 ns (at least 0), rst_n to u_reset_sync.stage[0]_reg/D; 1 of 21506 endpoints miss, by 0.00247 ns in all
   PASS  clocks       13 of 13 items passed, 1444 s
   PASS  drc          3 of 3 items passed, 1973 s
   FAIL  goals        3 of 5 items passed, 0 s
           fail hold_slack_func_FF_ns: 0.008016 (at least 0.01)
           fail hold_slack_shift_FF_ns: -0.00247 (at least 0.01)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lce-1125: run once with --record, and commit it
   SIGNOFF FAIL lce-1125 (not signed off): 26 passed; failed: slack, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Against rel2, the clock-pin slew is closed (worst 23.0 ps at TT, from 116.2 ps), and so is the
scan-enable slew (``electrical`` passed). Setup is +48.0 ps at SS (from +79.8 ps), power 106.1
mW on the workload at TT (60.3 mW of it the SRAM estimate), leakage 1.226 mW, static IR drop
1.03% and throughput 2.2482 Gpixel/s, as in rel2. Two holds stay short at FF:

- Shift mode, ``rst_n`` to ``u_reset_sync.stage[0]_reg/D``, -2.47 ps (from -12.8 ps). The
  register now hangs on ``clkbuf_leaf_189_clk_regs``, 14.4 um away, but that leaf's stage, wire
  and buffer, takes 45.3 ps, and the register's clock arrives at 191.6 ps, 45 ps
  after the reference register from which sign-off sets the port delays (146.3 ps). The flow's
  own session, given sign-off's FF parasitics with the fast corner alone, reads +8.56 ps on the
  same path: its reference register (``g_lane[0].u_lane.gate[0].u_clock_gate.enable_reg``)
  arrives at 157.3 ps, 11.0 ps after sign-off's, so a repair to 15 ps in the flow's timing leaves
  about 4 ps in sign-off's, before routing changes the clock. Sign-off's reference register sits
  behind a lane clock gate; why the flow's session picks a later one was not traced. A like
  offset in the functional mode, 9.9 ps on rel2, set the port hold margins there
  (``grade/repairs.tcl``), but the shift session has no port margin of its own.
- Functional mode, ``u_writeback.u_banks.hold_data[0][43]_reg`` to the write data of
  ``u_sram_low`` in bank 0, +8.0 ps against the 10 ps goal. The ECO found this pin at 8.2 ps and
  repaired it to at least 12 ps in its own timing; sign-off reads 4 ps less on the SRAM's pin.
  Every other endpoint is at 10.6 ps or more, the ``st_in_*`` ports nearest (``st_in_tdata[6]``,
  which the ECO repaired to 20.1 ps in its own timing).

``make grade-checks`` on the same database, at the same commit, passed every own check:

.. code-block:: text

   check_latency PASS: 26534 pairs admitted while st_out_tready was high, all at 17 cycles (limit 19)
   check_stage_balance PASS: stage slack spread 21.6 ps (L4 80.4 ps to L10 102.0 ps), limit 89 ps
   check_fanout PASS: 8522 lane register outputs, worst 10 loads, limit 24
   check_slvt PASS: SLVT 1.48% of 87241 placed cells, limit 28%
   check_clock_slew PASS: no SDC sets set_max_transition -clock_path
   check_fourstate PASS: 10 control outputs known for 1000 clk cycles after reset
   check_scan PASS: 16 chains, 10468 flops, each shifts with its listed length
   SS     clk registers     10263     266.7     288.4     311.5      44.8      30.1
   SS     clk registers    slowest clock edge 30.1 ps at g_lane[0].u_lane.trap_class[1].stage2_decayed[4]_reg/CLK

In the shift mode at FF, sign-off's hold report lists after ``rst_n`` three ``st_in_*`` ports at
8.0 to 8.9 ps and the SRAM write data at 8.0 ps, all short of the 10 ps goal, which reads only
the worst; a fix of ``rst_n`` alone would not meet it.

The record check fails in every sign-off run of release 2.0 without ``--record`` until
``runs/signoff.csv`` holds a row of release 2.0, which a release run writes.

ECO routing without the router's patches (exp1125)
--------------------------------------------------

Run exp1125 repeated rel3's third routing attempt of release 2.0 with the same inputs (the
ECO's placed database and the four released nets) and ``detailed_route -clean_patches`` in a
copy of the grade's ``eco_route.tcl``, at 8 threads, then the stage's check: ``Checked 156
rerouted nets: 2 violations``, the same two markers at (187.650, 83.795) um. The router's patch
shapes do not cause them.

Hold after detailed routing on rel3's database (hold1125)
---------------------------------------------------------

Run hold1125 read rel3's routed database of release 2.0 (``route/5_route.odb``, before the ECO)
with the ECO's own extraction (``eco/5_route.spef``) in the flow's session at 4 threads, one
worst hold path per endpoint under 30 ps, in each mode at both corners. This is the timing that
the ECO repairs from. In the functional mode 2,268 endpoints lie under 30 ps: 27 under 12 ps,
2,085 from 12 to 20 ps and 156 from 20 to 30 ps. Of the 27, 13 are SRAM input pins of the
write-back banks (write data and address; the worst, ``wd_in[43]`` of bank 0's low SRAM, at
8.21 ps) and 14 are registers: the lanes' ``stage0_*`` registers behind the parameter registers
(10.50 ps at worst), ``u_writeback.head_state[3][61]_reg/SI`` (9.35 ps, the worst register) and
two output-stage registers. The worst path from an input port is 14.31 ps (``scan_in[0]`` to a
lane's scan input), where the route stage had repaired the ports to 25 ps. In the shift mode
``rst_n`` to ``u_reset_sync.stage[0]_reg/D`` reads 8.56 ps (sign-off read -2.47 ps on
dev1125d).

So detailed routing took up to 11 ps from the port paths, about 7 ps from the SRAM pins and up
to 5.6 ps from the registers, below the route stage's repair on global routes, and the ECO's 30
cells answered all three. The ECO's repairs in the write-back area touched ``net5586``, a
43-load net from ``place5587`` that reaches the ``A2`` pins of 20 ``AO21x1`` cells there. The
marker of rel3's last two attempts lies between its pin access at ``_095403_/A2`` and the wire of
``net7543`` to ``_095403_/B`` from ``hold7544``, on M3. In the DEF of the third attempt's
routing, ``net5586`` ends on M3 in a ``VIA34`` at (187.677, 83.820) um whose M3 enclosure reaches
down to 83.803 um, and a patch rectangle of the router from 83.794 to 83.803 um abuts it: the
minimum-width marker covers exactly that patch's 18 x 9 nm rectangle. Whether exp1125's
``-clean_patches`` left the same patch was not read; its markers were the same. Why the router
joins the abutting shapes and ``check_drc`` does not was not traced.

Route-stage margins tried on rel3's global-route database (rep1125)
-------------------------------------------------------------------

Run rep1125 sourced ``grade/repairs.tcl`` with ``grade_stage`` set to ``route`` into a session on
rel3's ``route/5_1_global.odb`` (functional mode, 4 threads). The database keeps no global routes
in memory, so the session timed placement estimates, not the route stage's global-route
estimates; the counts are a guide to the route stage, not its figures. Before the repairs the
worst hold was 14.46 ps and the worst setup 21.82 ps (``st_in_tvalid`` to
``u_aligner.st_rows_done[11]_reg/D``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Repairs
     - Hold buffers
     - Worst setup after
   * - a
     - ports to 36 ps, then SRAM input pins to 28 ps (407 pins under 28 ps), both with
       ``-setup_margin 0``
     - 40 and 380
     - 6.87 ps, ``st_in_tvalid`` to ``u_aligner.outstanding[3]_reg/D``
   * - b
     - the same with ``-setup_margin 40``, then every endpoint to 19 ps (5,103 under 19 ps)
     - 191, 380 and 4,610
     - 21.82 ps, unchanged

Without the guard the port repair put its buffers on ``st_in_tvalid``'s paths into the aligner,
the block's worst setup group. With the guard it used more buffers and left setup where it was.
A margin of 19 ps at every endpoint, which the registers' loss above would call for, costs 4,610
buffers, 5% of the block's cells, for 14 registers that the ECO otherwise repairs, so it was not
taken. Commit f8de64d sets the grade's repairs from these figures: the shift session repairs the
port paths to 35 ps, the route stage the port paths to 36 ps and the SRAM input pins to 28 ps,
the ECO the SRAM pins to 16 ps, all with 40 ps of setup guard. The ECO is then left with the
registers under 12 ps (14 on rel3), in the lanes and the output stage, away from the write-back
SRAMs where rel3's markers were. The same commit lets an ECO that changed no cell run its routing
session without the route lock, which release 1.0's ECO in rel3 waited 53 min for.

Markers of the ECO check confirmed in their own windows (rec1125)
-----------------------------------------------------------------

The stage's check (``flow/lce/eco_check.tcl``) runs ``check_drc`` once per rerouted net, over
the extent of the net's wires and 1 um around, and counts every marker that names a rerouted
net. Rerun at 4 threads on rel3's third attempt of release 2.0, it reported the same two markers
at (187.650, 83.795) um, and the reports show where they come from: they appear in the windows of
``net5420``, ``net5484``, ``net5473`` and ``net5511`` (up to 23.6 x 59.3 um), and not in the
windows of ``net5586`` (6.6 x 19.7 um) or ``net7543`` (2.2 x 2.2 um), the two nets that they name,
whose windows hold all their shapes there. A session that read the database alone and ran
``check_drc`` over a 2 x 2 um box around the spot, or over ``net5586``'s extent, reported nothing
at all. The spot lies 4 nm above a gcell edge (y = 147 x 0.570 um), and the router reported no
violation. These markers are the checker's over some windows, not the layout's.

So the grade's copy of the check confirms each marker: it runs ``check_drc`` again over the
marker's own box and 1 um around and counts the marker only if the same type, nets and box come
back (``grade/eco_confirm.tcl``, written in after the line that collects the markers, commit
4d8a25f). A violation of the layout is local and shows in any window that holds its shapes, so
the check still fails on it. Run rec1125, the grade's check with the insert on rel3's third
attempt:

.. code-block:: text

   Confirmed 0 of 2 markers in windows of their own
     not confirmed: Lef58EolKeepOut: net:net5586 net:net7543 at (187.6500, 83.7950) - (187.6680, 83.7950) on Layer M3
     not confirmed: Min Width: net:net5586 at (187.6680, 83.7940) - (187.6860, 83.8030) on Layer M3
   Checked 156 rerouted nets: 0 violations
   stage=eco cells=87241 ... eco_cells=30 eco_nets=151 ... released_nets=4 eco_route_s=310 drc=0 eco_check=156

``make grade-demo-eco-confirm`` (``tests/eco/demo_confirm.tcl``) lays a wire of a new net over
the first routed wire segment of a copy of the grade's routed database and names both nets as
rerouted. On rel3's route database the check failed as it should:

.. code-block:: text

   demo_confirm: grade_demo_short on M3 over _000000_ at 82476 50364 82494 50544
   Confirmed 7 of 7 markers in windows of their own
   Checked 2 rerouted nets: 7 violations
     Short: net:_000000_ net:grade_demo_short at (82.4760, 50.3590) - (82.4940, 50.5490) on Layer M3
   demo-eco-confirm PASS: the check failed on the short, confirmed in its own window

``make demo-eco-confirm`` with release 1.x's scripts fails at once, since their check confirms no
markers. Release 1.x's check keeps counting every marker; its stamps hold (``make -n final`` and
``make -n eco-final`` over rel3's build folder at 4d8a25f: nothing to be done).

Third release run (rel4)
------------------------

Run rel4 is ``make -k -j3 --output-sync=target signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=5
RUN_NAME=rel4`` on a clean clone of commit f8de64d in an empty build folder, with the lock folder
beside it, from 13:21 UTC. The grade's stages, each at 8 threads:

.. code-block:: text

   stage=synth cells=78014 area_um2=14314 flops=10468                   (md5 3a2263c7..., as rel2 and rel3)
   stage=place cells=78003 ... setup_ps=28 hold_ps=-0 stage_spread_ps=58 slvt_pct=0.5
   stage=cts_shift cells=85613 ... hold_ps=7
   stage=cts cells=86096 ... setup_ps=26 hold_ps=15 stage_spread_ps=20 slvt_pct=1.0
   stage=route cells=87914 ... setup_ps=16 hold_ps=14 stage_spread_ps=32 overflow=0 drc=0 runtime_s=2950
   stage=eco cells=87929 ... eco_cells=15 eco_nets=77 before_setup_ps=41 before_hold_ps=9 released_nets=2 eco_route_s=152 drc=0 eco_check=79
   stage=final cells=87929 ... setup_ps=41 hold_ps=12 stage_spread_ps=24 fanout_max=10 slvt_pct=1.6 ir_vdd_pct=2.85 ir_vss_pct=2.25

What the repairs of f8de64d did, from the stage logs:

- Clock stage, shift session: the reset synchronizer's first register moved to
  ``clknet_leaf_189_clk_regs`` as in rel3 (80.6 ps at placement); the port paths were repaired
  to 35 ps, from -33.4 ps (143 endpoints, 696 buffers), before the session's own 15 ps repair.
  Functional setup at the clock stage came out at +26 ps (rel3: +37 ps), on ``st_out_tready``
  into ``u_aligner.run_ready_reg``: the shift session does not see functional setup, and the
  route stage's repair to its 60 ps margin took it back.
- Route stage: the stage's own hold repair (15 ps, 214 buffers), the scan-enable tree sized
  (``place5748`` BUFx10 to BUFx24) and split (41 loads), the port paths to 36 ps (83 endpoints,
  86 buffers) and the SRAM input pins to 28 ps (451 pins, 438 buffers).
- ECO: no port path under 20 ps and no SRAM pin under 16 ps; 15 hold buffers on registers, 77
  nets rerouted. The first routing attempt failed the check on two corner spacings between
  rerouted and held nets (``_000561_``/``_001672_`` on M2, ``net372``/``net4641`` on M3); the
  second attempt, with those two held nets released, passed: ``Checked 79 rerouted nets: 0
  violations``.

Sign-off of release 2.0 with ``--record`` ended ``SIGNOFF FAIL lce-1125 (not signed off): 26
passed; failed: slack, goals, record``, and each of the three failures reads ``nothing fails
under the pending row ... : remove the row``: the four rows that commit f8de64d still carried
for dev1125d's failures. Every measured item passed: setup +56.9 ps at SS, hold +12.06 ps at FF
in both modes (lanes' parameter and stage registers, the ECO's 12 ps), clock-pin slew 22.0 ps at
TT, IR drop 1.03% (7.22 mV), power 106.2 mW at TT on the workload (leakage 1.228 mW, release
1.1: 1.215 mW), throughput 2.2482 Gpixel/s, DRC with 0 violations in its 60 windows, LVS,
routing, equivalence and gate-level simulation. The run wrote the grade's 16 figures into the
clone's ``runs/signoff.csv``. ``make`` then skipped the grade's own checks, path report and
views, which follow a passing sign-off, and went on with release 1.1.

Release 1.0 rebuilt byte for byte once more (route database ``886c2b6e...``, final netlist
``84d34106...``, as rel1 to rel3) and ended ``SIGNOFF PASS lce: 28 passed`` with ``--record``
and ``SIGNOFF PASS lce: 29 passed`` with ``--release``, with its own checks, the mutant proof,
the random-start bench (55 runs) and the view check passing. Its ECO, with nothing to route, no
longer waited for the route lock.

Sign-off of rel4's release 2.0 without the pending rows (dev1125e)
------------------------------------------------------------------

Commit 3279b47 drops the four rows and takes rel4's 16 figures of release 2.0 into
``runs/signoff.csv``. Run dev1125e is a clone of that commit with rel4's build folder of release
2.0 copied in (every stage's stamp holds: ``make -n`` reruns none of them), and
``GRADE_ECO_CONFIRM_SCRIPT=`` on the command line, so that the copy of the stage scripts stays
rel4's. On rel4's database:

.. code-block:: text

   signoff run signoff/lce_1125.toml -j 6
   SIGNOFF PASS lce-1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/lce_1125.toml -j 6 --release --out build/signoff/lce-1125-release
   SIGNOFF PASS lce-1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first run compared the figures with ``runs/signoff.csv`` (``record`` passed). ``make
grade-checks`` on the same database:

.. code-block:: text

   check_latency PASS: 26534 pairs admitted while st_out_tready was high, all at 17 cycles (limit 19)
   check_stage_balance PASS: stage slack spread 23.7 ps (L4 80.2 ps to L12 103.9 ps), limit 89 ps
   check_fanout PASS: 8522 lane register outputs, worst 10 loads, limit 24
   check_slvt PASS: SLVT 1.63% of 87929 placed cells, limit 28%
   check_clock_slew PASS: no SDC sets set_max_transition -clock_path
   check_fourstate PASS: 10 control outputs known for 1000 clk cycles after reset
   check_scan PASS: 16 chains, 10468 flops, each shifts with its listed length
   SS     clk registers     10263     267.7     287.7     310.2      42.5      28.7
   SS     clk registers    slowest clock edge 28.7 ps at g_lane[0].u_lane.trap_class[1].stage2_decayed[4]_reg/CLK
   SS     clk gates        slowest clock edge 41.7 ps at g_lane[0].u_lane.gate[3].u_clock_gate.u_icg/CLK
   report_clock_tree PASS: 5 trees reported at SS

The worst setup path of each group at SS with sign-off's parasitics (``make grade-paths
GRADE_PATH_STAGE=final``), rel3's stages finished as dev1125d against rel4's as dev1125e:

.. list-table::
   :header-rows: 1

   * - Group
     - dev1125d, ps
     - dev1125e (rel4), ps
     - Worst path of dev1125e
   * - ``st_in`` ports
     - 32.3
     - 40.6
     - ``st_in_tvalid`` to ``u_aligner.st_rows_done[11]_reg/D``
   * - ``pix_in`` ports
     - 192.2
     - 154.0
     - ``pix_in_tdata[2]`` to ``buffer_write_pair[2]_reg/D``
   * - ``st_out_tready``
     - 68.2
     - 58.7
     - to ``st_out_tdata[83]_reg/D``
   * - outputs
     - 288.6
     - 281.9
     - ``st_out_tdata[66]``
   * - parameter broadcast
     - 489.2
     - 486.4
     - a parameter SRAM's read data to ``g_lane[0].u_lane.in_param[170]_reg/D``
   * - lane stages
     - 80.4
     - 80.2
     - ``stage3_corrected[8]`` to ``trap_class[2].stage4_remainder[11]`` in lane 0
   * - SRAM read
     - 273.4
     - 263.6
     - a write-back SRAM's read data to ``st_out_tdata[94]_reg/D``
   * - SRAM write
     - 245.5
     - 245.5
     - ``u_writeback.head_count[2]`` to a write-back SRAM's address
   * - write-back
     - 79.2
     - 84.6
     - ``st_out_tready`` to ``u_writeback.head_write[1]_reg/D``
   * - fabric
     - 1521.5
     - 1516.2
     - ``haddr[10]`` to ``u_ahb_regs.read_frames_reg/D``

The flavour shares of dev1125e's cells: 31.6% LVT, 66.7% RVT, 1.6% SLVT (``check_slvt``: 1.63%
of 87,929 placed cells). The pix_in ports lost 38 ps to the shift session's port hold buffers and
stay far above the others. The st_in ports gained 8 ps and sit at 40.6 ps, next to the 40 ps
that the port hold repair keeps on the paths it lengthens.

``make grade-handoff`` wrote the views into ``build/lce_1125/handoff/`` (``README.txt``:
``Commit: 3279b47... (clean)``), with release 1.1's abstract from rel3 as the footprint reference,
and their check passed:

.. code-block:: text

   check_views PASS: views agree with each other, with the specification's pin table and with flat timing within 5 ps at SS and FF, and lce.lef has the footprint and pins of build/lce_eco/handoff/lce.lef

The grade's ``lce.lef`` is byte for byte rel3's abstract of release 1.1. ``make grade-picture``
drew ``doc/images/lce_1125_layout.png`` from the same database.

This signs off rel4's database of release 2.0 at commit 3279b47, but not in one uninterrupted
release run: rel4 ran at f8de64d, whose pending rows made its sign-off fail. A release run of all
three releases at a commit without those rows has not been made.

Stamps of releases 1.0 and 1.1
------------------------------

A clone at tag ``v1.1`` (commit 15a70e1) was given a copy of rel2's build folder, which rel2 made
at commit 8f54e14, with its outputs linked and its stamps copied. ``make -n final eco-final``
printed ``make: Nothing to be done for 'final'.`` and ``make: Nothing to be done for
'eco-final'.``: every input that the stamps of releases 1.0 and 1.1 hash, from the RTL and the
patch to the scripts, constraints and settings of each stage, is the same at both commits. The
grade's own inputs (``grade/``, ``constraints/lce_1125.func.sdc``, ``signoff/lce_1125*.toml`` and
the copy of the stage scripts in ``build/lce_1125/src/``) enter no stamp of release 1.x. The
byte-identical databases above show the same from the other side.
The same copy at commit 4147514, after the grade's ECO stage came in with eee8b5a, gave the
same two lines.
