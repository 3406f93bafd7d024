# lce: lag correction engine

`lce` removes detector lag and ghosting from the pixel stream of a 4,096 x 4,096 dynamic flat-panel
X-ray detector. For each pixel it subtracts the charge released by three trap classes, writes the
corrected pixel east to the image chain and writes the updated trap state east to the memory fabric.
Two correction lanes take one pixel each per cycle at 1.0625 GHz, which is 2.125 Gpixel/s. The block
is flat ASAP7 with nine SRAM macros, an AHB-Lite register slave on its own 250 MHz clock, and full
scan on 16 chains. Release 2.0 is the same block closed at 1.125 GHz (888 ps) for a 64 frames/s
mode of the panel, implemented afresh from synthesis. Its database from release run rel4 passes
sign-off, its own checks and its view check at commit 3279b47, but no single release run has yet
signed off all three releases at one commit (see Status).

![Layout of lce, coloured by unit](doc/images/lce_layout.png)

The picture shows the final layout of release 1.0 (run rel1), drawn by `make picture`
(`scripts/draw_layout.py`). The nine macros stand flush against the north edge: the pixel buffer and parameter memories in the
west, the write-back banks in the east. The two lanes fill the middle and the south, and the aligner
and register interface sit near their pins on the west and south edges.

## Targets and results

