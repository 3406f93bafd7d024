Stream handshake at the core reset (r30)
========================================

This record covers the repair of a transfer that completed at the port at the edge at which the
core reset acted, run r30, which laid out releases 1.0, 1.1 and 2.0 again on the repaired RTL, and
run r31, which signed off all three at one commit.

Fault and repair
----------------

``lce_reset_sync`` gave ``rst_core`` from its third flop, and every core flop, the ``tready`` and
``tvalid`` flops of the four streams among them, reset at the next edge. In the cycle before that
edge the handshake outputs still showed 1, so a transfer completed at it, while the flops that
take a transfer (``pix_taken``, ``admitted``, ``frame_done``) cleared at the same edge. A
frame_end word that the memory fabric took there was not counted, and a beat with a wrong
``tlast`` taken there did not set FRAME_ERROR (design review row S7).

Commit 556b7cc delays ``rst_core`` by one plain flop behind the three synchronizer stages and
resets the handshake flops (``pix_in_tready``, ``st_in_tready`` with its copy ``run_ready``,
``pix_out_tvalid``, ``st_out_tvalid`` and the marker flops beside the output ``tvalid`` flops)
from the last stage, so they clear one edge before the rest of the core. Gating the outputs with
the reset would have put a gate on every stream output path. The synchronizer stages still feed
only the next stage, and both resets are released at the same edge.

The bench's core reset sweep (commit fd050f3) now places the frame_end word and a wrong ``tlast``
on either stream at the last edge at which the handshake outputs are high. On the RTL of cf651d2
all three cases fail in both releases, in 20 seeds each:

.. code-block:: text

   BENCH FAIL [core_reset] ... register 0010 after a frame_end word accepted on st_out 0 edges before the stream outputs fell reads 00000001, expected 00000002
   BENCH FAIL [core_reset] ... register 0008 after a wrong tlast accepted on pix_in 0 edges before the stream outputs fell reads 00000000, expected 00000004 under mask 00000004
   BENCH FAIL [core_reset] ... register 0008 after a wrong tlast accepted on st_in 0 edges before the stream outputs fell reads 00000000, expected 00000004 under mask 00000004

On the repaired RTL all 11 runs of release 1.0's bench and all 12 of release 1.1's pass.

Layouts of the three releases (r30)
-----------------------------------

Run r30 is two clean clones of commit 556b7cc with the lock folder beside them, each with an
empty build folder. The first built release 1.0 (``make -k -j2 final eco-synth``) and then
release 1.1, the second release 2.0 (``make grade-cts``, then ``make grade-final`` once release
1.0's detailed route had ended, since two detailed routes of about 27 GB each do not fit in
47 GB together). Each clone later took the commits up to the one given below without rerunning
a stage whose inputs kept their content.

.. code-block:: text

   stage=synth cells=76173 area_um2=14111 flops=10392      (release 1.0; 76,892 in rep2)
   stage=synth cells=78117 area_um2=14335 flops=10468      (release 2.0, the patched RTL; 79,075)
   stage=place cells=75833 ... setup_ps=29 hold_ps=-0 stage_spread_ps=94 slvt_pct=0.1
   stage=cts cells=84176 ... setup_ps=50 hold_ps=15 stage_spread_ps=34 slvt_pct=0.2
   stage=route cells=85021 ... setup_ps=59 hold_ps=12 stage_spread_ps=32 overflow=0 drc=0 runtime_s=4780

The one added flop is ``u_reset_sync.core_stage_reg``. Release 1.0's ECO stage at 556b7cc found
nothing to repair (``eco_cells=0``), and its finishing stage gave +72 ps of setup and +6 ps of
hold in the flow's own timing.

Clock pin slew of release 1.0
-----------------------------

The first sign-off of that database (``make release-signoff``, from f0b3254) passed every group
that ended, design, crossings, equivalence, LVS, parasitics, electrical, setup and hold, corners,
macros, power, SDC, the RTL comparison, IR drop and gate-level simulation among them, and failed
one check:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 1682 s
         fail slew/func/TT: 61.075 ps (at most 60), g_lane[0].u_lane.gate[0].u_clock_gate.enable_reg/CLK; 1 of 10394 pins over

