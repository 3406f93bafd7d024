The ECO reroute (ecodiag, ecotest6 to ecotest9)
================================================

The ECO stage repairs timing on the extracted routed database and reroutes what the repair
changed. Its reroute had never completed: in ecotest5 (``08-release.rst``) the detailed router
stopped in its third iteration on a pin without an access point (DRT-1231) of a net that the ECO
had not touched. Every run below starts from the routed database of r5 (the closing routing,
the same file as rel1's) with ``ECO_HOLD_MARGIN=12``, which makes the repair add 18 hold buffers
(``BUFx2``) that the closing database does not need, so that the reroute has work to do. Each run
used 8 threads.

Cause
-----

Run ecodiag replayed ecotest5's repair and read the router's own markers.

* ``drt::check_drc`` around each of the 18 new cells (3 um to the sides, one row above and below)
  found no violation on the routed database and none after the new cells were placed with every
  wire still in place. Placement was not the cause.
* With the 172 rerouted nets (the new cells' nets and those of every cell within 1 um of them),
  the router worked over the whole block: iterations 0 and 1 took 12.6 minutes each at 26 GB,
  as in a full route, and left 460 and then 221 violations. Of the 221, 210 named a clock net
  (``clknet_*`` or a gated clock) that the ECO had not touched, 184 of them against VDD or VSS
  on M1 or M2. The router marks the existing wires of those nets, which carry a non-default
  rule, where the full route had left none, and the marks stayed from iteration 0 to 1.
* From iteration 2 on, the router rips up the nets around each marker. The pin at which it
  stopped, ``transport_state[75]_reg/SE``, is on net ``net3991``, which was not among the 172
  rerouted nets. The router stopped at the same pin in the same place in a second run.

So the router was rerouting the untouched parts of the block, not the ECO's nets. The fix holds
every untouched wire out of its reach.

Fix
---

The ECO stage now runs in three sessions (``flow/lce/eco.tcl``, ``eco_route.tcl``,
``eco_check.tcl``):

1. The repair session locks every unchanged cell, repairs, legalizes the new and resized cells,
   and drops the wires of every net whose pins changed and of every net whose M1 to M3 wires
   cross a new, resized or moved cell. It then runs the incremental global route and
   ``pin_access``, and saves the database.
2. The routing session makes every other signal net special and gives it its own wires as
   special wiring. The router never rips up a special net, reads its special wiring as fixed
   shapes and routes only the regular nets. Because the router destroys every regular wire that
   it did not write, each held wire is detached while it runs and attached again after; the
   session then checks that each held wire is back with its length and count of entries, and
   that every rerouted net has a wire.
3. The check session reads the result with every net regular and runs ``drt::check_drc`` over
   each rerouted net's extent and 1 um around. A violation that names a rerouted net fails the
   attempt and releases the held nets in it, and the next attempt (``ECO_ATTEMPTS``, 3 by
   default) reroutes them as well. Only a checked database becomes ``5_eco.odb``.

Each step answered a failure of the trial before it:

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - prototype (ecodiag)
     - untouched nets made special, wires kept as regular wires
     - the router crashed writing access points (``updateDbAccessPoints``) after pin access
       inside ``detailed_route``; with ``pin_access`` in the repair session it routed in 3.5
       minutes, but destroyed all 88,193 held wires
   * - ecotest6
     - held wires copied and attached again after routing; 172 rerouted nets
     - routed with 0 violations by the router's count, but ``check_drc`` around the new cells
       found 361 violations, every one between a held and a rerouted net (240 shorts, 149 of them
       on M2): the router does not read the regular wires of a special net
   * - ecotest7
     - held wires given to the router as special wiring; only the 36 nets whose pins changed
       rerouted
     - one short on M2 stayed from iteration 2 on: a held clock leaf net
       (``clknet_leaf_25_...gate[3].u_clock_gate.gated_clk``) crosses the new buffer
       ``hold12261`` where its pin is reached. The run, at 64 iterations, was stopped by hand
       after 9; a rerun of its routing session held to 4 iterations ended on the session's
       guard (``the ECO routing left 1 violations``)
   * - ecotest8
     - nets whose M1 to M3 wires cross a new cell rerouted too (38 more, 74 in all)
     - 0 violations in 188 s, but ``check_drc`` found a corner spacing on M2 between a rerouted
       and a held net (``net3491``, ``_055108_``) that the router had not counted
   * - ecotest9
     - the check session and its release of held nets
     - see below

ecotest9
--------

Run ecotest9 is ``ECO_HOLD_MARGIN=12 make eco BUILD_DIR=build/flow/ecotest9 NUM_THREADS=8`` on
r5's routed database, with the scripts as commit 7648178 holds them, except that the check at
first counted every marker, as told below, and the records then named the timing before the
repair ``setup_ps`` and ``hold_ps`` (now ``before_setup_ps`` and ``before_hold_ps``). The repair
added the same 18 buffers, and the repair session chose 74 nets: 36 whose pins changed and 38
whose wires crossed a new buffer.

.. code-block:: text

   attempt 1  Holding 88291 nets and routing 74; 10 s to hold them
              violations by iteration 65, 2, 0; 2 min 47 s, 9.8 GB peak
              Checked 74 rerouted nets: 2 violations
                Corner Spacing: net:_055102_ net:net3491 at (24.0170, 63.3420) - (24.0340, 63.3600) on Layer M2
                Corner Spacing: net:_055108_ net:net3491 at (25.3130, 62.2620) - (25.3300, 62.2800) on Layer M2
   attempt 2  Rerouting 2 more nets that the check released: _055102_ _055108_
              Holding 88289 nets and routing 76; 11 s to hold them
              violations by iteration 61, 2, 0; 2 min 40 s, 9.8 GB peak
              Checked 76 rerouted nets: 0 violations
   ecotest9 stage=eco cells=87706 ... eco_cells=18 eco_nets=74 held_nets=88289 released_nets=2
            eco_route_s=169 drc=0 eco_check=76
   ecotest9 stage=final cells=87706 ... setup_ps=39 hold_ps=12 stage_spread_ps=67 fanout_max=11

The repair session took 5 minutes, each routing session about 3.5 and each check about 4.5 at
8 threads; the whole stage with its two attempts took 22 minutes. The router's peak was 9.8 GB,
against 26 GB in the whole-block routing of ecotest5.

The check as first written counted every marker in its windows, and attempt 1 ended with 21:
the two above and 19 that named only held nets (min width and end-of-line marks on shapes that
the window cuts, and corner spacings between held nets). The make run had released 16 held
nets and begun attempt 2 when it was stopped. The check now counts only a marker that names a rerouted net; it was run again on attempt 1's
database with that rule (the two markers above, which replaced the 16 in the release list), and
attempt 2 and its check were then run by hand with the same scripts. The rule is sound: the 31 markers that the check's windows hold
after attempt 2, none of which names a rerouted net, are exactly the 31 that ``check_drc``
reports in the same windows on the routed database before the ECO.

The finishing script (``flow/lce/finish.tcl``, as ``make final`` runs it) and then ``signoff
run`` with r5's synthesized netlist, on the result:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 833 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=11175 wire_length_um=3.707e+05 power_mw=100.67 setup_slack_ns=0.040471 hold_slack_ns=0.012004 ...
   SIGNOFF PASS lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hold rose from +6.3 ps to +12.0 ps at FF, as the 12 ps margin asked, and setup was +40.5 ps
(+40.3 ps in rel1). Sign-off's layout deck samples 60 of the die's 297 windows; 8 of the 18 new buffers lie
in the windows that it drew. The router's check in the ECO stage covers every rerouted net.

The closing database
--------------------

Run rel1eco is ``make eco final NUM_THREADS=6`` at commit 7648178 in the clone of rel1, on rel1's
routed database. The repair found nothing (``eco_cells=0``), the routing and check sessions said
``The ECO changed no cell``, and the final netlist and DEF have the same MD5 sums as rel1's
(``84d34106...`` and ``a3289802...``).

Guards and their failures
-------------------------

The routing session stops if the router wrote a wire on a held net, if a held wire comes back
with another length or count of entries, or if a rerouted net has no wire. ``make
demo-eco-guards`` spoils nets of a routed database in each of these ways and passes only when
each guard fails; on r5's routed database it printed ``demo_eco_guards PASS: 3 of 3 guards failed
on their bad inputs``, and with the length check taken out of a copy of ``eco_lib.tcl`` it
printed ``demo_eco_guards FAIL: 2 of 3 guards failed on their bad inputs``. The violation guard
of the routing session stopped the rerun of ecotest7, and the check session failed attempt 1 of
ecotest9.

These guards moved into ``flow/lce/eco_lib.tcl`` after ecotest9. The routing session of the
refactored scripts, run again on ecotest9's attempt 2 (same database, same released nets, 8
threads), wrote a database with the same MD5 sum as attempt 2's (``0c46552c...``).