Release 1.0 is commit 718b141 (tag `v1.0`) and its figures come from run rel1: `make signoff` from
a clean checkout in an empty build folder, with its whole sign-off run and the project's own checks
on the same database (`runs/08-release.rst`). Release 1.1 is the functional ECO of
`eco/rtl.patch` on that database, and its figures come from run rc2 (`runs/12-release-1.1.rst`):
a clean clone in an empty build folder, release 1.0's stages at commit 839452f and then `make -j2
signoff SIGNOFF_FLAGS=--record` at commit a29a260, with the same stage inputs, followed by both
runs with `--release`. rc2 rebuilt release 1.0's routed database and final netlist byte for byte
as rel1 built them, and release 1.1's as the earlier release run rc1 built them. Release 1.1's own
checks and views ran on rc2's database at commit b2b8439.

Release 2.0's figures come from run dev1125e (`runs/13-release-2.0.rst`): the database that the
release run rel4 built from synthesis at commit f8de64d, signed off (a run that compared its
figures with `runs/signoff.csv`, then one with `--release`), checked and written out as views at
commit 3279b47, which drops the pending rows
under which rel4's own sign-off of it failed. The Met column gives 1.x / 2.0.

| Target | Specification | Release 1.0 (rel1) | Release 1.1 (rc2) | Release 2.0 (rel4 at f8de64d, signed off at 3279b47 as dev1125e) | Met (1.x / 2.0) |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps; 888 ps for 2.0 | +40.3 ps worst slack (func, SS) | +42.1 ps (func, SS) | +56.9 ps (func, SS; `st_in_tvalid` into the aligner) | yes / yes |
| Hold at SS, TT and FF, both modes | 0 ps or more (1.1: 10 ps at FF, for flat timing at the chip); 2.0: 10 ps at FF | +6.3 ps worst (FF, func and shift) | +11.7 ps worst (FF, shift; +11.9 ps func) | +12.1 ps worst (FF, func and shift; lane registers that the ECO repaired) | yes / yes |
| Fabric clock | 4.0 ns, asynchronous | timed, crossings bounded to 0.941 ns | the same, with the zero pixel count's crossing listed | timed, crossings bounded to 0.888 ns | yes / yes |
| Throughput | 2.1 Gpixel/s or more; 2.0: 2.2 Gpixel/s at 1.125 GHz | 2.1233 Gpixel/s (45,056 pixels in 22,546 cycles, `+test=workload`) | 2.1233 Gpixel/s (45,056 pixels in 22,546 cycles, patched `+test=workload`) | 2.2482 Gpixel/s (the same pixels and cycles at 1.125 GHz) | yes / yes |
| Latency | 19 cycles at most, identical | 17 cycles for all 26,534 pairs admitted while `st_out_tready` was high (`make check-latency`) | 17 cycles for all 26,534 pairs (`make eco-checks`) | 17 cycles for all 26,534 pairs (`make grade-checks`) | yes / yes |
| Stage balance | 94 ps; 2.0: 89 ps | 67.0 ps, L3 74.9 ps to L9 141.9 ps (`make check-stage-balance`) | 70.8 ps, L3 71.2 ps to L9 142.0 ps | 23.7 ps, L4 80.2 ps to L12 103.9 ps | yes / yes |
| Lane register fanout | 24 loads | 11 loads (`make check-fanout`) | 11 loads | 10 loads | yes / yes |
| SLVT share | 28% of cells | 0.28% (`make check-slvt`) | 0.28% of 88,388 cells | 1.63% of 87,929 cells | yes / yes |
| Clock-pin slew at TT | 60 ps | 32.9 ps (at `scan_lockup_2_1`), 0 of 10,394 pins over | 36.7 ps | 22.0 ps worst, 0 pins over (sign-off `clocks` passed) | yes / yes |
| Clock trees | port registers within 5% or 30 ps of the mean | clk port skew 22.4 ps at SS (mean arrival 269 ps), hclk 3.2 ps (113 ps) | port registers within the limit at every corner (sign-off `clocks` passed) | port registers within the limit at every corner (sign-off `clocks` passed); slowest register edge 28.7 ps at SS | yes / yes |
| Static IR drop | 3% per rail; 2.0: SRAM power 4.24 and 2.65 mW | 0.98% (6.8 mV), SRAM power as specified | 0.98% (6.8 mV) | 1.03% (7.22 mV) | yes / yes |
| Scan | 16 chains, balanced within one flop | 16 chains of 649 and 650 flops, every chain shifts (`make check-scan`) | 16 chains of 654 and 655 flops, every chain shifts | 16 chains, 10,468 flops, every chain shifts | yes / yes |
| Slew and capacitance | the library's limits (0.32 ns slew) | passed (sign-off `electrical`) | passed | passed (sign-off `electrical`) | yes / yes |
| Scan ports buffered | a buffer at every port | 0 ports without one | 0 ports without one | 0 ports without one | yes / yes |
| Outline | 2.5:1, 54% starting utilization; 2.0: release 1.1's outline, macros and pins | 265.626 x 106.110 um core (2.503:1), 54.0% | unchanged (the ECO keeps the outline and pins) | unchanged (265.626 x 106.110 um core) | yes / yes |
| Die area | 28,900 to 29,100 um2 | 267.786 x 108.270 um, 28,993 um2 | 28,993 um2 | 28,993 um2 | yes / yes |
| Cells | about 78,000 synthesized (corrected from 50,000), at most 100,000 placed | 78,470 synthesized, 87,688 placed | 78,005 synthesized, 88,388 placed | 78,005 synthesized, 87,929 placed | yes / yes |
| ECO | cells added only, none moved or removed |  | 700 cells added, 0 moved, 0 removed, 0 resized, 2,775 nets rerouted by sign-off's count (`nets_rerouted`, `frozen` passed) | none (implemented from synthesis) | yes / - |
| DRC, LVS, routing | no error beyond a stock block's | clean | clean | clean (sign-off); the ECO check passed on its second attempt | yes / yes |
| Coverage, mutants | 90%, 85% and 70% | 100% lines and branches, 100% and 95% of mutants | 100% lines and branches, 100% and 95% of mutants (`ci-function-eco`) | release 1.1's design and bench (`ci-function-eco`) | yes / yes |
| Power |  | 100.7 mW at TT on the workload, 56.9 mW of it SRAM (estimate) | 100.75 mW at TT on the workload, 56.9 mW of it SRAM (estimate) | 106.2 mW at TT on the workload at 888 ps, 60.3 mW of it SRAM (estimate); leakage 1.228 mW (1.1: 1.215 mW) |  |

The planned size of 50,000 cells was an early estimate. Two lanes are the setting nearest it, since
the block grows in whole lanes of about 26,500 cells: 77,527 cells with two lanes in the first
synthesis (run r1), of which 53,076 are the lanes, and about 104,000 with three. Nothing is padded
or cut to meet the estimate. The specification gives the breakdown under "Data flow".

## Status

### Release 1.0

Release 1.0 is commit 718b141 (tag `v1.0`), and the block is signed off. A clean checkout of it
rebuilt every result in run rel1, to GDS with the ECO stage and the hand-off views. Its sign-off run
with `--record` ended `SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`, and the run with the release bars (`--release`) ended
`SIGNOFF PASS lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
The function step of 718b141 fails in CI, because it ran the goals, and the locked die-area goal
needs a routed database that CI does not build. Later commits leave the goals to whole sign-off
runs. Release 1.0's RTL, bench and flow scripts are unchanged since, and run rc0 rebuilt its
routed database and final netlist byte for byte from an empty build folder, and so did run rc2
(`runs/12-release-1.1.rst`). In rc2 its sign-off runs ended `SIGNOFF PASS lce: 28 passed` with
`--record` and `SIGNOFF PASS lce: 29 passed` with `--release`, and its own checks, the mutant
proof, the random-start bench and the view check passed. Run rel2 rebuilt it byte for byte once
more at commit 8f54e14, and its sign-off ended `SIGNOFF PASS lce: 27 passed` with `--record`
and `SIGNOFF PASS lce: 28 passed` with `--release`, with `lock` not applicable (see Open points);
its own checks, the mutant proof, the random-start bench and the view check passed again
(`runs/13-release-2.0.rst`). Run rel3 rebuilt it byte for byte at commit 866870c, and its
sign-off ended `SIGNOFF PASS lce: 28 passed` with `--record`, which wrote the same figures into
`runs/signoff.csv`, and `SIGNOFF PASS lce: 29 passed` with `--release`, with the lock compared
in both; its own checks, the mutant proof, the random-start bench and the view check passed. Run
rel4 did the same at commit f8de64d (`SIGNOFF PASS lce: 28 passed` and `29 passed`, the lock
compared, own checks, proof, random-start bench and views passed).