The enable flop of that clock gate hung on the branch net ``clknet_4_3__leaf_clk_regs``, whose
buffer drives seven leaf buffers over 93 um, about 30 um from the buffer (69.2 ps at SS). Every
register on a leaf read 38 ps or less at SS. Commit a3ecfa1 moves, in release 1.x's ECO stage,
each register clock pin slower than 50 ps at SS to the nearest leaf of its own ungated tree
(``flow/lce/eco_clock_leaf.tcl``), as the grade's own repairs do. Its first form also took a lane
register behind a clock gate (56.9 ps at SS, 49.8 ps at TT) to an ungated leaf, which would have
dropped its gate. The stage was stopped before routing, and commit d593ba5 keeps a pin behind a
clock gate where it is.

.. code-block:: text

   Clock pin g_lane[0].u_lane.gate[0].u_clock_gate.enable_reg/CLK at 69.2 ps: from clknet_4_3__leaf_clk_regs to clknet_leaf_174_clk_regs, 29.6 um away
   Clock pin g_lane[1].u_lane.trap_class[0].stage0_occupancy[11]_reg/CLK at 56.9 ps stays on clknet_2_0_0_g_lane\[1\].u_lane.gate\[0\].u_clock_gate.gated_clk, driven by clkbuf_2_0_0_g_lane\[1\].u_lane.gate\[0\].u_clock_gate.gated_clk
   Moved 1 register clock pins to a nearer leaf

The ECO check then failed all three attempts on one marker of the rerouted leaf net, a same-net
spacing and end-of-line keep-out on M3 at (127.692, 37.277) um, in the window of the net's whole
wire. ``check_drc`` over the marker's box and 1 um around it reported nothing. Commit 350125a
makes release 1.x's check keep only markers that recur in a window of their own, with the
grade's confirmation script (``grade/eco_confirm.tcl``).

With the confirmation the ECO passed its first attempt (1 hold buffer, 6 rerouted nets), and the
sign-off of that database (commit 350125a, stopped when this failure showed) failed hold by
0.065 ps at FF in both modes on one path, the scan input of the moved flop:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1864 s
         fail hold/func/FF: -6.5e-05 ns (at least 0), g_lane[0].u_lane.in_param[161]_reg/QN to g_lane[0].u_lane.gate[0].u_clock_gate.enable_reg/SI; 1 of 21293 endpoints miss, by 6.5e-05 ns in all

The leaf buffer now drove a 30 um branch to the flop (55 ps through it at FF), and the ECO
session timed the leaf net on its extraction from before the move, so it repaired that path to
its 2 ps margin on too early a clock edge. A hold margin of 5 ps for the stage (d85e4cd) changed
nothing: the ECO database came out byte for byte as before, so the session still read that path
above 5 ps. Commit 3bdbd32 inserts instead a BUFx4 halfway between the net's driver and each slow
register clock pin, so that the register keeps its own net and gate and both halves of the long
wire are short.

With that repair the ECO stage (commit 3bdbd32) buffered both pins over 50 ps at SS, the flop
above and a lane register behind a clock gate (56.9 ps at SS, 49.8 ps at TT), repaired no hold
endpoint, and passed its check on the first attempt:

.. code-block:: text

   Clock pin g_lane[0].u_lane.gate[0].u_clock_gate.enable_reg/CLK at 69.2 ps on clknet_4_3__leaf_clk_regs: a buffer of its own at 78.5 27.3 um
   Clock pin g_lane[1].u_lane.trap_class[0].stage0_occupancy[11]_reg/CLK at 56.9 ps on clknet_2_0_0_g_lane[1].u_lane.gate[0].u_clock_gate.gated_clk: a buffer of its own at 30.6 48.7 um
   stage=eco cells=85023 ... eco_cells=2 eco_nets=13 before_setup_ps=72 before_hold_ps=6 released_nets=0 drc=0

Sign-off of the final database at commit 3bdbd32:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1019 s
   PASS  clocks       13 of 13 items passed, 1468 s
   PASS  drc          3 of 3 items passed, 2314 s
   figures: ... power_mw=100.05 period_ns=0.941 setup_slack_ns=0.082746 hold_slack_ns=0.00562 timed_endpoints=43078 ... throughput_gpix_s=2.1234
   SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst register clock-pin slew is now 25.9 ps at TT. On the same database ``make checks
