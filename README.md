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
counted. Releases 1.0 and 2.0 are signed off on the repaired RTL, and release 1.1 is not yet (see
Status).

![Layout of lce, coloured by unit](doc/images/lce_layout.png)

The picture shows the final layout of release 1.0 from run fix10, drawn by `make picture`
(`scripts/draw_layout.py`). The nine macros stand flush against the north edge: the pixel buffer
and parameter memories in the west, the write-back banks in the east. Lane 1 fills the north and
the middle under the macros, lane 0 the south, the write-back logic lies in the east beside its
banks, and the aligner and the register interface sit near their pins on the west and south
edges.

## Targets and results

Release 1.0's figures come from run fix10 on the RTL of commit 08280f0
(`runs/14-resynchronization.rst`). Run rep2 built every stage of release 1.0 from an empty build
folder on a clean clone of 08280f0, and run fix10 took rep2's build folder and reran its ECO and
finishing stages at commit c11150b, which repairs the slew of the scan-enable tree. Sign-off ran
at c11150b with `--record`, and the figures are the ones it wrote into `runs/signoff.csv`. The own
checks and the views ran on the same database at the same commit. Run fix11 signed the same
database off again at commit abc2915 with `--record` (the same figures) and with `--release`.
Release 2.0 is signed off on the repaired RTL in run fix11 (see Status), and `runs/signoff.csv`
holds its new figures. Release 1.1 has no signed-off database on the repaired RTL yet. Its
figures before the repair are in `runs/12-release-1.1.rst`, and the `lce-eco` rows of
`runs/signoff.csv` still hold them.

| Target | Specification | Release 1.0 (fix10) | Met |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps | +66.9 ps worst slack (func, SS) | yes |
| Hold at SS, TT and FF, both modes | 0 ps or more | +8.1 ps worst (FF, func and shift) | yes |
| Fabric clock | 4.0 ns, asynchronous | timed, crossings bounded to 0.941 ns (sign-off `crossings`, `exceptions`) | yes |
| Throughput | 2.1 Gpixel/s or more | 2.1234 Gpixel/s (45,056 pixels in 22,545 cycles, `+test=workload`) | yes |
| Latency | 19 cycles at most, identical | 17 cycles for all 26,534 pairs admitted while `st_out_tready` was high (`make check-latency`) | yes |
| Stage balance | 94 ps | 60.4 ps, L4 81.4 ps to L10 141.8 ps (`make check-stage-balance`) | yes |
| Lane register fanout | 24 loads | 11 loads (`make check-fanout`) | yes |
| SLVT share | 28% of cells | 0.51% of 85,445 cells (`make check-slvt`) | yes |
| Clock-pin slew at TT | 60 ps | 32.9 ps worst (sign-off `clocks`) | yes |
| Clock trees | port registers within 5% or 30 ps of the mean | within the limit at every corner (sign-off `clocks`); `clk` registers 246.7 to 305.2 ps at SS, slowest edge 44.3 ps | yes |
| Static IR drop | 3% per rail | 0.97% (6.8 mV), SRAM power as specified | yes |
| Scan | 16 chains, balanced within one flop | 16 chains, 10,391 flops, every chain shifts (`make check-scan`) | yes |
| Slew and capacitance | the library's limits (0.32 ns slew) | passed (sign-off `electrical`) after the ECO stage's scan-enable repair | yes |
| Outline | 2.5:1, 54% starting utilization | 265.626 x 106.110 um core (2.503:1), 53.4% at floorplan | yes |
| Die area | 28,900 to 29,100 um2 | 267.786 x 108.270 um, 28,993 um2 | yes |
| Cells | about 78,000 synthesized (corrected from 50,000), at most 100,000 placed | 76,883 synthesized, 85,445 placed | yes |
| DRC, LVS, routing | no error beyond a stock block's | clean (sign-off `drc`, `lvs`, `routing`) | yes |
| Coverage, mutants | 90%, 85% and 70% | 100% lines and branches, 100% and 95% of mutants | yes |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and checked (`make handoff`), every one of 20,829 scan-chain pins timed for hold in the shift files | yes |
| Power | | 100.0 mW at TT on the workload, 56.9 mW of it SRAM (estimate); leakage 1.217 mW | |

The planned size of 50,000 cells was an early estimate. Two lanes are the setting nearest it, since
the block grows in whole lanes of about 26,500 cells: 77,527 cells with two lanes in the first
synthesis (run r1), of which 53,076 are the lanes, and about 104,000 with three. Nothing is padded
or cut to meet the estimate. The specification gives the breakdown under "Data flow".

## Status

### Release 1.0

