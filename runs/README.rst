Runs
====

Each row is one run of the flow, at the last stage it reached. Slacks are the flow's own worst
figures over the slow and fast corners of the functional mode (negative only, so 0 means met), with
the worst setup slack in brackets. Hold is the worst hold slack. Area is the placed standard-cell
area without fill, taps or macros. The records beside this file explain the runs that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - WNS ps (worst setup)
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
     - Record
   * - stub
     - place
     - 86,960
     - -4
     - -20
     - -10
     - not run
     - not run
     - 10,509
     - 01-first-synthesis
   * - r1
     - place
     - 77,129
     - 0 (+14)
     - 0
     - -2
     - not run
     - not run
     - 10,194
     - 01-first-synthesis
   * - dev
     - final
     - 85,572
     - 0 (+41)
     - 0
     - -3
     - 0
     - 0
     - 11,055
     - 04-first-route
   * - r2
     - place
     - 78,071
     - 0 (+11)
     - 0
     - -5
     - not run
     - not run
     - 10,288
     -
   * - r3
     - final
     - 85,456
     - 0 (+72)
     - 0
     - -2
     - 0
     - 0
     - 11,057
     - 04-first-route, 05-first-signoff
   * - r4
     - final
     - 89,487
     - 0 (+66)
     - 0
     - +7
     - 0
     - 0
     - 11,354
     - 06-hold-and-scan-ports
   * - r5dev
     - cts
     - 88,353
     - 0 (+24)
     - 0
     - +14
     - not run
     - not run
     - 11,261
     - 07-sram-clock-leaves
   * - r5nd
     - cts
     - 86,733
     - 0 (+30)
     - 0
     - +15
     - not run
     - not run
     - 11,093
     - 07-sram-clock-leaves
   * - r5
     - final
     - 87,688
     - 0 (+39)
     - 0
     - +6
     - 0
     - 0
     - 11,173
     - 07-sram-clock-leaves
   * - ecotest
     - eco
     - 89,487
     - 0 (+66)
     - 0
     - +7
     - 0
     - not run
     - 11,354
     - 08-release
   * - rel1
     - final
     - 87,688
     - 0 (+39)
     - 0
     - +6
     - 0
     - 0
     - 11,173
     - 08-release
   * - ecotest5
     - eco, detailed route stopped
     - 87,706
     - 0 (+39)
     - 0
     - +6 before repair
     - 0
     - stopped (DRT-1231)
     - not measured
     - 08-release
   * - ecodiag
     - eco, replayed to the third detailed-route iteration
     - 87,706
     - 0 (+39)
     - 0
     - +6 before repair
     - 0
     - 221 after two iterations, then stopped (DRT-1231)
     - 11,175
     - 09-eco-reroute
   * - ecotest6
     - eco
     - 87,706
     - 0 (+39)
     - 0
     - +6 before repair
     - 0
     - 0 by the router, 361 by ``check_drc``
     - 11,175
     - 09-eco-reroute
   * - ecotest7
     - eco, stopped by its guard
     - 87,706
     - 0 (+39)
     - 0
     - +6 before repair
     - 0
     - 1
     - 11,175
     - 09-eco-reroute
   * - ecotest8
     - eco
     - 87,706
     - 0 (+39)
     - 0
     - +6 before repair
     - 0
     - 0 by the router, 1 by ``check_drc``
     - 11,175
     - 09-eco-reroute
   * - ecotest9
     - final
     - 87,706
     - 0 (+39)
     - 0
     - +12
     - 0
     - 0
     - 11,175
     - 09-eco-reroute
   * - rel1eco
     - final
     - 87,688
     - 0 (+39)
     - 0
     - +6
     - 0
     - 0
     - 11,173
     - 09-eco-reroute
   * - stamps
     - none rerun, ``make -n`` over rel1's build folder
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 10-content-stamps
   * - ecodev1
     - functional ECO routed, check failed
     - 88,382
     - not timed
     - not timed
     - +12 shift (flow)
     - 0
     - 0 by the router, 79 new by ``check_drc``
     - not measured
     - 11-eco-zero-pixels
   * - ecodev2
     - functional ECO routed, timing ECO stopped
     - 88,330
     - 0 (+4)
     - 0
     - -4 func before repair
     - 0
     - 0 by the router, 45 by ``check_drc`` after 2 attempts
     - not measured
     - 11-eco-zero-pixels
   * - eco1
     - final, whole sign-off (SIGNOFF FAIL: electrical, routing, record); figures from sign-off
     - 88,323
     - 0 (+40.5)
     - 0
     - +12.0
     - 0
     - 1 end-of-line keep-out in sign-off's routing check
     - 11,249
     - 11-eco-zero-pixels
   * - ecodev4
     - functional stage only
     - 88,379
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - 11-eco-zero-pixels
   * - rc0
     - final (release 1.0 stages in an empty build folder)
     - 87,688
     - 0 (+39)
     - 0
     - +6
     - 0
     - 0
     - 11,173
     - 12-release-1.1
   * - rc1
     - final and sign-off of both releases (``--record`` and ``--release``; 1.1's ``--release``, own checks and views a day later); figures from sign-off
     - 88,388
     - 0 (+42.1)
     - 0
     - +11.7
     - 0
     - 0
     - 11,256
     - 12-release-1.1
   * - rc2
     - both releases from an empty build folder, sign-off with ``--record`` and ``--release``; the same databases as rel1 and rc1; figures from sign-off
     - 88,388
     - 0 (+42.1)
     - 0
     - +11.7
     - 0
     - 0
     - 11,256
     - 12-release-1.1
   * - dev1125
     - release 2.0 to detailed routing (the machine was replaced during its ECO stage)
     - 87,105
     - 0 (+33)
     - 0
     - +15
     - 0
     - 0
     - 11,150
     - 13-release-2.0
   * - cigrade
     - release 2.0 to placement in CI's grade lane, with the early sign-off run (12 CI steps passed at 8f54e14 and eee8b5a)
     - 78,003
     - 0 (+28)
     - 0
     - 0
     - not run
     - not run
     - 10,290
     - 13-release-2.0
   * - rel2
     - all three releases from an empty build folder; releases 1.0 and 1.1 signed off, release 2.0 SIGNOFF FAIL (slack, clocks, electrical, goals); figures of release 2.0 from sign-off
     - 87,135
     - 0 (+79.8)
     - 0
     - -12.8 (shift, FF)
     - 0
     - 0
     - 11,152
     - 13-release-2.0
   * - dev1125b
     - release 2.0's ECO stage with ``grade/eco.tcl`` on rel2's routed database; two routing attempts failed the stage's check (19 and 21 violations), stopped in the third
     - not measured
     - not timed
     - not timed
     - +12.0 (ECO session, FF)
     - 0
     - 0 by the router, 19 and 21 by the stage's check
     - not measured
     - 13-release-2.0
   * - dev1125c
     - release 2.0 from the clock stage with ``grade/repairs.tcl`` at 866870c; stopped in detailed routing after the route stage's repairs (1 clock pin moved, scan-enable tree sized and split, 104 port hold buffers)
     - 85,839 (clock stage)
     - 0 (+37, clock stage)
     - 0
     - +15 (clock stage)
     - not reached
     - not reached
     - 11,040 (clock stage)
     - 13-release-2.0
   * - rel3
     - all three releases from an empty build folder at 866870c; releases 1.0 and 1.1 rebuilt byte for byte and signed off again, with their own checks and views, release 2.0's ECO failed its routing check after three attempts (2 violations), so release 2.0 was not signed off
     - 87,211 (2.0, route stage)
     - 0 (+4, 2.0 route stage)
     - 0
     - +8 (2.0 before its ECO, own extraction)
     - 0
     - 0 by the router, 8, 2 and 2 by the ECO's check
     - 11,158 (2.0, route stage)
     - 13-release-2.0
   * - dev1125d
     - sign-off of rel3's release 2.0 with the third ECO attempt's routing (failed its check); SIGNOFF FAIL (slack, goals, record); figures from sign-off
     - 87,241
     - 0 (+48.0)
     - 0
     - -2.5 (shift, FF)
     - 0
     - 0
     - 11,160
     - 13-release-2.0
   * - exp1125
     - rel3's third ECO routing attempt of release 2.0 again with ``-clean_patches``; the same 2 violations
     - not measured
     - not timed
     - not timed
     - not timed
     - 0
     - 0 by the router, 2 by the ECO's check
     - not measured
     - 13-release-2.0
   * - hold1125
     - hold at every endpoint under 30 ps on rel3's routed database of release 2.0 with the ECO's extraction (no stage run); 27 endpoints under 12 ps in the functional mode, 13 of them SRAM pins
     - 87,211
     - not timed
     - not timed
     - +8.2 (func), +8.6 (shift, ``rst_n``)
     - not run
     - not run
     - not measured
     - 13-release-2.0
   * - rep1125
     - the route stage's repairs of ``grade/repairs.tcl`` tried on rel3's global-route database with placement estimates (no stage run); port and SRAM hold with and without a setup guard, and 19 ps at every endpoint (4,610 buffers, not taken)
     - not measured
     - 0 (+21.8 guarded, +6.9 unguarded)
     - 0
     - +19.0 (all endpoints to 19 ps)
     - not run
     - not run
     - not measured
     - 13-release-2.0
   * - rec1125
     - the grade's ECO check with each marker confirmed in its own window (``grade/eco_confirm.tcl``) on rel3's third ECO attempt of release 2.0; 0 of 2 markers confirmed, check passed
     - 87,241
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (156 rerouted nets)
     - 11,160
     - 13-release-2.0
   * - rel4
     - all three releases from an empty build folder at f8de64d; releases 1.0 and 1.1 rebuilt byte for byte and signed off again with their own checks and views, release 2.0 built through its ECO (15 cells, second attempt passed) and final stage, its sign-off failed only on the four pending rows that the commit still listed
     - 87,929 (2.0)
     - 0 (+56.9, 2.0 sign-off)
     - 0
     - +12.1 (2.0, FF, both modes)
     - 0
     - 0
     - 11,213 (2.0)
     - 13-release-2.0
   * - dev1125e
     - rel4's release 2.0 at 3279b47 (pending rows dropped, rel4's figures recorded): SIGNOFF PASS lce-1125 (29, and 29 with ``--release``), own checks, views and picture
     - 87,929
     - 0 (+56.9)
     - 0
     - +12.1 (FF, both modes)
     - 0
     - 0
     - 11,213
     - 13-release-2.0
   * - dev1125f
     - release 2.0's ECO and finishing stages rerun at 0193031 (check with the confirmation) on rel4's route database; 2 of 2 markers of attempt 1 confirmed, attempt 2 passed; ECO database, final netlist and DEF byte for byte rel4's
     - 87,929
     - 0 (+41, final stage)
     - 0
     - +12 (final stage)
     - 0
     - 0 (79 rerouted nets)
     - 11,213
     - 13-release-2.0
   * - rep1
     - the three releases from the repaired RTL at 858f4ea; stopped in routing after the grade's clock stage left +5.2 ps on ``st_out_tready`` to ``u_aligner.run_ready_reg``
     - 86,771 (2.0)
     - 0 (+5, clock stage)
     - 0
     - +15 (clock stage)
     - not run
     - not run
     - 11,107 (2.0)
     - 14-resynchronization
   * - rep2
     - the three releases from 08280f0: release 1.0 to its final stage (sign-off at 5f9c266: SIGNOFF FAIL lce, electrical, scan-enable slew 0.334 ns), release 2.0 through its ECO, release 1.1's functional ECO stopped
     - 85,443 (1.0), 90,303 (2.0)
     - 0 (+66.1 sign-off 1.0; +13 route 2.0)
     - 0
     - +8.1 (1.0); +12 (route 2.0)
     - 0
     - 0
     - 10,974 (1.0), 11,446 (2.0)
     - 14-resynchronization
   * - fix10
     - release 1.0's ECO and finishing stages rerun on rep2's database at c11150b (scan-enable repair): SIGNOFF PASS lce (28, ``--record``), own checks, views with every chain pin timed
     - 85,445
     - 0 (+66.9)
     - 0
     - +8.1 (FF, both modes)
     - 0
     - 0 (29 rerouted nets)
     - 10,974
     - 14-resynchronization
   * - r30
     - the three releases from 556b7cc: release 1.0's first sign-off failed the clock-pin slew (61.1 ps at TT); after the ECO's clock pin buffers SIGNOFF PASS lce (28, ``--record``) and SIGNOFF PASS lce-1125 (28, ``--record``); release 1.1's functional ECO stopped
     - 85,023 (1.0), 89,080 (2.0)
     - 0 (+82.7 sign-off 1.0; +45.7 sign-off 2.0)
     - 0
     - +5.6 (sign-off 1.0); +12.1 (sign-off 2.0)
     - 0
     - 0 (13 rerouted nets 1.0, 62 in 2.0)
     - 10,904 (1.0), 11,318 (2.0)
     - 15-reset-edge
   * - r31
     - one ``make signoff SIGNOFF_RELEASE=1`` at 17f1adf over r30's build folder: release 1.1's functional and timing ECO on release 1.0's database (687 cells, second routing attempt passed), release 2.0's ECO rebuilt byte for byte; SIGNOFF PASS lce (28 and 29 with ``--release``), lce-eco (29 and 30), lce-1125 (28 and 29)
     - 85,023 (1.0), 85,710 (1.1), 89,080 (2.0)
     - 0 (+82.7 1.0; +20.2 1.1; +45.7 2.0, sign-off)
     - 0
     - +5.6 (1.0); +10.3 (1.1); +12.1 (2.0)
     - 0
     - 0 (2,988 rerouted nets in 1.1's functional ECO)
     - 10,904 (1.0), 10,986 (1.1), 11,318 (2.0)
     - 15-reset-edge
