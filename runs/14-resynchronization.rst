Resynchronization and reset events (rep1, rep2)
===============================================

This record covers the repair of two faults of the RTL and one of the hand-off constraints, and
the runs that rebuilt releases 1.0, 1.1 and 2.0 from the repaired RTL: the first layout run, which
was stopped at the grade's clock stage (rep1), and the layout and sign-off run of all three
releases (rep2).

Faults and repairs
------------------

After ENABLE rose or a frame error, the aligner started a frame only when the state frame start
was already waiting, and SYNC accepted and dropped every pixel beat, so a pixel frame start that
came first was lost with its frame. The state side also discarded one word every two cycles, so
with both streams saturated the pixel stream always reached its frame start first after a
mid-frame error. Commit 858f4ea discards each stream up to its own frame start, writes the pixel
frame start as pair 0, and lets the state side discard one word a cycle, inspecting only the word
after a row end, a gap or the entry (design review rows S1 to S5).

The event synchronizer masked a pulse in the first cycle of a core reset and cleared its pending
flag there, and the FRAME_ERROR flop was reset, so a frame_end word accepted on ``st_out`` at the
last edge before the reset, or a failing beat at one of the last two, was never counted. The
pending flag now clears only with the toggle, the send no longer waits for the end of the source
reset, and the FRAME_ERROR flop has no reset (row S6).

The hand-off shift constraints held ``scan_en`` at 1 by case analysis, under which OpenSTA passes
no clock through the kit's clock gates. On a netlist written from a placed database of release
1.0, 18,964 of the 20,831 scan-chain pins had no hold check, 8,529 of the 10,392 SI pins among
them; with ``scan_en`` free every one had. Commit a934b91 leaves it free in ``lce_shift.sdc`` and
``lce_shift_ff.sdc`` and makes the view check fail on any chain pin without a hold check.

The bench runs that cover the faults failed on the RTL before the repair:

.. code-block:: text

   BENCH FAIL [enable] ... ENABLE set, pix_in frame start 1 cycles ahead of st_in: 0 of the frame's 2048 pairs left pix_out and 0 left st_out within 2248 cycles
   BENCH FAIL [framing] ... tlast on st_in pair 400, st_in held 7 cycles behind pix_in: 0 of the frame's 2048 pairs left pix_out and 0 left st_out within 4296 cycles
   BENCH FAIL [core_reset] ... register 0010 after a core reset that acted 1 edges after the frame_end word was accepted on st_out reads 00000001, expected 00000002
   BENCH FAIL [core_reset] ... register 0008 after a core reset that acted 1 edges after a wrong tlast was accepted on pix_in reads 00000000, expected 00000004 under mask 00000004

On the repaired RTL all 11 runs of release 1.0's bench and all 12 of release 1.1's pass, with
100% of lines and branches and mutants 30 of 30 and 19 of 20 (the survivor is the request_load
case that ``make prove-mutants`` settles).

The grade's clock stage (rep1)
------------------------------

Run rep1 built all three releases from commit 858f4ea (``make -k -j3 final eco-final
grade-final``). Its grade's clock stage ended at +5.2 ps of setup at 888 ps, against +26 ps in
rel4 at the same stage, on the path from ``st_out_tready`` through the credit rule to
``u_aligner.run_ready_reg``, where the new SYNC term added two gate levels after the credit rule:

.. code-block:: text

   stage=cts cells=86771 ... setup_ps=5 hold_ps=15 stage_spread_ps=38 stage_worst_ps=53 slvt_pct=0.9
   Startpoint: st_out_tready (input port clocked by clk)
   Endpoint: u_aligner.run_ready_reg
   ...
            5.19   slack (MET)

Commit 08280f0 admits the waiting frame start by counts registered at the edge before (pair 0
banked, at most 18 pairs outstanding), so the SYNC term reaches these flops from flops only, and
rep1 was stopped during routing.

Layouts from the repaired RTL (rep2)
------------------------------------

Run rep2 is ``make -k -j3 --output-sync=target final eco-final grade-final RUN_NAME=rep2`` on a
clean clone of commit 08280f0 in an empty build folder, with the lock folder beside it, from
02:07 UTC. Synthesis of the repaired RTL:

.. code-block:: text

   stage=synth cells=76892 area_um2=14199 flops=10391    (release 1.0; 78,320 in rep1)
   stage=synth cells=79075 area_um2=14460 flops=10467    (release 2.0, the patched RTL)

Release 1.0's stages:

.. code-block:: text

   stage=place cells=76551 ... setup_ps=62 hold_ps=-2 stage_spread_ps=78 slvt_pct=0.4
   stage=cts cells=84528 ... setup_ps=30 hold_ps=15 stage_spread_ps=62 slvt_pct=0.4
   stage=route cells=85443 ... setup_ps=59 hold_ps=13 stage_spread_ps=39 overflow=0 drc=0 runtime_s=4948
   stage=eco cells=85443 ... setup_ps=71 hold_ps=8 eco_cells=0 eco_nets=0
   stage=final cells=85443 ... setup_ps=71 hold_ps=8 stage_spread_ps=60 fanout_max=11 slvt_pct=0.5 ir_vdd_pct=2.84 ir_vss_pct=1.97

