# lce: lag correction engine

`lce` removes detector lag and ghosting from the pixel stream of a 4,096 x 4,096 dynamic flat-panel
X-ray detector. For each pixel it subtracts the charge released by three trap classes, writes the
corrected pixel east to the image chain and writes the updated trap state east to the memory fabric.
Two correction lanes take one pixel each per cycle at 1.0625 GHz, which is 2.125 Gpixel/s. The block
is flat ASAP7 with nine SRAM macros, an AHB-Lite register slave on its own 250 MHz clock, and full
scan on 16 chains. Release 1.1 adds the ZERO_PIXELS register, and release 2.0 is release 1.1's
function closed at 1.125 GHz (888 ps) for a 64 frames/s mode of the panel. The RTL was repaired
at commit 08280f0, so that each input stream resumes at its own next frame start after a
resynchronization and a frame end or a marker mismatch accepted just before a core reset is still
counted, and at commit 556b7cc, so that no stream port completes a transfer at the edge at which
the core enters reset. Run r31, one `make signoff SIGNOFF_RELEASE=1` at commit 17f1adf, signed off
all three releases on that RTL; the figures of this README come from it.

![Layout of lce, coloured by unit](doc/images/lce_layout.png)

The picture shows the final layout of release 1.0 (runs r30 and r31), drawn by `make picture`
(`scripts/draw_layout.py`). The nine macros stand flush against the north edge: the pixel buffer
and parameter memories in the west, the write-back banks in the east. Lane 1 fills the north and
the middle under the macros, lane 0 the south and the east, the write-back logic lies in the
north-east beside its banks, and the aligner and the register interface sit near their pins on the
west and south edges.

## Targets and results

The table gives the figures of run r31 at commit 17f1adf (`runs/15-reset-edge.rst`). Sign-off
figures are the ones that `signoff run ... --record` wrote into `runs/signoff.csv` (rows `lce`,
`lce-eco` and `lce-1125`); the own checks and the views ran on the same databases in the same run.
Release 2.0's limits differ where the Specification column gives a second figure.

| Target | Specification | Release 1.0 | Release 1.1 | Release 2.0 | Met |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps; 2.0: 888 ps | +82.7 ps | +20.2 ps | +45.7 ps | yes |
| Hold at SS, TT and FF, both modes | 0 ps; 1.1 and 2.0: 10 ps at FF | +5.6 ps (FF) | +10.3 ps (FF, shift) | +12.1 ps (FF) | yes |
| Fabric clock | 4.0 ns, asynchronous | timed, crossings bounded to the core period (sign-off `crossings`, `exceptions`) | as 1.0 | as 1.0, bounded to 0.888 ns | yes |
| Throughput | 2.1 Gpixel/s; 2.0: 2.2 Gpixel/s | 2.1234 Gpixel/s (45,056 pixels in 22,545 cycles, `+test=workload`) | 2.1234 Gpixel/s | 2.2483 Gpixel/s | yes |
| Latency | 19 cycles at most, identical | 17 cycles for all 26,534 pairs admitted while `st_out_tready` was high (`make check-latency`) | 17 cycles, 26,534 pairs | 17 cycles, 26,534 pairs | yes |
| Stage balance | 94 ps; 2.0: 89 ps | 40.5 ps, L1 83.9 ps to L10 124.4 ps (`make check-stage-balance`) | 40.4 ps, L5 84.0 ps to L10 124.4 ps | 30.3 ps, L8 72.8 ps to L12 103.1 ps | yes |
| Lane register fanout | 24 loads | 15 loads (`make check-fanout`) | 15 loads | 10 loads | yes |
| SLVT share | 28% of cells | 0.38% of 85,023 cells (`make check-slvt`) | 0.38% of 85,710 cells | 3.22% of 89,080 cells | yes |
| Clock-pin slew at TT | 60 ps | 25.9 ps worst (sign-off `clocks`) | 25.9 ps | 20.9 ps | yes |
| Clock trees | port registers within 5% or 30 ps of the mean | `clk` port registers at most 13.1 ps from their mean at SS (limit 47.1 ps); within the limit at every corner (sign-off `clocks`) | 14.2 ps (limit 47.1 ps) | 13.4 ps (limit 44.4 ps) | yes |
| Static IR drop | 3% per rail | 0.97% (6.8 mV, VSS), SRAM power as specified | 0.97% (6.8 mV) | 1.03% (7.2 mV) | yes |
| Scan | 16 chains, balanced within one flop | 16 chains, 10,392 flops, every chain shifts (`make check-scan`) | 16 chains, 10,468 flops | 16 chains, 10,468 flops | yes |
| Slew and capacitance | the library's limits (0.32 ns slew) | passed (sign-off `electrical`) | passed | passed | yes |
| Outline | 2.5:1, 54% starting utilization | 265.626 x 106.110 um core (2.503:1), 53.1% at placement | release 1.0's | release 1.0's | yes |
| Die area | 28,900 to 29,100 um2 | 267.786 x 108.270 um, 28,993 um2 | 28,993 um2 | 28,993 um2 | yes |
| Cells | about 78,000 synthesized (corrected from 50,000), at most 100,000 placed | 76,164 synthesized, 85,023 placed | 78,108 synthesized (reference), 85,710 placed (687 added by ECO) | 78,108 synthesized, 89,080 placed | yes |
| DRC, LVS, routing | no error beyond a stock block's | clean (sign-off `drc`, `lvs`, `routing`) | clean | clean | yes |
| Coverage, mutants | 90%, 85% and 70% | 100% lines and branches, 100% and 95% of mutants | the same | the same | yes |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and checked (`make handoff`), every one of 20,831 scan-chain pins timed for hold in the shift files | 20,984 chain pins timed; LEF byte for byte release 1.0's | 20,984 chain pins timed | yes |
| Power | | 100.0 mW at TT on the workload, 56.9 mW of it SRAM (estimate); leakage 1.214 mW | 100.1 mW, 56.9 mW SRAM; leakage 1.214 mW | 106.4 mW, 60.3 mW SRAM; leakage 1.239 mW | |

