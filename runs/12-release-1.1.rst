Release runs for 1.1 (rc0, rc1, rc2)
====================================

The release of 1.1 needs both releases rebuilt and signed off from one checkout in an empty build
folder. Run rc0 started that build from a clean clone at commit eff1fe8 in an empty build folder
(``/var/cache/lce-rc``), with ``make final NUM_THREADS=8``. Release 1.0's RTL, bench, constraints
and flow scripts are the same at every later commit, so their content stamps hold across them.

Release 1.0 stages (rc0)
------------------------

Synthesis to the final stage took 114 minutes of wall time at 8 threads, about 45 of them paused
before detailed routing while an ECO trial held 21 GB. The routed database and the final netlist are byte for
byte those of rel1:

.. code-block:: text

   886c2b6e6cc88b0dc89c845248d8ee35  build/lce/route/5_route.odb     (rc0 and rel1)
   84d3410663f11f819058b8c8770c8867  build/lce/final/6_final.v       (rc0 and rel1)
   stage=final cells=87688 cell_area_um2=11173 ... setup_ps=39 hold_ps=6 ... ir_vdd_pct=2.31

Sign-off and ECO (rc1)
----------------------

In the same folder, ``git pull`` took the clone to commit 77b85f3, and
``make -j2 --output-sync=target signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` started. The
stamps found release 1.0's stages current and ran release 1.0's sign-off beside release 1.1's
patch, resynthesis and ECO. Before the functional ECO stage started, the clone was pulled once
more, to commit c257e6f, which changes only ``flow/lce/eco_function.tcl`` (wires within 0.2 um of
a new cell are rerouted), the CI lane and the Makefile's CI list. The ECO stages therefore ran the
scripts of c257e6f, and their stamps record those contents.

Release 1.0's sign-off run with ``--record`` ended
``SIGNOFF PASS lce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``. The lock check found no lock to compare against in that folder at the time, and the later runs
had it. ``runs/signoff.csv`` came out unchanged.

Release 1.1's ECO in rc1 ran as follows. The patched copy resynthesized to the same netlist as in
the trials, byte for byte (78,015 cells, 76 new flops), and ``eco_patch.py`` again took 77 sequential and 333
logic cells.

.. code-block:: text

   Added 410 cells of the patched netlist, 76 of them scan flops
   Added 73 gates of the hand patch
   Added 3 clock buffers under new clock gates
   Chains after the ECO: 654 655 655 655 654 655 654 654 654 654 654 654 654 654 654 654 flops
   Added 77 buffers on long and heavily loaded nets
   Hold repair in shift mode added 128 cells
   894 nets changed pins
   Rerouting 2272 nets that cross an added cell
   The ECO added 691 cells and reroutes 3166 nets

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Routing time
     - Violations against held nets
     - Among rerouted nets alone
   * - 1 (all changed nets, ``eco_route.tcl``)
     - 3,166
     - 15 min 41 s
     - 57 (41 held nets released)
     - 67
   * - 2 (named nets, ``eco_reroute.tcl``)
     - 77
     - 6 min 36 s
     - 8
     - 5
   * - 3
     - 8
     - 2 min 9 s
     - 0
     - 0

The 0.2 um margin around new cells nearly doubled the rerouted nets (3,166 against 1,688 in eco1)
without lowering the first attempt's violations against held nets (57 against 53). Release 1.0's
timing ECO then found setup at +41 ps and hold at +7 ps (func, on the flow's extraction), added 9
hold buffers and rerouted 56 nets, and its check passed at the second attempt (59 nets).

Sign-off of release 1.1 in rc1 with ``--record`` ended
``SIGNOFF PASS lce-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, and
``runs/signoff.csv`` gained its figures. Release 1.0's run with ``--release`` in the same folder
ended ``SIGNOFF PASS lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rel1)
     - Release 1.1 (rc1)
   * - Setup slack, func SS
     - +40.3 ps
     - +42.1 ps
   * - Hold slack, FF (func, shift)
     - +6.3 ps, +6.3 ps
     - +11.9 ps, +11.7 ps
   * - Clock-pin slew at TT
     - 32.9 ps
     - 36.7 ps
   * - Power at TT on the workload
     - 100.67 mW
     - 100.75 mW
   * - Static IR drop
     - 0.98%
     - 0.98%
   * - Placed cells
     - 87,688
     - 88,388
   * - Cells added, moved, removed, resized
     -
     - 700, 0, 0, 0
   * - Nets rerouted (sign-off's count)
     -
     - 2,775

What failed or was not run: the own checks and views of release 1.1 stopped at once in the
sub-make, on the stamp of the patched sources, which the parent make had just written
(``stamp: ... nothing to commit, since no status was taken before the recipe``). ``eco.mk`` now
passes those sources to the sub-make as made. Release 1.1's run with ``--release`` was not made
before this record.

Own checks, views and the release bars on rc1's database
--------------------------------------------------------

The clone in the same folder was then taken to commit 839452f, which changes no stage input, so
the stamps held every database of rc1. On rc1's final database of release 1.1:

- ``make eco-checks`` passed every check: latency 17 cycles for all 26,534 pairs admitted while
  ``st_out_tready`` was high (limit 19); stage balance 70.8 ps, L3 71.2 ps to L9 142.0 ps (limit
  94 ps); 8,522 lane register outputs with at most 11 loads (limit 24); SLVT 0.28% of 88,388 placed
  cells; the ten control outputs known for 1,000 cycles after reset in the patched RTL and in the
  final netlist; all 16 chains (10,468 flops) shift with their listed lengths; and the clock-tree
  report at SS, TT and FF (slowest clock edge at TT 41.2 ps, on a lane clock gate).
- ``make eco-handoff`` wrote release 1.1's views, each timing view in a session with one corner
  loaded, and ``check_views`` passed: 1,218 Liberty figures at each of SS and FF within 5 ps of
  flat timing, the SDC port delays resolved, the LEF against the pin table.
- ``make eco-bench-full`` ran the bench to ``ZERO_PIXELS 07000000 after frame 131`` (COUNT 2^24,
  FRAME 3) and ``BENCH PASS``, but the recipe reported ``zero_full FAIL``: it took the log's last
  line as the verdict, and that line is Verilator's run summary. The recipe now passes only on a
  clean exit, the ``BENCH PASS`` line and no ``BENCH FAIL`` line (``eco-zero-full``), and that run
  passed on the same bench. The first bad input for ``make demo-eco-bench-full``, a running count
  that drops bit 24, passed the run: the count reaches 2^24 only with the frame's last pair,
  which the hold register takes from the adder, so the count's bit 24 is never read and that
  mutant is equivalent. The demonstration now drops bit 24 of the hold register instead.
- ``signoff run signoff/lce_eco.toml --release -j 4 --out build/signoff/lce-eco-release`` ended
  ``SIGNOFF PASS lce-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with the
  same figures as the run with ``--record`` (setup +42.064 ps, hold +11.688 ps, 100.75 mW).

Every item of release 1.1 thus passed on one database, rc1's, but in runs on two commits: the
flow stages at c257e6f and 77b85f3, the checks and views at 839452f, and the full-range run with
the recipe of the commit that follows it.

The clock leaves that the ECO loaded were then read for slew with ``make eco-leaves`` (added
after rc1's checks, run on rc1's database with the parasitics of its ``--release`` run). The ECO
added 77 clock sinks (76 flops and the count's clock gate) on 18 leaves: 15 leaves of the
existing trees and the 3 new leaves under the count's gate. The slowest clock edge on them is
36.7 ps at TT (42.3 ps at SS, 34.2 ps at FF), at ``scan_lockup_2_1/CLK`` on
``clknet_4_7__leaf_hclk``, a leaf that gained 2 sinks; release 1.0 read 32.9 ps at the same pin,
and it is the block's slowest clock pin in both releases. The new gate's leaves read 21.9 ps at
most. ``make demo-eco-leaves`` failed on a list that names a flop the database lacks, as it
should.

One rebuild from an empty build folder (rc2)
--------------------------------------------

Run rc2 rebuilt both releases from a clean clone in an empty build folder
(``/var/cache/lce-rc2``). ``make final NUM_THREADS=8 RUN_NAME=rc2`` ran release 1.0's stages at
commit 839452f in 87 minutes, beside other runs. The clone was then taken to commit a29a260,
whose stage inputs are the same (``make -n final`` named no stage to rerun), and
``make -j2 --output-sync=target signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5 RUN_NAME=rc2`` ran
both releases' sign-off, release 1.1's patch, resynthesis, functional ECO, timing ECO and
finishing, and both releases' own checks and views. The runs with ``--release`` followed in the
same folder, each with its own ``--out``: release 1.0's once its views had passed, and release
1.1's beside release 1.1's run with ``--record``.

Every database that rc2 built is byte for byte the one that rel1, rc0 or rc1 built:

.. code-block:: text

   886c2b6e6cc88b0dc89c845248d8ee35  build/lce/route/5_route.odb        (rel1, rc0, rc2)
   84d3410663f11f819058b8c8770c8867  build/lce/final/6_final.v          (rel1, rc0, rc2)
   3a2263c7921cefbe07b140890e760156  build/lce_eco/synth/1_synth.v      (rc1, rc2)
   d2b301a178ae350c0a058f4b9c0c05dd  build/lce_eco/route/5_route.odb    (rc1, rc2)
   19bfdf1a27c96a43e247617970c7e2d1  build/lce_eco/eco/5_eco.odb        (rc1, rc2)
   655354ea1886a89f27a7f149d07ec89f  build/lce_eco/final/6_final.v      (rc1, rc2)

The functional ECO's routing took the same three attempts as in rc1 (57, 8 and 0 violations
against held nets; 67, 5 and 0 among rerouted nets), and ``runs/signoff.csv`` came out of both
runs with ``--record`` unchanged.

.. list-table::
   :header-rows: 1

   * - Run in rc2
     - Verdict
   * - ``signoff run signoff/lce.toml --record``
     - ``SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``signoff run signoff/lce.toml --release``
     - ``SIGNOFF PASS lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/lce_eco.toml --record``
     - ``SIGNOFF PASS lce-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
   * - ``signoff run signoff/lce_eco.toml --release``
     - ``SIGNOFF PASS lce-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
   * - Release 1.0: ``make checks report-clock-tree prove-mutants check-random-start``, ``make handoff``
     - every check passed; ``check_views PASS``

What failed: after release 1.1's sign-off had passed, ``eco-signoff`` ran ``eco-checks`` and
``eco-bench-full`` in one sub-make, which ``make -j2`` ran side by side. Both built the patched
bench, and the second stopped on its stamp (``nothing to commit, since no status was taken
before the recipe``); the full-range run in the other passed (``ZERO_PIXELS 07000000 after frame
131``, ``BENCH PASS``). ``eco-signoff`` now runs them one after another (commit b2b8439). In the
same folder, at that commit, ``make eco-checks``, ``make eco-bench-full`` and ``make
eco-handoff`` then ran on rc2's database of release 1.1, which the stamps kept, and every one
passed with the same figures as on rc1's database: latency 17 cycles for all 26,534 pairs, stage
balance 70.8 ps (L3 71.2 ps to L9 142.0 ps), 11 loads at most, SLVT 0.28% of 88,388 cells,
four-state in the patched RTL and the final netlist, all 16 chains shifting, the clock-tree
report, 18 loaded leaves with 36.7 ps at most at TT, ``ZERO_PIXELS 07000000 after frame 131``
with ``BENCH PASS``, and ``check_views PASS``. ``make eco-picture`` drew the same file as on rc1.