Sign-off of release 1.0 on that database, at commit 5f9c266 (the final bench) in the same
folder (``make release-signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=5``), ended ``SIGNOFF FAIL lce (not
signed off): 27 passed; failed: electrical``. Setup (+66.1 ps), hold (+8.1 ps), DRC, LVS,
routing, equivalence, gate-level simulation, crossings, clocks, IR drop and the goals passed. The
electrical check found the slew of the scan-enable tree in lane 0 over the library's 320 ps:

.. code-block:: text

   fail slew/func/SS: 26 pins over; worst clone4353/A 0.3341 ns (at most 0.32), place4089/A 0.3341 ns (at most 0.32)
   fail slew/func/FF: 32 pins over; worst clone4353/A 0.3439 ns (at most 0.32), place4089/A 0.3439 ns (at most 0.32)

The pins are the inputs of two buffers and the SE pins of 24 lane registers behind one buffer of
the tree (``place4090``, BUFx10). The functional mode holds ``scan_en`` low, so the route stage's
``repair_design`` leaves the net alone, and release 1.0's ECO stage repaired only setup and hold.
Release 2.0 met the same limit in rel2 and repairs its tree in its own route and ECO stages
(``grade/repairs.tcl``). The new layout of release 1.0 put one of its buffers 14 ps over.

Commit c11150b repairs the tree in release 1.x's ECO stage (``flow/lce/eco_scan_enable.tcl``,
sourced by ``flow/lce/eco.tcl`` where ``ECO_SCAN_ENABLE`` is set: release 1.0's ECO stage and
release 1.1's timing ECO). Release 2.0's sub-make clears the variable, since its own repairs do
the same in its clock, route and ECO stages.

Release 1.0's ECO with the repair (fix10)
-----------------------------------------

Run fix10 is a clone of commit c11150b with rep2's build folder of release 1.0 copied in. The
stamps rerun the ECO stage (``flow/lce/eco.tcl changed; flow/lce/eco_scan_enable.tcl added;
ECO_SCAN_ENABLE was 'unset' and is '1'``) and the finishing stage, and no stage before them:

.. code-block:: text

   Scan enable buffer place4029: slowest load 276.4 ps, BUFx10_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   Scan enable buffer place4029: slowest load 272.9 ps, BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   Scan enable buffer place4090: slowest load 343.9 ps, BUFx10_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   Scan enable buffer place4090: slowest load 339.8 ps, BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   Scan enable buffer place4090: slowest load 334.8 ps, BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   Sized up 5 steps on the scan-enable tree of 369 buffers
   Scan enable net net4089: slowest load 332.1 ps, 50 loads to a new buffer at 170.8 15.9 um
   Scan enable net net4102: slowest load 315.8 ps, 45 loads to a new buffer at 223.6 15.3 um
   Gave 2 groups of slow scan-enable loads a buffer of their own

The first routing attempt left three end-of-line keep-outs on M2 between a rerouted net and the
held net ``_023619_``, which the check released; the second attempt passed:

.. code-block:: text

   stage=eco cells=85445 ... eco_cells=4 eco_nets=29 before_setup_ps=71 before_hold_ps=8

Sign-off of release 1.0 at c11150b (``signoff run signoff/lce.toml -j 5 --record``, from 05:59
UTC) ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 664 s
   PASS  slack        36 of 36 items passed, 672 s
   PASS  drc          3 of 3 items passed, 2599 s
   PASS  mutants      2 of 2 items passed, 2723 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=100.03 period_ns=0.941 setup_slack_ns=0.066917 hold_slack_ns=0.008074 timed_endpoints=43074 ... throughput_gpix_s=2.1234
   SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

On the same database ``make checks report-clock-tree`` passed: latency 17 cycles for all 26,534
pairs admitted while ``st_out_tready`` was high, stage balance 60.4 ps (L4 81.4 ps to L10
141.8 ps) against 94 ps, lane register fanout 11 loads, SLVT 0.51% of 85,445 placed cells,
four-state simulation of the RTL and of the netlist, 16 chains of 10,391 flops that each shift
with their listed length, and the clock-tree report (``clk`` registers 246.7 to 305.2 ps at SS,
slowest register edge 44.3 ps). ``make check-random-start`` passed 55 runs at commit c11150b in a
build folder of its own, and ``make prove-mutants`` passed at 858f4ea, whose bridge and
event synchronizer are c11150b's. ``make handoff picture`` wrote the views and the picture,
and the view check passed, with the new scan-chain hold check on the routed database:

.. code-block:: text

   check_views: lce_shift.sdc: build/lce/handoff/lce_shift.sdc reads on lce.v with clocks scan_clk and no warning, and all 20829 chain pins have a hold check with lce.spef
   check_views: lce_shift_ff.sdc: build/lce/handoff/lce_shift_ff.sdc reads on lce.v with clocks scan_clk and no warning, and all 20829 chain pins have a hold check with lce.spef
   check_views PASS: views agree with each other, with the specification's pin table and with flat timing within 5 ps at SS and FF

The run with the release bars (``--release``) was started at 06:35 UTC and had not ended when
this record was written. Release 1.1's full count range passed on the repaired RTL at commit
c11150b (``make eco-bench-full``: ``ZERO_PIXELS 07000000 after frame 131``, ``BENCH PASS``).

Release 1.1 and release 2.0
---------------------------

Release 1.1's functional ECO in rep2 was stopped while it waited for the route lock, because
release 1.0's ECO database, its starting point, changed with c11150b. In fix10 the functional
ECO on the repaired database of release 1.0 started (``The ECO added 688 cells and reroutes
3017 nets``, against 691 and 3,166 in rc2) and was stopped at its first routing attempt, to leave
the machine to the sign-off runs. Release 1.1 has no database on the repaired RTL yet.

Release 2.0's stages in rep2, each at 8 threads:

.. code-block:: text

   stage=place cells=79040 ... setup_ps=24 hold_ps=-1 stage_spread_ps=79 slvt_pct=0.5
   stage=cts_shift cells=87693 ... hold_ps=4
   stage=cts cells=88108 ... setup_ps=29 hold_ps=15 stage_spread_ps=26 slvt_pct=1.0
   stage=route cells=90285 ... setup_ps=13 hold_ps=12 stage_spread_ps=36 overflow=0 drc=0 runtime_s=6734
   stage=eco cells=90303 ... eco_cells=18 eco_nets=88 before_setup_ps=37 before_hold_ps=4
   stage=final cells=90303 ... setup_ps=37 hold_ps=12 stage_spread_ps=50 fanout_max=11 slvt_pct=1.6 ir_vdd_pct=2.45 ir_vss_pct=2.29


The ECO added 18 hold buffers. Its first routing attempt left one corner spacing on M4 between a
rerouted net and the held net ``net6221``, which the check released, and the second attempt
passed. The grade's sign-off, own checks and views did not run, since a sign-off of about 40
minutes did not fit before the end of the session.

What was not run
----------------

The sign-off runs with the release bars (``--release``), one uninterrupted ``make signoff`` of all
three releases at one commit, release 1.1's ECO, sign-off, own checks and views, and release
2.0's own checks, path report and views were not made. The next run rebuilds release 1.0's ECO
stage only if its inputs change, reruns release 2.0's ECO stage (``flow/lce/eco.tcl`` changed
in c11150b, with nothing new for the grade), and builds release 1.1 on fix10's database.

Runs fix11 and fix12
--------------------

Run fix11 is fix10's folder at commit abc2915 with rep2's folder of release 2.0
(``build/lce_1125``) copied in, running ``make -k -j3 --output-sync=target signoff
SIGNOFF_RELEASE=1 SIGNOFF_JOBS=4``. The stamps reran release 2.0's ECO stage only
(``flow/lce/eco.tcl changed; flow/lce/eco_scan_enable.tcl added``) and release 1.1's functional
ECO, which had no database:

.. code-block:: text

   SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   stage=eco cells=90303 ... eco_cells=18 eco_nets=88 before_setup_ps=37 before_hold_ps=4 held_nets=90873 released_nets=1 eco_route_s=541 drc=0 eco_check=89 runtime_s=768
   SIGNOFF PASS lce-1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lce-1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_stage_balance PASS: stage slack spread 49.5 ps (L8 65.4 ps to L9 114.9 ps), limit 89 ps
   check_scan PASS: 16 chains, 10467 flops, each shifts with its listed length

Release 2.0's ECO stage gave rep2's figures line except its run times, and its finishing stage
did not rerun. Release 2.0's sign-off figures: setup +35.6 ps (func, SS), hold +12.0 ps (FF),
106.7 mW at TT, IR drop 1.03%, clock slew 41.9 ps, 90,303 placed cells. Release 1.0's record
run wrote the figures of fix10 unchanged.

Release 1.1's functional ECO stopped at its first routing attempt: ``the ECO left 2129 nets
unrouted``. Release 1.0's ECO database keeps route guides for 30 of 86,105 signal nets, since
its routing drops the guides of every net that it holds, and the 2,130 nets that the functional
ECO reroutes because their wires cross an added cell had none. Run fix12, a clone of commit
1d0c929 with fix10's folder of release 1.0, routed all 3,017 nets in its first attempt, whose
check released 25 held nets; the second attempt stopped with ``net _000257_ has no guides``.
Commit a31698d takes the guides of release 1.0's route stage for every net without guides. Run
fix12 restarted at a31698d and was running when the session ended; release 1.1 has no database
on the repaired RTL.
