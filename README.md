# Mardan-TC

Mardan-TC is the texture cache shared by the two texture units of a dual-core
GPU cluster, built in ASAP7 for 1.1 GHz (909 ps). It holds 64 KB of 128-byte
lines, eight ways by 64 sets. Each unit sends one quad per cycle and takes back
512 bits of texels. Misses go to L2 on a 64-bit request port, lines return on a
512-bit credited fill port, and control and counters sit behind a 32-bit
AXI4-Lite port at 550 MHz. The design is one hierarchy: the top `mardan_tc`,
the tag partition `tc_tag` (placed once) and the bank partition `tc_bank`
(placed four times), with 20 SRAM macros.

![Placed top level](doc/img/mardan_tc.png)

The picture shows the routed top of run 026: banks 0 and 2 on the west, banks
1 and 3 on the east, the tag partition in the middle with the corridors above
and below it, the unit crossbars in the west and east strips and the south
margin, the fill buffer in the north strip, and the south-east keep-out. The
tag's placement of run 025 is in `doc/img/tc_tag.png`; the bank's picture
(`doc/img/tc_bank.png`) is of its routed layout of run 018.

## Status

The design is **not signed off**. On the build of run 026 (commits 41f553a
to the commit that records run 026), every level has a routed GDS and a
`signoff` run with SIGNOFF FAIL, each miss listed in `signoff/pending`. The
partitions repeated run 025 to the picosecond. The top was routed with 1,194
router violations left after a detailed route bounded to four passes, and its
sign-off run misses setup by 998 ps, hold, slew, its supply feed and more (see
Open and run 026). On the earlier build the bank passed every check (run 021).
Figures name the run and commit that made them. Figures of the top rest on
partition views, and every figure that touches an SRAM rests on typical-only
macro views, so both are estimates.

Closed:
- specification, interface, review table and integration notes (`doc/`)
- message and pipeline models in Rumur (`make model`), the quad-level Python
  reference model and the replacement case it generates
- RTL of all three levels, with wrappers for every SRAM, the clock gates and
  the synchronisers; every clock gate enable comes from flops
- RTL freeze at commit 73e3750, with the partitions' outlines and the die's
  2:1 outline derived from the measured areas (`doc/plan.rst`, RTL freeze)
- the self-checking testbench: all twelve runs pass, `design`, `bench` and
  `mutants` pass at every level and `coverage` at the top (100% of lines and
  branches), all in CI
- constraints for `func` and `shift` at every level with derived partition
  budgets; `signoff --early` passes at every level
- synthesis, scan, generated floorplans, power grids and placement at every
  level
- the flow through the clock tree (SRAMs on the register tree, generated
  clocks left out of the build, the SDC sourced again before repair),
  routing, fill and GDS, the routed-level ECO (`make eco-LEVEL`), hand-off
  views (`make handoff-LEVEL`) and `make signoff`
- on the earlier build (run 021), the bank partition passed every check of a
  whole `signoff` run in every mode and corner (setup +6.8 ps, hold +7.1 ps,
  36.9 mW, IR 0.30%); `runs/signoff.csv` holds its figures. The rebuild of
  run 025 does not pass (see Open)
- own checks, each seen to fail on a bad input: the scan shift simulation
  through every chain, the four-state simulation after each reset, the IR
  split between the levels, flat timing on a trial netlist without a partition, and
  the floorplan and scan targets on any database