Release 1.0 is built from the repaired RTL in runs rep2 and fix10 (`runs/14-resynchronization.rst`).
Run rep2 (`make -k -j3 final eco-final grade-final` on a clean clone of commit 08280f0 in an empty
build folder, with the lock folder beside it) built it from synthesis to its final database. Its
sign-off at commit 5f9c266 ended `SIGNOFF FAIL lce (not signed off): 27 passed; failed:
electrical`: the slew of the scan-enable tree in lane 0 reached 0.334 ns at SS (0.344 ns at FF) on
26 pins, against the library's 0.32 ns. Commit c11150b repairs that tree in release 1.x's ECO
stage (`flow/lce/eco_scan_enable.tcl`, as release 2.0 does in its own stages). Run fix10, a clone
of that commit with rep2's build folder of release 1.0, reran only the ECO stage (5 sizing steps,
2 new buffers, 29 nets rerouted, the check passed on the second attempt) and the finishing stage.
Its sign-off with `--record` ended `SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`.
On the same database `make checks report-clock-tree` passed every own check (latency 17 cycles for
all 26,534 pairs, stage balance 60.4 ps against 94 ps, lane fanout 11, SLVT 0.51% of 85,445
cells, four-state simulation of the RTL and the netlist, 16 chains of 10,391 flops that each
shift, and the clock-tree report), the random-start bench passed 55 runs, and `make prove-mutants` passed at commit 858f4ea, whose bridge and event synchronizer
are the same. `make handoff` wrote the views and their check passed, with all
20,829 scan-chain pins timed for hold in both hand-off shift files with `lce.spef`.