report-clock-tree`` passed (latency 17 cycles, stage balance 40.5 ps, fanout 15, SLVT 0.38% of
85,023 cells, four-state simulation, 16 chains of 10,392 flops), ``make check-random-start``
passed 55 runs, and ``make handoff picture`` passed its view check with all 20,831 chain pins
timed for hold in both shift files.

Release 2.0
-----------

.. code-block:: text

   stage=place cells=78169 ... setup_ps=24 hold_ps=-1 stage_spread_ps=46 slvt_pct=1.2
   stage=cts cells=87177 ... wns_ps=-11 tns_ps=-30 setup_ps=-11 hold_ps=15 stage_spread_ps=23 slvt_pct=2.2
   stage=route cells=89068 ... setup_ps=5 hold_ps=14 stage_spread_ps=30 overflow=0 drc=0 runtime_s=6529
   stage=eco cells=89080 ... eco_cells=12 eco_nets=62 before_setup_ps=29 before_hold_ps=9 released_nets=3
   stage=final cells=89080 ... setup_ps=29 hold_ps=12 stage_spread_ps=30 fanout_max=10 slvt_pct=3.2 ir_vdd_pct=2.34 ir_vss_pct=2.27

The clock stage's worst path ran from ``st_out_tready`` on the east edge to
``u_aligner.outstanding[4]_reg`` in the west, with 88.7 ps in one repeater of the crossing wire
and nine gate levels after it, against six in rep2 (+40.1 ps there). Its repair left -11.3 ps on
12 endpoints, all of them SLVT cells. Detailed routing kept +5 ps in the flow's estimate, and the
ECO session read +29 ps on its extraction. The ECO stage ran at commit 350125a. Its check
released two held nets after a corner spacing on M2 (attempt 1) and one after an end-of-line rule
on M4 (attempt 2), and passed the third attempt.

Sign-off of that database (``signoff run signoff/lce_1125.toml -j 5 --record``, at commit
350125a in its clone) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 544 s
   PASS  clocks       13 of 13 items passed, 1451 s
   figures: ... power_mw=106.35 period_ns=0.888 setup_slack_ns=0.045654 hold_slack_ns=0.012116 timed_endpoints=43384 ... throughput_gpix_s=2.2483
   SIGNOFF PASS lce-1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make grade-checks`` passed on the same database (stage balance 30.3 ps, L8 72.8 ps to L12
103.1 ps, against 89 ps; lane fanout 10; SLVT 3.22% of 89,080 cells; 16 chains of 10,468 flops
that each shift), and ``make grade-picture`` drew ``doc/images/lce_1125_layout.png``.

Release 1.1
-----------

The first functional ECO on r30's release 1.0 stopped at the chain trace (``net net10109 feeds 0
chain elements``): the scan path from ``g_lane[0].u_lane.trap_class[0].stage0_gain[14]_reg`` to
the enable flop of lane 0, gate 2, passes six hold buffers, one more than the trace followed.
Commit 58ec2b7 follows up to 16. The second added 719 cells and reroutes 3,076 nets (688 and
3,017 on fix10's database), and it was stopped at its first routing attempt when release 1.0's
ECO stage had to run again, since release 1.1 starts from that stage's database.

In run fix12 (commit a31698d, on fix10's release 1.0) the functional ECO's check had failed after
six attempts. From the third on, the same rerouted net ``_044110_`` broke the M2 corner spacing
against the minimum-area patch on a via pad of a held net (``_044258_`` and ``_044295_`` in
turn), which the router did not see, since the held wires are copied into special wiring as
paths and vias only. Commit f690557 adds those patches from the second attempt on. One more
attempt from fix12's failed state with the change passed the check (``Checked 2 rerouted nets in
1 tiles: 0 violations against held nets, 0 among rerouted nets``). Run r31 below ran the whole
functional ECO with the change.

Run r31: the three releases at one commit
-----------------------------------------

Run r31 is one ``make -k -j3 --output-sync=target signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=5`` at
commit 17f1adf, started at 22:33 UTC in r30's first clone (its build folder, with r30's release
2.0 folder copied in beside release 1.0's, the lock folder beside the clone). ``make -n`` before the
run listed the stages that it would rerun: release 1.1's functional ECO and everything after it
(no database yet), and release 2.0's script copy, since the commits after 350125a change
``flow/lce/eco_clock_leaf.tcl`` and ``flow/lce/eco_function.tcl``. Release 1.0's stages were up to
date.

Release 2.0's ECO stage reran from its route database and took the same course as in r30 (attempt
1: two corner spacings on M2 confirmed, attempt 2: an end-of-line rule on M4, attempt 3 passed).
Its ECO database (``e0515683``) and final netlist (``8fb25751``) came out byte for byte r30's, so
the finishing stage gave r30's database again.