Open:
- every result was rebuilt on a new machine in run 025 (commit d6eb040 and
  the changes of the commit that records run 025). The bank's routed base
  misses setup by 13.69 ps in the flow's final report, and its ECO stage
  crashed six times in the setup repair at a margin of 20 ps; at 5 ps, with a
  stack limit of 1 GB, it ran through its repair, and with its incremental
  global route allowed to end congested it routed clean (both now the ECO
  stage's settings). Its whole `signoff` run gave SIGNOFF FAIL: setup
  -11.7 ps at 52 endpoints on the `rq1_pop` select net, two clock pins at
  101.65 ps of slew (limit 60) and 16 pins at 335 ps (limit 320); hold
  +8.9 ps, DRC, LVS and IR passed (run 025). Run 026 rebuilt the bank on another machine and its whole run gave the same figures. The two clock pins hang on a leaf net (`clknet_leaf_96_clk`) whose buffer sits 38 um from them. The bank's whole `signoff` PASS of run 021 belongs to the
  earlier build and has not been repeated on this one
- tag: reshaped to keep the plan's corridors (126.954 x 159.030 um) and
  routed to GDS with no router violation (run 025); its final report misses
  setup by 25.42 ps at the slow corner, and it has no ECO yet. Its whole
  `signoff` run gave SIGNOFF FAIL: 24 checks passed (DRC, LVS, equivalence,
  gate simulation, clocks among them), and slack (setup -25.4 ps, hold
  -6.7 ps), slew (55 pins, worst 384 ps), IR (1.23%) and record failed; each
  is a row of `signoff/pending` (run 025)
- top: placed with fixed buffers at the corners of the four crossing return
  bundles' routes (`flow/mardan_tc/waypoints.tcl`), which took a quick 3D
  global route from 74,004 overflowed resources to 8,212; after its tree setup
  is met (+0.046 ps, flow, slow corner) and hold is not repaired (-363.6 ps),
  because the clock gates hang on the partitions' branch about 300 ps ahead of
  the register branch; the global route ends with 822 overflowed resources after
  30 iterations, and the detailed route, bounded to four passes, leaves 1,194
  violations (897 shorts). No repair ran after the global route. Its `signoff`
  run misses setup (-998 ps at 2,937 endpoints), hold, slew (2,370 pins),
  capacitance, structure (constant outputs and unread inputs not listed),
  crossings, clock port skew (388 ps) and the supply feed (no pins or sources on VDD
  and VSS, so no IR figure); the
  layout check finds one signal net across the keep-out (run 026)
- flat timing ran on the routed set (setup -1,008 ps, hold -733.7 ps at func
  SS, bank 1 clocked 561 ps after the top) and the layout check at every level
  (the top fails only on one net across the keep-out); the IR split waits for
  the top's sign-off report (run 026)
- the late change (ECO) of the tag partition, after RTL freeze
- CI took 13.7 minutes on a clean clone with an empty HOME at commit d6eb040,
  beside the partitions' synthesis and placement (run 025); the earlier
  rehearsal reached about 35.7 GB of memory, so no detailed route may run
  beside it

## Targets and results

Bench figures come from `signoff run signoff/mardan_tc.toml --only
lock,design,bench` on the RTL of commit 73e3750 (the bank's whole run of run
021 gave the same figures), coverage and mutants from CI's runs at commit
6a84054 (run 016). Layout figures name their run in `runs/`. Run 025 rebuilt every level on a new
machine, so figures of runs 021 and earlier belong to the earlier build.
Figures of the top rest on the partitions' views and are estimates, and every
figure that touches an SRAM rests on typical-only macro views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput | at least 1.2 quads per cycle | 1.613 | bench test=workload |
| Hits per unit on the workload | 95 to 99% | 97.33% and 96.87% | bench test=workload |
| Service under conflicting quads | at least 45% per unit | 50.0% | bench test=conflict |
| Hit latency | at most 11 cycles | 10 | bench test=latency |
| Duplicate fills on the workload | | 0 | bench test=workload |
| Duplicate fills, directed window | 0 after the late change | 6 (frozen design) | bench test=dupfill |
| Line and branch coverage | at least 90% | 100% and 100% | signoff coverage, top |
| Mutants caught, tag / bank / top | 85% of 30 | 90% / 93.3% / 100% | run 016 |
| Placed WNS, top (func, SS) | no worse than -45 ps | -18.1 ps | run 014 |
| Routed setup, bank (every mode and corner) | 0 ps | -11.7 ps after the ECO (earlier build: +6.8 ps, run 021) | signoff, run 025 |
| Routed hold, bank (every mode and corner) | 0 ps | +8.9 ps (earlier build: +7.1 ps) | signoff, run 025 |
| Static IR drop, bank | 1% (its share of 3%) | 0.31% | run 021 |
| Power, bank / tag, workload at TT | | 34.97 / 40.61 mW | signoff, run 025 |
| Utilization, bank / tag | 54% / 52% | 55.7% routed (run 021) / 56% routed (run 025) | runs 021, 025 |
| SLVT share, bank | at most 35% of cells | 35.0% (6,740 of 19,282) | run 021 |
| Channels between partitions | at most 12 um | 11.8 um planned; corridors 16.74 and 17.28 um | run 025 floorplan |
| SE keep-out clear | no cells, no signal routing | clear at placement | run 022 |
| Cells at synthesis, bank / tag / top own | at most 1.5 x 40,000 / 44,000 / 24,000 planned | 12,179 / 50,619 / 33,998 (floorplan count) | run 025 |
| Setup after global route, tag (flow, SS) | 0 ps | +0.08 ps, no overflow | run 025 |
| Routed setup, tag (flow final report, SS) | 0 ps | -25.42 ps, no router violation | run 025 |
| Setup and hold after the tree, top (flow, slow corner) | 0 ps | +0.046 ps / -363.6 ps, hold not repaired | run 026 |
| Global route overflow, top | 0 | 822 (thirty iterations, waypoints) | run 026 |
| Setup and hold, tag after routing (every mode and corner) | 0 ps | -25.4 ps / -6.7 ps, before its ECO | signoff, run 025 |
| Static IR drop, tag | 1% | 1.23% (VDD), at the FIFO macros | signoff, run 025 |
| Setup, top after routing (func, SS) | 0 ps | -998 ps at 2,937 of 16,777 endpoints | signoff, run 026 |
| Router violations, top | 0 | 1,194 after four passes | run 026 |

## Tools

The project needs `signoff`, the sign-off command installed on the design
machine; only its SIGNOFF PASS signs a level off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, Python 3 and, outside CI, Rumur
(Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing (`.ci/run` calls it) |
| `make signoff` | every level from its sources to GDS, `signoff` at every level, then the own checks |
| `make bench-LEVEL` | lock, design, bench and mutants of one level (coverage too at the top) |
| `make place-LEVEL` | synthesis, floorplan and placement of one level |
| `make layout-LEVEL` | clock tree, routing, fill and GDS of one level |
| `make eco-LEVEL` | timing ECO on the routed level (variant `closed`) |
| `make views-LEVEL` | LEF, GDS and Liberty (one corner a session) of a routed partition |
| `make handoff-LEVEL` | GDS, LEF, Liberty, netlist, SPEF and SDC of a level in `build/handoff/` |
| `make signoff-LEVEL` | a whole `signoff` run of one level |
| `make scan-LEVEL`, `make scan-bad` | scan shift simulation of every chain, and its failure on a broken chain |
| `make xprop`, `make xprop-bad` | four-state simulation after each reset, and its failure on a lost reset |
| `make check-floorplan-LEVEL` | floorplan, utilization, SLVT, keep-out and scan targets on a database |
| `make early` | `signoff --early` at every level |
| `make model` | both Rumur models, outside CI |
| `make unit` | unit benches of the partitions and the top |

`build/` holds every result and is never committed. `make signoff` rebuilds
every result from committed files, partitions before the top. A level whose
inputs hash the same as at its last finished layout keeps its results
(`flow/stage_stamps.py`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the three SRAM kinds |
| `tb/` | the top-level testbench |
| `tests/` | unit benches, generated cases and the floorplan check's bad input |
| `model/` | Rumur models, Python reference model and case generator |
| `constraints/` | one SDC per level for both modes |
| `flow/` | ORFS configuration, floorplan generators and Tcl hooks |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the run table and run records |
| `doc/` | specification, interface, review table, integration notes |