The planned size of 50,000 cells was an early estimate. Two lanes are the setting nearest it, since
the block grows in whole lanes of about 26,500 cells: 77,527 cells with two lanes in the first
synthesis (run r1), of which 53,076 are the lanes, and about 104,000 with three. Nothing is padded
or cut to meet the estimate. The specification gives the breakdown under "Data flow".

## Status

All three releases are signed off on the RTL of commit 556b7cc, which holds both repairs. Run r31
(`runs/15-reset-edge.rst`) was one `make -k -j3 --output-sync=target signoff SIGNOFF_RELEASE=1
SIGNOFF_JOBS=5` at commit 17f1adf, from 22:33 to 02:03 UTC, in run r30's build folder with the lock
folder beside it. Make reran each stage whose inputs had changed content since r30 and no other:
release 1.0's stages were up to date, release 2.0's ECO and finishing stages reran (their copy of
`flow/lce/eco_clock_leaf.tcl` had changed) and rebuilt r30's databases byte for byte, and release
1.1's functional ECO, timing ECO and finishing stage ran for the first time on the repaired RTL.
Each release then had a sign-off run with `--record` and one with the release bars (`--release`).
Make ended with exit status 0, every target made.

The tags `v1.0.1`, `v1.1.1` and `v2.0` mark commit 17f1adf, the repaired releases. The tags `v1.0`
(commit 718b141) and `v1.1` (commit 15a70e1) mark the releases as first signed off, on the RTL
before both repairs (`runs/08-release.rst`, `runs/12-release-1.1.rst`). No ECO or metal-change
script of the earlier releases became unneeded: release 1.1 is still release 1.0's database with
the functional ECO of `eco/`, and every ECO script of `flow/lce/` is called by a stage that
`make signoff` runs.

### Release 1.0

Run r30 built release 1.0 from synthesis of the RTL of commit 556b7cc in a clean clone with an
empty build folder. The route stage ended with +59 ps of setup, +12 ps of hold, no overflow and no
violation. A first sign-off failed one check, the slew at one register clock pin (61.1 ps at TT
against 60 ps), a clock gate's enable flop on a branch net about 30 um from its buffer. Release
1.x's ECO stage now gives each register clock pin over 50 ps at SS a buffer of its own halfway
along its net (`flow/lce/eco_clock_leaf.tcl`); in r30 it buffered two pins and passed its check
on the first attempt.