Release 1.1's functional ECO ran on release 1.0's ECO database with the changes of commits
58ec2b7 and f690557:

.. code-block:: text

   Added 405 cells of the patched netlist, 76 of them scan flops
   Added 73 gates of the hand patch
   Added 3 clock buffers under new clock gates
   Chains after the ECO: 654 655 655 655 654 655 654 654 654 654 654 654 654 654 654 654 flops
   Added 75 buffers on long and heavily loaded nets
   Hold repair in shift mode added 128 cells
   The ECO added 684 cells and reroutes 2988 nets
   Checked 2988 rerouted nets in 15 tiles: 35 violations against held nets, 34 among rerouted nets
   Error: eco_check_tiles.tcl, 148 the rerouted nets have 35 violations; released 18 held nets for the next attempt
   Running flow/lce/eco_reroute.tcl, attempt 2
   Checked 36 rerouted nets in 11 tiles: 0 violations against held nets, 0 among rerouted nets

The first attempt still holds wires without their minimum-area patches (``eco_route.tcl``). The
timing ECO found 3 hold endpoints at 7 ps and added 3 buffers (12 rerouted nets, check passed on
the first attempt), and no register clock pin was over 50 ps. The finishing stage:

.. code-block:: text

   stage=final cells=85710 ... setup_ps=20 hold_ps=12 stage_spread_ps=40 fanout_max=15 slvt_pct=0.4 ir_vdd_pct=4.08 ir_vss_pct=2.06

Sign-off results, each release with ``--record`` and then with ``--release`` in a folder of its
own:

.. code-block:: text

   SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lce-1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lce-1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lce-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lce-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's and 2.0's recorded figures were r30's unchanged, so ``runs/signoff.csv`` changed only
in its ``lce-eco`` rows. Release 1.1's worst setup path at SS is +20.2 ps, from
``u_output_stage.transport_pixels[4]_reg`` to ``u_ahb_regs.zero_hold[24]_reg``, and its worst hold
+10.3 ps at FF in shift mode, from ``scan_in[0]`` to a lane flop's scan input (at least 10 ps
required). 687 cells added, 2,593 nets rerouted, 100.14 mW, clock-pin slew 25.9 ps at TT.

After the sign-off runs make ran, on the same databases: for release 1.0 ``make checks
report-clock-tree prove-mutants check-random-start`` and ``make handoff`` (every check passed, 55
runs from a random start, 20,831 chain pins timed in the views); for release 1.1 ``make
eco-checks`` (stage balance 40.4 ps, L5 84.0 ps to L10 124.4 ps; fanout 15; SLVT 0.38% of 85,710
cells; 16 chains of 10,468 flops; latency 17 cycles for 26,534 pairs; slowest edge on a loaded
clock leaf 19.2 ps at TT on ``u_ahb_regs.zero_hold[19]_reg``), ``make eco-bench-full``
(ZERO_PIXELS 07000000 after frame 131) and ``make eco-handoff`` (20,984 chain pins timed); for
release 2.0 ``make grade-checks``, ``make grade-paths GRADE_PATH_STAGE=final`` (worst group
``st_out_tready`` to ``u_aligner.outstanding[3]_reg`` at 58.4 ps) and ``make grade-handoff``
(20,984 chain pins timed, footprint of release 1.1's LEF). The three ``lce.lef`` files are byte for
byte the same. Make ended at 02:03 UTC with exit status 0.

CI (``.ci/run`` on a clean clone of 17f1adf with an empty HOME and the lock folder beside it, at
nice 10 beside r31) passed 12 of 12 steps in 1,152 s.
