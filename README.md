# lce: lag correction engine

`lce` removes detector lag and ghosting from the pixel stream of a 4,096 x 4,096 dynamic flat-panel
X-ray detector. For each pixel it subtracts the charge released by three trap classes, writes the
corrected pixel east to the image chain and writes the updated trap state east to the memory fabric.
Two correction lanes take one pixel each per cycle at 1.0625 GHz, which is 2.125 Gpixel/s. The block
is flat ASAP7 with nine SRAM macros, an AHB-Lite register slave on its own 250 MHz clock, and full
scan on 16 chains.

![Routed layout of lce](doc/images/lce_route.png)

The routed layout above comes from run r3 of the flow. Macros stand flush against
the north edge: the pixel buffer and parameter memories in the west, the write-back banks in the
east, and the two lanes between them.

## Targets and results

Figures come from the whole sign-off run (`signoff run signoff/lce.toml`) on run r3 of the flow,
unless the row names another source. Run r3 was built from the RTL, bench and constraints of commit
1668e70, whose RTL is unchanged since. Its flow scripts were those of that commit less three fixes
that came out of this run (scan port buffers, clock gate upsizing, a 15 ps hold margin). Run r4
took up those fixes from the same floorplan, and sign-off then checked only slack, clocks,
electrical rules, routing and LVS on it; the rows marked r4 come from that partial run.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps | +68.2 ps worst slack (func, SS) | yes |
| Hold at FF, both modes | 0 ps or more | r3: -1.7 ps on 3 of 21,293 endpoints; r4: +7.4 ps | r4 yes |
| Fabric clock | 4.0 ns, asynchronous | timed, crossings bounded to 0.941 ns | yes |
| Throughput | 2.1 Gpixel/s or more | 2.1233 Gpixel/s (45,056 pixels in 22,546 cycles, `+test=workload`) | yes |
| Latency | 19 cycles at most, identical | 17 cycles for all 26,534 pairs admitted while `st_out_tready` was high (`make check-latency`) | yes |
| Stage balance | 94 ps | 68.5 ps, L3 76.1 ps to L9 144.7 ps (`make check-stage-balance`) | yes |
| Lane register fanout | 24 loads | 11 loads (`make check-fanout`) | yes |
| SLVT share | 28% of cells | 0.64% (`make check-slvt`) | yes |
| Clock-pin slew at TT | 60 ps | 89 ps at 15 write-back flops in r3 and r4 | no |
| Clock trees at SS | port registers within 5% or 30 ps of the mean | clk: 10,213 flops at 280 to 380 ps, 9 SRAMs at 218 to 378 ps; hclk: 179 flops at 118 to 125 ps (`make report-clock-tree`); port skew passes | yes |
| Static IR drop | 3% per rail | 0.94% (6.5 mV), SRAM power as specified | yes |
| Scan | 16 chains, balanced within one flop | 16 chains of 649 and 650 flops, every chain shifts (`make check-scan`) | yes |
| Scan ports buffered | a buffer at every port | r3: 19 scan ports without one; r4: none | r4 yes |
| Outline | 2.5:1, 54% starting utilization | 265.6 x 106.1 um core (2.503:1), 54.0% | yes |
| Die area | | 267.8 x 108.3 um, 28,993 um2 | |
| Cells | about 50,000 | 78,470 synthesized, 85,456 placed | over |
| DRC, LVS, routing | no error beyond a stock block's | clean (DRC on the 60 windows that the check samples) | yes |
| Coverage, mutants | 90%, 85% and 70% | 100% lines and branches, 100% and 95% of mutants | yes |
| Power | | 102.9 mW at TT on the workload, 56.9 mW of it SRAM (estimate) | |

## Status

The design is not signed off. The whole sign-off run on r3 failed on three items: hold at FF by
1.7 ps, clock-pin slew at TT (89 ps against 60), and scan ports without buffers. Every other check
passed: bench, gate-level simulation, coverage, mutants, equivalence, RTL match, structure,
crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics, SDC,
constraints and exceptions. Run r4 closed hold and the scan port buffers. The clock slew at 15
write-back flops stays open with its cause not yet found, and `signoff/pending` lists it with the
unrecorded `runs/signoff.csv`. No whole sign-off run has been made on r4 yet.

The RTL is frozen at commit 1668e70. The cell count is 57% over the planned 50,000, mainly in the
lanes' carry-save multipliers, their per-stage parameter copies and the inverters that the
inverted-output flops need (see `runs/01-first-synthesis.rst`). Timing figures that touch the SRAMs
rest on their typical-only views with a 10% derate, and SRAM power is the specified estimate.

The project's own checks and their failure demonstrations are described in `tests/checks/README.rst`.

## Using the repository

You need the installed tools of this machine: yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the bench with mutants and the throughput goal, the flow through global placement with its checks, the early sign-off run and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each, from the stage before; databases under `build/lce/` |
| `make signoff` | rebuilds to GDS, runs `signoff run signoff/lce.toml` and then the project's own checks |
| `make checks` | latency, stage balance, lane fanout, SLVT share, four-state simulation and scan shift |

`.ci/run` installs what CI needs and runs `make ci`.

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/`, `tests/` | the bit-exact Python model, its tests and the vector file the bench reads |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow: synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO |
| `scripts/`, `checks.mk` | the project's own checks for targets that `signoff` does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | the specification, the interface description and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