In run r31: `SIGNOFF PASS lce: 28 passed` with `--record` (the figures of the table, unchanged
from r30's sign-off of the same database) and `SIGNOFF PASS lce: 29 passed` with `--release`, then
`make checks report-clock-tree prove-mutants check-random-start` (every own check, the mutant
proof and 55 runs from a random start passed) and `make handoff`, whose view check passed with all
20,831 scan-chain pins timed for hold in both shift files.

### Release 1.1

Release 1.1 adds the ZERO_PIXELS register (0x0014) and raises the ID to version 2. The change is a
patch to a copy of the RTL and the bench (`eco/`), resynthesized as the reference of equivalence
and implemented on release 1.0's routed database by adding cells only (`runs/11-eco-zero-pixels.rst`).

In run r31 the functional ECO on release 1.0's database added 684 cells (405 of the patched
netlist, 76 of them scan flops, 73 hand gates, 3 clock buffers, 75 buffers on long nets and 128
shift hold buffers) and rerouted 2,988 nets. Its first routing attempt failed the stage's check
(35 violations against held nets, 34 among rerouted nets); the second, which releases the 18 held
nets involved and gives the router the minimum-area patches of held wires, passed with 0 of
each. The timing ECO added 3 hold buffers, and the finishing stage ended with +20 ps of setup and
+12 ps of hold in the flow's own timing. Sign-off: `SIGNOFF PASS lce-eco: 29 passed` with
`--record` and 30 with `--release`. The worst setup path, +20.2 ps at SS, runs from
`u_output_stage.transport_pixels[4]_reg` to `u_ahb_regs.zero_hold[24]_reg`, the count that
crosses the die from the output stage in the east to the register slave in the south-west.
On the same database `make eco-checks` passed every own check (latency 17 cycles for all
26,534 pairs, stage balance 40.4 ps, fanout 15, SLVT 0.38% of 85,710 cells, four-state
simulation, 16 chains of 10,468 flops that each shift, and the slowest edge on a clock leaf that
the ECO loaded 19.2 ps at TT), `make eco-bench-full` counted to ZERO_PIXELS 07000000 after frame
131, and `make eco-handoff` passed its view check with all 20,984 chain pins timed for hold in
both shift files; release 1.1's `lce.lef` is byte for byte release 1.0's.

![Cells that the ECO of release 1.1 added](doc/images/lce_eco_cells.png)

The picture (`make eco-picture`, `scripts/draw_eco.py`) shows the 687 cells that the ECO of
release 1.1 added in run r31 over release 1.0's cells in grey. The count and hold registers sit at
the output stage in the east, the fabric register beside the register slave in the south-west, and
the patched logic and the buffers of the long nets lie along the path between them.

### Release 2.0

Release 2.0 is release 1.1's function closed at 1.125 GHz, from synthesis of the patched RTL in
its own build folder (`build/lce_1125/`), with release 1.1's outline, macro placement and pins,
its own constraints (`constraints/lce_1125.func.sdc`), settings (`grade/settings.tcl`), design
file (`grade/design.json`), repairs (`grade/repairs.tcl`) and sign-off configuration
(`signoff/lce_1125.toml`, which includes the locked `signoff/lce_1125.limits.toml`). Its closure
and the release runs before the repair are in `runs/13-release-2.0.rst`.