The RTL was frozen at commit 1668e70 and is now locked with the bench. Timing figures that touch
the SRAMs rest on their typical-only views with a 10% derate, and SRAM power is the specified
estimate. The one surviving mutant (`rtl/lce_param_fetch.sv`, the request load condition
inverted) is proved equivalent under the register bridge's protocol by `make prove-mutants`
(`tests/formal/README.rst`). The project's own checks and their failure demonstrations are
described in `tests/checks/README.rst`.

### Release 1.1

Release 1.1 adds the ZERO_PIXELS register (0x0014) and raises the ID to version 2. The change is a
patch to a copy of the RTL and the bench (`eco/`), resynthesized as the reference of equivalence
and implemented on release 1.0's routed database by adding cells only (`runs/11-eco-zero-pixels.rst`).
Release 1.1 is tag `v1.1`, and it is signed off in run rc2 from an empty build folder: `signoff run
signoff/lce_eco.toml --record` ended `SIGNOFF PASS lce-eco: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record`, and the run with the release bars ended `SIGNOFF PASS lce-eco:
30 passed; not applicable: antenna, rebuilt, levels, faults`. Sign-off judged equivalence to the
resynthesized patched RTL, the frozen layout (700 cells added, none moved, removed or resized),
the new crossing, gate-level simulation of the patched bench, DRC, LVS, routing, electrical, setup
(+42.1 ps) and hold (+11.7 ps at FF in both modes, against the 10 ps that a hard macro keeps for
flat timing at the chip). In the same run release 1.0 passed again, with `--record` (28 passed)
and with `--release` (`SIGNOFF PASS lce: 29 passed`). On rc2's database of release 1.1, `make
eco-checks` passed every own check (latency, stage balance, lane fanout, SLVT share, four-state
simulation of the patched RTL and the final netlist, shift through all 16 chains, the clock-tree
report and the slew on the 18 clock leaves that the ECO loaded, 36.7 ps at most at TT), the full
count range (`+test=zero_full`, COUNT 2^24) passed, and `make eco-handoff` wrote the views and
their check passed. `make signoff` itself stopped in rc2 after release 1.1's sign-off had
passed, because two sub-makes built the patched bench at once; `eco-signoff` now runs them one
after another, and the checks ran at that commit (`runs/12-release-1.1.rst`).
Run rel2 rebuilt release 1.1's databases byte for byte from an empty build folder at commit
8f54e14, and a second `make eco-signoff SIGNOFF_RELEASE=1` in the same folder finished it: its
sign-off ended `SIGNOFF PASS lce-eco: 29 passed` with `--record` and `SIGNOFF PASS lce-eco: 30
passed` with `--release`, and its own checks, the full count range and the view check passed
again (`runs/13-release-2.0.rst`). Run rel3 rebuilt release 1.1 byte for byte at commit
866870c, and its sign-off ended `SIGNOFF PASS lce-eco: 29 passed` with `--record` and `SIGNOFF
PASS lce-eco: 30 passed` with `--release`, with the lock compared in both; its own checks, the
full count range and the view check passed. Run rel4 rebuilt it byte for byte again at commit
f8de64d (synthesis, route, ECO and final netlist as rel3) with the same two sign-off results, own
checks, full count range (`ZERO_PIXELS 07000000 after frame 131`) and views.
The trial eco1 had failed sign-off on electrical (the read flag at 54 fF, 0.67 ns of slew on the
hold bus) and routing (one M2 end-of-line keep-out beside a new flop), which the flow now avoids by
buffering the ECO's own long nets and rerouting held wires near new cells.

![Cells that the ECO of release 1.1 added](doc/images/lce_eco_cells.png)

The picture (`make eco-picture`, `scripts/draw_eco.py`, from the final DEFs of both releases;
rc1 and rc2 drew the same file) shows the 700 cells that the ECO added, enlarged so that they show at this scale, over
release 1.0's cells in grey. The count and hold registers sit at the output stage in the east, the
fabric register beside the register slave in the south-west, and the patched logic and the buffers
of the long nets lie along the path between them. The hold buffers of shift mode are spread over
the restitched chains. No cell of release 1.0 is gone from the DEF.

### Release 2.0

Release 2.0 is release 1.1's function closed at 1.125 GHz, from synthesis of the patched RTL in
its own build folder (`build/lce_1125/`), with release 1.1's outline, macro placement and pins,
its own constraints (`constraints/lce_1125.func.sdc`), settings (`grade/settings.tcl`), design
file (`grade/design.json`) and sign-off configuration (`signoff/lce_1125.toml`, which includes the
locked `signoff/lce_1125.limits.toml`). Its database from rel4 is signed off at commit 3279b47
(run dev1125e); what a release run still has to show is at the end of this section.

The first release run, rel2 (commit 8f54e14), rebuilt releases 1.0 and 1.1 byte for byte, and
release 2.0's sign-off failed on hold at FF (-12.8 ps from `rst_n` in the shift mode, +2.2 ps on
the `st_in_*` port registers against the 10 ps goal), on the clock-pin slew of the reset
synchronizer's first stage (116 ps at TT, 62 um from its clock leaf) and on one scan-enable net's
slew at the lanes' clock gates (0.345 ns against 0.32 ns); setup (+79.8 ps), DRC, LVS, routing,
equivalence, gate-level simulation, IR drop and the throughput goal passed. Its own checks and
views passed on that database, and the grade's LEF is byte for byte release 1.1's.

`grade/repairs.tcl` answers the three causes where the full router still routes what it
changes: the far register's clock pin moves to the nearest leaf in the clock stage, before the
shift hold repair, the scan-enable tree is sized and split and the input ports are repaired to
25 ps of hold in the route stage, before detailed routing, and the ECO stage repeats all three
with its own limits (75 ps, 20 ps). A first try of these repairs in the ECO stage alone
(dev1125b) rerouted 806 nets and failed the stage's own check of the rerouted nets.

The second release run, rel3 (`make -k -j3 signoff SIGNOFF_RELEASE=1` on a clean clone of commit
866870c in an empty build folder, with the lock folder beside it), rebuilt releases 1.0 and 1.1
byte for byte and signed them off again, with their own checks and views, in 5 h 19 min. Release 2.0's ECO there added 30 hold buffers
and rerouted 151 nets, and each of its three routing attempts ended with no violation by the
router and a failed check: the last two left the same two markers (an end-of-line keep-out and a
minimum width on M3 between `net5586` and `net7543`, both rerouted) that the router passes and
`check_drc` does not, and that a try without the router's patches (exp1125) left as well. So rel3
made no final database of release 2.0 and did not sign it off.

To see what the repairs fixed, run dev1125d took rel3's database of release 2.0 with the third
attempt's routing, which the flow would not hand on, through the finishing stage, sign-off and
the own checks at commit 9de6e8e. Sign-off ended `SIGNOFF FAIL lce-1125 (not signed off): 26
passed; failed: slack, goals, record`. The clock-pin slew (23.0 ps at TT) and the scan-enable
slew now pass, and so do DRC, LVS, routing, equivalence, gate-level simulation, crossings, IR
drop (1.03%), the clock trees and the throughput goal; setup is +48.0 ps at SS, 31.8 ps less than
rel2's, the cost of the port hold buffers on `st_in_tvalid`. Two holds at FF stay short: -2.47 ps
from `rst_n` in the shift mode, whose moved register's leaf still clocks it 45 ps after sign-off's
port reference, while the shift session repaired the port to 15 ps against a reference 11 ps
later than sign-off's, and +8.0 ps at the write data of a write-back SRAM in the functional mode,
which the ECO had repaired to 12 ps in its own timing. `record` fails until a release run records
release 2.0's figures. On the same database `make grade-checks` passed every own check
(latency 17 cycles, stage balance 21.6 ps, fanout 10, SLVT 1.48%, four-state, 16 chains of 10,468
flops, and the clock-tree report, whose slowest register edge is now 30.1 ps at SS). No views
were written from it.

Commit f8de64d set the third try's margins from two trials on rel3's databases
(`runs/13-release-2.0.rst`, hold1125 and rep1125): the clock stage's shift session repairs the
input-port paths to 35 ps, the route stage the port paths to 36 ps and the SRAM input pins to
28 ps, and the ECO the SRAM pins to 16 ps, each keeping 40 ps of setup slack on the paths it
lengthens (without that guard the port repair took the `st_in_tvalid` paths from 21.8 to 6.9 ps
in the trial). The same commit lets an ECO with nothing to route run without the route lock.

The third release run, rel4 (`make -k -j3 signoff SIGNOFF_RELEASE=1` on a clean clone of commit
f8de64d in an empty build folder, with the lock folder beside it), built release 2.0 from
synthesis. The route stage's margins left the ECO no port path and no SRAM pin to repair: it
added 15 hold buffers on registers and rerouted 77 nets, its first routing attempt failed the
check on two corner spacings against held nets, and the second, with those nets released,
passed. Sign-off of release 2.0 with `--record` then ended `SIGNOFF FAIL lce-1125 (not signed
off): 26 passed; failed: slack, goals, record`, each failure reading `nothing fails under the
pending row ...: remove the row`: the release commit still listed dev1125d's four failures in
`signoff/pending`. Every measured item passed: setup +56.9 ps at SS, hold +12.06 ps at FF in
both modes, clock-pin slew 22.0 ps, IR drop 1.03%, DRC, LVS, routing, equivalence and
gate-level simulation. `make` then skipped release 2.0's own checks and views, which follow a
passing sign-off, and finished releases 1.0 and 1.1.

Commit 3279b47 drops the four rows and takes the 16 figures that rel4's `--record` run wrote for
release 2.0 into `runs/signoff.csv`. Run dev1125e, a clone of that commit with rel4's build
folder of release 2.0 copied in (no stage reruns), signed that database off: `SIGNOFF PASS
lce-1125: 29 passed` with the figures compared, and `SIGNOFF PASS lce-1125: 29 passed` with
`--release`. On the same database `make grade-checks` passed every own check (latency 17 cycles,
stage balance 23.7 ps against 89 ps, fanout 10, SLVT 1.63%, four-state, 16 chains of 10,468
flops, the clock-tree report with its slowest register edge at 28.7 ps at SS), and `make grade-handoff`
wrote its views, whose check passed, with an `lce.lef` byte for byte release 1.1's.

Commit 4d8a25f makes the grade's ECO check confirm each marker in a window of its own
(`grade/eco_confirm.tcl`). The two markers that stopped rel3 show in the windows of four large
rerouted nets and not in those of the two nets that they name, nor in the router's own count;
confirmed in their own windows, neither comes back (run rec1125), while a short laid over a
routed wire is confirmed and fails the check (`make grade-demo-eco-confirm`). rel4 ran before
this commit; its checks of release 2.0's ECO found no such marker in the attempt that passed.
Rerun with the confirmation at commit 0193031 on rel4's route database (dev1125f), the ECO
confirmed both markers of its first attempt, passed in the second and gave rel4's ECO database,
final netlist and DEF byte for byte.

So release 2.0 is closed at 1.125 GHz on rel4's database, and its sign-off, own checks and views
pass at commit 3279b47. Still open: one uninterrupted `make signoff` on a clean clone of a commit
without those pending rows, which rebuilds and signs off all three releases. rel4 ran 4 h 10 min
(13:21 to 17:31 UTC), 1 h 9 min less than rel3, in part because release 1.0's ECO no longer
waited 53 min for the route lock; a run of about that length at the landed commit is the next
step.

![Layout of release 2.0, coloured by unit](doc/images/lce_1125_layout.png)

The picture shows the final layout of release 2.0 from rel4, which dev1125e signed off, drawn by
`make grade-picture` (`scripts/draw_layout.py`); rel2's and dev1125d's final layouts had the same
placement of every unit. The macros stand where release 1.1 has them. The placer
put lane 1 under the parameter memories and the write-back banks in the north, lane 0 along the
south, the write-back logic in the east beside its banks and the aligner in the west beside the
stream pins.

### Open points

`signoff/pending` lists no item: every sign-off run of the three releases on their current
databases passes. These points stay open:

- No single release run has yet rebuilt and signed off all three releases at one commit. rel2
  stopped at release 2.0's failed sign-off, rel3 made no final database of release 2.0, and rel4
  built every database that passes now, but its sign-off of release 2.0 failed on the pending
  rows that its commit (f8de64d) still carried, so release 2.0's sign-off, own checks and views
  at 3279b47 ran on rel4's database in a second folder (dev1125e). The tag `v2.0` is not set.
- The grade's ECO check confirms each marker in a window of its own since commit 4d8a25f, after
  rel4, so the release run that is still open reruns release 2.0's ECO stage. Run dev1125f did
  that at commit 0193031 on rel4's route database: both markers of the first attempt were
  confirmed, the second attempt passed, and the ECO database, final netlist and DEF came out byte
  for byte rel4's. Why `check_drc` reports markers in some windows and not in others was not
  traced.
- The margins of `grade/repairs.tcl` rest on offsets read on rel2, rel3 and dev1125d (sign-off
  reads ports about 10 ps and SRAM pins 4 ps below the flow's own timing); they are not derived
  from the timers, and why the flow's reference register for the port delays differs from
  sign-off's was not traced.
- In rel2 the `lock` check was not applicable in the sign-off runs of releases 1.0 and 2.0,
  because the clone had no lock folder beside it when they started. In rel3 and rel4 every
  sign-off run compared the lock.
- The project's clock-slew check (`check-clock-slew`) reads the SDC only, for a clock-path limit
  that would hide slow edges. The slew at every clock pin is sign-off's `clocks` check, which
  found the 116 ps pin of release 2.0 that the own checks passed in rel2.
- The synthesis target reaches no ABC command. `flow/lce/synth.tcl` passes the period to `abc
  -D`, but its ABC script holds no `{D}`, so the mapping is the same at every period, and release
  2.0's netlist is release 1.1's byte for byte. Changing the script would change the synthesis
  input of releases 1.0 and 1.1.
- `runs/signoff.csv` holds release 2.0's figures from rel4's run with `--record`, which failed
  only on the pending rows; dev1125e's run compared the same database against them.
- The ECO stage's check of rerouted nets takes each net in a window of its own, about 3 to 5 s a
  net: 13 minutes for the 147 nets of rel2's ECO of the grade, about 40 for the 806 of dev1125b,
  11 to 14 for the 152 to 156 of rel3's attempts and about 6 for the 77 and 79 of rel4's, beside
  other runs.
- The SRAMs have typical-only timing views (a 10% derate stands in at SS and FF), and SRAM power
  is the specified estimate.
- The one surviving mutant of release 1.0 is settled by the project's own proof
  (`make prove-mutants`), not by a test.
- The view check (`scripts/check_views.py`) compares the Liberty views with flat timing from the
  same OpenSTA that wrote them, so it cannot see an error that both share.
- Release 1.1's ECO check by tiles fails on violations against held wires, but only lists those
  among rerouted nets alone (`eco_check_own.txt`), since it finds 680 of that kind on release
  1.0's whole routing, which the router and sign-off passed; the last attempt in rc1 and rc2 had
  none of either kind. Sign-off's DRC samples windows.
- Release 1.1 has two counts of rerouted nets. Sign-off's `frozen` check gives 2,775
  (`nets_rerouted`), the nets whose wires in release 1.1's final layout differ from those in
  release 1.0's routed and repaired database (`build/lce/eco/5_eco.odb`, the `[frozen]` start),
  the nets of the 700 added cells included. The functional ECO's log gives 3,166 (`The ECO added
  691 cells and reroutes 3166 nets`), the nets whose wires `eco_function.tcl` removed before its
  first routing attempt: 894 whose pins changed, 691 of them driven by added cells, and 2,272 held
  nets whose M1 to M3 wires cross or pass within 0.2 um of an added cell
  (`runs/12-release-1.1.rst`). The counts differ because the router laid some of those nets along
  their old path again, which sign-off does not count, while sign-off does count the held nets
  that later routing attempts released and the nets of the timing ECO that followed.
- The running count's bit 24 (`u_output_stage.zero_count[24]_reg`) changes no output. A frame
  holds at most 2^24 pixels, so the count reaches 2^24 only with a full frame's last pair, whose
  sum the hold register takes from the adder, and the next frame's first pair starts from 0
  whatever the flop holds. The flop is one of the 76 new ones. It came to light when a mutant
  that drops that bit passed the full-range run (`make demo-eco-bench-full` now drops the hold
  register's bit 24 instead).

CI (`.ci/run` on a clean clone with an empty HOME) passed all 12 steps on commit f8de64d (rel4's
commit) in 1,170 seconds, on commit 0347cf3 in 994 seconds and on commit 54bb867 in 620 seconds,
each at a lower priority beside the release run rel4 or its sign-off runs, and on commit 47eb958,
with the machine otherwise idle, in 609 seconds. The commits after 47eb958 change only this
paragraph.

## Using the repository

You need the installed tools of this machine: yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, SymbiYosys with Z3, Python 3 with pytest, and the `signoff`
command, which is the project's sign-off. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the CI steps one after another: the model tests (`ci-model`), the bench with coverage and mutants (`ci-function`), release 1.1's patched bench with coverage and mutants (`ci-function-eco`, after `make eco-src`), the flow through global placement with its checks in both modes (`ci-flow`), the early sign-off run on the placed database (`ci-early`) and the floorplan check (`ci-floorplan`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | release 1.0's flow stages, each from the stage before; databases under `build/lce/` |
| `make eco-src`, `eco-synth`, `eco-function`, `eco-timing`, `eco-final` | release 1.1: the patched copy of the RTL and bench in `build/eco/src/`, its resynthesis, the functional ECO on release 1.0's routed database, the timing ECO and the finishing stage; databases under `build/lce_eco/` |
| `make adopt-stamps` | stamps the targets that a build folder made before the stamps already holds (see below) |
| `make demo-eco-guards` | the ECO routing session's guards, each on a bad input spoiled from the routed database (`ECO_DEMO_ODB`) |
| `make grade-demo-eco-confirm` | the grade's ECO check, which confirms each marker in a window of its own (`grade/eco_confirm.tcl`), on a short added to a copy of the grade's routed database (`GRADE_DEMO_ODB`); passes only when the check fails with the short confirmed |
| `make demo-eco-bench-full` | the full count range run of release 1.1 on a bench whose hold register drops bit 24, which must fail |
| `make eco-picture` | draws the cells that release 1.1's ECO added over release 1.0's layout |
| `make signoff` | rebuilds the three releases to GDS and signs them off: `release-signoff` runs `signoff run signoff/lce.toml`, the own checks, the mutant proof, the random-start bench and the hand-off views of release 1.0, `eco-signoff` runs `signoff run signoff/lce_eco.toml`, the own checks, the full count range (`eco-bench-full`) and the views of release 1.1, and `grade-signoff` builds release 2.0 and runs `signoff run signoff/lce_1125.toml`, its own checks and its path report, after which `grade-handoff` writes its views; with `SIGNOFF_RELEASE=1` each sign-off run records its figures (`--record`) and a second run applies the release bars (`--release`, into `build/signoff/NAME-release`); `make -j3` runs the releases side by side (set `SIGNOFF_JOBS` to a third of the threads), and detailed routes and ECO routes wait for one another on `build/route.lock` |
| `make grade-synth`, `grade-floorplan`, `grade-place`, `grade-cts`, `grade-route`, `grade-eco`, `grade-final` | release 2.0's flow stages from synthesis of release 1.1's patched RTL, with the stage scripts of release 1.x, `grade/settings.tcl` (888 ps) and the repairs of `grade/repairs.tcl`, which `scripts/grade_insert.py` writes into the grade's copies of the clock, route and ECO stage scripts, and the marker confirmation of `grade/eco_confirm.tcl`, which it writes into the grade's copy of the ECO check; databases under `build/lce_1125/`, at 8 threads (`GRADE_THREADS`) whatever `NUM_THREADS` is |
| `make grade-paths GRADE_PATH_STAGE=place` (or `cts`, `grt`, `final`) | the worst setup path of each group of the closure plan at SS on that stage's database, then the flavour shares and power at TT with the timer's default activity (`build/lce_1125/reports/paths_STAGE.txt`) |
| `make grade-checks`, `make grade-handoff`, `make grade-picture` | the own checks of release 2.0 (stage balance at 89 ps), its views and their check against release 1.1's LEF (`GRADE_LEF_REFERENCE`), and its layout picture |
| `make grade-ci-flow`, `grade-early`, `grade-floorplan-check`, `grade-lock` | release 2.0's CI steps: the flow through global placement with both mode checks, the early sign-off run, the floorplan check and `signoff run signoff/lce_1125.toml --only lock` |
| `make handoff`, `make eco-handoff` | the hand-off views in `build/lce/handoff/` or `build/lce_eco/handoff/` and their check (`doc/integration.rst`) |
| `make checks`, `make eco-checks` | latency, stage balance (94 ps), lane fanout, SLVT share, four-state simulation and scan shift on release 1.0 or 1.1, and for 1.1 the slew on the clock leaves that the ECO loaded (`eco-leaves`; `make demo-eco-leaves` shows it failing) |
| `make prove-mutants`, `make check-random-start` | the mutant equivalence proof and the bench from random start states at five seeds |

CI runs `.ci/run`, which installs what the steps use, writes the patched copy of release 1.1
(`make eco-src`) and then runs four lanes side by side on the machine's 15 cores. The flow lane
runs `ci-flow` at 5 threads, with the checks of the two modes together, and then `ci-early` and
`ci-floorplan` together. The grade's lane runs `grade-ci-flow` at 5 threads (release 2.0's flow
through global placement with the checks of both modes), `grade-lock`, and then `grade-early` and
`grade-floorplan-check` together. The third lane runs `ci-model` and then `ci-function` with 3
jobs, and the fourth runs `ci-function-eco` with 2. Release 2.0's design and bench are release
1.1's, so `ci-function-eco` covers their coverage and mutants. Each step writes its output to
`build/ci/STEP.log`, which is printed whole when the step ends, and a step that fails fails CI.
The goals (throughput and die area) need a routed database, so they are judged by whole sign-off
runs and not in CI. The mutant proof and the random-start bench take 10 to 12 minutes together
and run in `make signoff`.

Each flow stage, the latency bench of `make checks` and each hand-off view is rerun only when the
content of its inputs changes: its scripts, sources and constraints, the settings that its
scripts read (`FLOW_HOME`, `NUM_THREADS`, `ECO_SPEF`, `ECO_HOLD_MARGIN`) and the output of the
stage before it. File dates play no part, so a fresh checkout over a stamped build folder reruns
nothing. `scripts/stamp.py` keeps a stamp for each target in `build/lce/stamps/` with the hash of
every input and of the output that they made. `make -n` prints a `stamp:` line with the reason for
each target that would rerun. A stage whose output comes out byte for byte as before leaves the
stages after it as they are. To force a stage, delete its output or its stamp. Note that a
different `NUM_THREADS` reruns every OpenROAD stage, because the placer and the router can give
another result with another thread count. The kit and the installed tools are not hashed, so
delete `build/lce/stamps/` after you update either.
Release 1.1's stamps lie beside release 1.0's. Release 2.0's lie in `build/lce_1125/stamps/`: its
stage scripts are copied into `build/lce_1125/src/` with `grade/settings.tcl` appended to their
set-up, and that copy, the grade's constraints and `GRADE_THREADS` are inputs of its stamps, so no
input of release 1.0's or 1.1's stages changes with the grade.

A build folder made before the stamps existed has no stamps, and every stage in it would rerun.
Run `make adopt-stamps` once to take its outputs as made from the sources and settings that you
have now. It adopts a target only where no input from the build folder is newer than the target
(as make's dates would have judged), and it names every tracked input that git shows changed
after the target was written, so that you can delete what should rerun. `ADOPT="synth floorplan"`
adopts only the targets named.

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/`, `tests/` | the bit-exact Python model, its tests, the vector file the bench reads, the formal proofs and the project's checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow: synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO, hand-off views |
| `scripts/`, `checks.mk`, `handoff.mk`, `formal.mk` | the project's own checks for targets that `signoff` does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | the specification, the interface description, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