Run fix11 (`make -k -j3 signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=4` at commit abc2915 on fix10's
folder, with rep2's folder of release 2.0 copied in) reran nothing of release 1.0's stages. Its
sign-off ended `SIGNOFF PASS lce: 28 passed` with `--record`, writing the same figures, and
`SIGNOFF PASS lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` with
`--release`. The own checks, `make prove-mutants`, the random-start bench (55 runs) and the
views with their check passed again.

The tag `v1.0` stays at commit 718b141, the release as first signed off on the RTL before the
repair (run rel1, `runs/08-release.rst`).

### Release 1.1

Release 1.1 adds the ZERO_PIXELS register (0x0014) and raises the ID to version 2. The change is a
patch to a copy of the RTL and the bench (`eco/`), resynthesized as the reference of equivalence
and implemented on release 1.0's routed database by adding cells only (`runs/11-eco-zero-pixels.rst`).
Release 1.1 is not yet rebuilt on the repaired RTL. Its patched bench passes all 12 runs and the
sign-off's bench, coverage and mutant checks in CI, and the full count range passed
(`ZERO_PIXELS 07000000 after frame 131`). Run rep2's functional ECO was stopped when release
1.0's ECO changed, and in fix10 the functional ECO on the repaired database (`The ECO added 688
cells and reroutes 3017 nets`) was stopped at its first routing attempt to leave the machine to
the sign-off runs. In run fix11 at commit abc2915 the first routing attempt ended with no
violation but left 2,129 nets unrouted. Release 1.0's ECO stage now routes nets, and its routing
drops the guides of every net that it holds, so release 1.0's database keeps guides for 30 of
86,105 nets, and the nets that the functional ECO rerouted only because they cross an added
cell had none. Commit 1d0c929 routes those globally. The first attempt of run fix12 then routed
all 3,017 nets, and the second stopped on a held net without guides that the check had released
(`net _000257_ has no guides`). Commit a31698d gives every net without guides the guides of
release 1.0's route stage, as before the repair; a probe on fix10's databases gave guides to all
86,104 nets. Run fix12's functional ECO at a31698d was running at the end of the session, so
release 1.1's ECO, sign-off, own checks and views on the repaired RTL have not run.

The tag `v1.1` stays at commit 15a70e1, the release as signed off on the RTL before the repair
(run rc2, `runs/12-release-1.1.rst`).

![Cells that the ECO of release 1.1 added](doc/images/lce_eco_cells.png)

The picture (`make eco-picture`, `scripts/draw_eco.py`) shows the 700 cells that the ECO of
release 1.1 added in run rc2, before the repair, over release 1.0's cells in grey. The count and
hold registers sit at the output stage in the east, the fabric register beside the register slave
in the south-west, and the patched logic and the buffers of the long nets lie along the path
between them.

### Release 2.0

Release 2.0 is release 1.1's function closed at 1.125 GHz, from synthesis of the patched RTL in
its own build folder (`build/lce_1125/`), with release 1.1's outline, macro placement and pins,
its own constraints (`constraints/lce_1125.func.sdc`), settings (`grade/settings.tcl`), design
file (`grade/design.json`), repairs (`grade/repairs.tcl`) and sign-off configuration
(`signoff/lce_1125.toml`, which includes the locked `signoff/lce_1125.limits.toml`). Its closure
and the release runs before the repair are in `runs/13-release-2.0.rst`.

Run rep2 built the grade from synthesis of the repaired, patched RTL: the clock stage kept +29 ps
of setup at 888 ps (rel4: +26 ps), and detailed routing ended with +13 ps of setup, +12 ps of hold,
no overflow and no violation (rel4: +16 ps and +14 ps). Its ECO added 18 hold buffers and
rerouted 88 nets, passing its check on the second attempt. The finishing stage ended with +37 ps of setup and +12 ps of hold in the flow's own timing, SLVT
cells at 1.6% and a static drop of 2.45% and 2.29% by the flow's estimate (rel4: +41 ps, +12 ps,
1.6%). Run fix11 at commit abc2915 reran its ECO stage, since `flow/lce/eco.tcl` changed, and
the stage gave the same figures line as rep2 (18 cells, 88 nets, check passed on the second
attempt); the finishing stage did not rerun, since the ECO database came out as before. Its
sign-off ended `SIGNOFF PASS lce-1125: 28 passed` with `--record` (setup +35.6 ps at SS, hold
+12.0 ps at FF, 106.7 mW at TT, IR drop 1.03%, clock slew 41.9 ps) and `SIGNOFF PASS lce-1125:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` with `--release`. `make
grade-checks` passed (stage balance 49.5 ps, L8 65.4 ps to L9 114.9 ps, against 89 ps; 16 chains
of 10,467 flops that each shift) and `make grade-paths GRADE_PATH_STAGE=final` ran. Its views
were not written in fix11, because `make signoff` builds them after release 1.1, which failed.

![Layout of release 2.0, coloured by unit](doc/images/lce_1125_layout.png)

The picture shows the final layout of release 2.0 from run rel4, before the repair, drawn by
`make grade-picture` (`scripts/draw_layout.py`). The macros stand where release 1.1 has them. The
placer put lane 1 under the parameter memories and the write-back banks in the north, lane 0 along
the south, the write-back logic in the east beside its banks and the aligner in the west beside the
stream pins.

### Open points

`signoff/pending` lists no item. These points stay open:

- Release 1.1 is not yet signed off on the repaired RTL (see its status). The tags `v1.0` and
  `v1.1` mark the releases as signed off before the repair, and no tag marks the repaired ones.
- One uninterrupted `make signoff` of all three releases at one commit was not made. Releases 1.0
  and 2.0 were signed off at commit abc2915; the later commits change the hand-off constraint
  writer and view check (550cb9c), release 1.1's functional ECO (1d0c929, a31698d) and documents.
- Commit 550cb9c makes the hand-off constraint files propagate the clocks and the view check
  judge the slack of the shift files, `scan_en` included. The check ran on fix10's release 1.0
  views (fails on the files as written before, passes on the files that 550cb9c writes: setup
  +4,850.9 ps and hold +20.4 ps at SS, `scan_en` +7,385.2 ps and +39.6 ps) and in `make
  demo-views-shift`. The views of releases 1.0 and 2.0 were being written again at commit
  a31698d at the end of the session, so no `make handoff` at a31698d has passed yet.
- Sign-off itself times the shift mode with `scan_en` held high, so only the view check and the
  flow's shift repair sessions judge `scan_en` against its 2.0 ns budget.
- Rows S3, S4, S5 and S7 of the design review list what the resynchronization leaves: a frame
  start that follows a word without `tlast` in the next cycle is discarded, the state side
  pauses one cycle after each discarded row end (up to about 3,600 cycles of `pix_in` wait after
  an error early in a 4,096-row frame), an error found after the pixel stream has passed its
  next frame start loses that frame too, and a transfer at the edge at which the core reset acts
  is dropped.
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
steps on commit 5f9c266 in 1,810 seconds and on commit 4530de5 in 1,466 seconds, each at a lower
priority beside the layout and sign-off runs. The commits after 4530de5 change only this README
and the run record. CI was not run on the commits of the last session (550cb9c to the last);
they change the hand-off and ECO scripts, the view check, its demonstration and documents, none
of which CI's steps read, and `python3 -m pytest -q tests` passed on 550cb9c.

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
scripts read (`FLOW_HOME`, `NUM_THREADS`, `ECO_SPEF`, `ECO_HOLD_MARGIN`, `ECO_SCAN_ENABLE`) and the output of the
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