Run r30 built the grade from synthesis of the RTL of commit 556b7cc with release 1.1's patch. The
clock stage left -11 ps of setup on the path from `st_out_tready` to `u_aligner.outstanding`,
which crosses the die from the east pin to the aligner, and detailed routing ended with +5 ps of
setup and +14 ps of hold in the flow's own timing, no overflow and no violation. The ECO stage
added 12 cells, rerouted 62 nets and passed its check on the third attempt. In run r31 the ECO
and finishing stages reran and gave the same databases byte for byte. Sign-off: `SIGNOFF PASS
lce-1125: 28 passed` with `--record` and 29 with `--release`; `make grade-checks` and `make
grade-paths GRADE_PATH_STAGE=final` passed, and `make grade-handoff` passed its view check (all 20,984 chain pins timed, and `lce.lef` with the
footprint and pins of release 1.1's, byte for byte the same file). The worst setup path of the
final database at SS in the flow's own timing is 58.4 ps, from `st_out_tready` to
`u_aligner.outstanding[3]_reg` (`build/lce_1125/reports/paths_final.txt`).

![Layout of release 2.0, coloured by unit](doc/images/lce_1125_layout.png)

The picture shows the final layout of release 2.0 (runs r30 and r31), drawn by `make
grade-picture` (`scripts/draw_layout.py`). The macros stand where release 1.1 has them. Lane 1
fills the north under the parameter memories and the middle, lane 0 the south and the east, the
write-back logic lies in the north-east beside its banks, the aligner along the west edge beside
the stream pins, and the register interface near the south edge.

### Open points

`signoff/pending` lists no item. These points stay open:

- Run r31 is one `make signoff` at one commit, but over run r30's build folder, so release 1.0's
  stages were taken from r30 by their stamps and not rebuilt in it. A `make signoff` from an empty
  build folder at commit 17f1adf was not run; r30 built releases 1.0 and 2.0 from empty folders
  at commit 556b7cc and moved them to later commits between stages (`runs/15-reset-edge.rst`).
- Sign-off itself times the shift mode with `scan_en` held high, so only the view check and the
  flow's shift repair sessions judge `scan_en` against its 2.0 ns budget.
- Rows S3, S4 and S5 of the design review list what the resynchronization leaves: a frame start
  that follows a word without `tlast` in the next cycle is discarded, the state side pauses one
  cycle after each discarded row end (up to about 3,600 cycles of `pix_in` wait after an error
  early in a 4,096-row frame), and an error found after the pixel stream has passed its next frame
  start loses that frame too.
- The clock-leaf repair of `grade/repairs.tcl` moves any register clock pin over its limit to a
  leaf of the ungated tree, including a pin behind a clock gate, which would drop its gate. It
  moved no pin in r30 or r31, and earlier grade runs passed equivalence. Release 1.x's repair
  (`flow/lce/eco_clock_leaf.tcl`) keeps such pins in place; the grade's was not changed, since
  that would rerun release 2.0 from its clock stage.
- The first routing attempt of release 1.1's functional ECO and release 1.x's ECO stage
  (`flow/lce/eco_route.tcl`) still hold wires without their minimum-area patches, so they can
  leave a corner spacing against a held net that only a later attempt mends. In r31 the first
  attempt of release 1.1's functional ECO failed its check with 35 violations against held nets
  and the second passed.
- The reset rows of the specification's delay table were measured with a probe bench outside the
  repository (5 seeds of 2,000 trials, random clock phases, and builds with one late resolution in
  each synchronizer); the bench prints only the fixed-phase figure.
- The margins of `grade/repairs.tcl` rest on offsets read on rel2, rel3 and dev1125d (sign-off
  reads ports about 10 ps and SRAM pins 4 ps below the flow's own timing); they are not derived
  from the timers, and why the flow's reference register for the port delays differs from
  sign-off's was not traced. Why `check_drc` reports markers in some windows and not in others
  was not traced either.
- The project's clock-slew check (`check-clock-slew`) reads the SDC only, for a clock-path limit
  that would hide slow edges. The slew at every clock pin is sign-off's `clocks` check.
- The synthesis target reaches no ABC command. `flow/lce/synth.tcl` passes the period to `abc
  -D`, but its ABC script holds no `{D}`, so the mapping is the same at every period. Changing
  the script would change the synthesis input of releases 1.0 and 1.1.
- The ECO stage's check of rerouted nets takes each net in a window of its own, about 3 to 5 s a
  net, and holds about 14 GB while it runs.
- The SRAMs have typical-only timing views (a 10% derate stands in at SS and FF), and SRAM power
  is the specified estimate.
- The one surviving mutant of release 1.0 is settled by the project's own proof
  (`make prove-mutants`), not by a test.
- The view check (`scripts/check_views.py`) compares the Liberty views with flat timing from the
  same OpenSTA that wrote them, so it cannot see an error that both share.
- Release 1.1's ECO check by tiles fails on violations against held wires, but only lists those
  among rerouted nets alone (`eco_check_own.txt`), since it finds several hundred of that kind on
  release 1.0's whole routing, which the router and sign-off passed. Sign-off's DRC samples
  windows.
- The running count's bit 24 (`u_output_stage.zero_count[24]_reg`) changes no output. A frame
  holds at most 2^24 pixels, so the count reaches 2^24 only with a full frame's last pair, whose
  sum the hold register takes from the adder, and the next frame's first pair starts from 0
  whatever the flop holds. `make demo-eco-bench-full` drops the hold register's bit 24 instead.

CI (`.ci/run` on a clean clone with an empty HOME and the lock folder beside it) passed all 12
steps on commit 17f1adf in 1,152 seconds, at a lower priority beside run r31, and on commit
dc85333 in 986 seconds on an idle machine. Later commits change only the README.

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
| `make demo-views-shift` | the shift part of the view check on three scan flops and a clock gate (`tests/cases/views_shift_*`), which must fail with `scan_en` held high, with the clock ideal and with `scan_en` too late for its flops, and pass with `scan_en` free in its budget |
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
scripts read (`FLOW_HOME`, `NUM_THREADS`, `ECO_SPEF`, `ECO_HOLD_MARGIN`, `ECO_SCAN_ENABLE`,
`ECO_CLOCK_LEAF`, `ECO_CONFIRM`) and the output of the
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
