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

The picture shows the placed top (run 019): banks 0 and 2 on the west, banks 1
and 3 on the east, the tag partition in the middle and the south-east keep-out.
The routed bank (run 018) is in `doc/img/tc_bank.png`.

## Status

The design is **not signed off**. The bank has been taken to GDS, through two
ECO rounds and through whole `signoff` runs. The tag has had its clock tree and
global route, and the top its clock tree, but neither has a finished route
yet. Figures name the run and commit that made them. Figures of the top rest on partition views, and
every figure that touches an SRAM rests on typical-only macro views, so both
are estimates.

Closed:
- specification, interface, review table and integration notes (`doc/`)
- message and pipeline models in Rumur (`make model`), the quad-level Python
  reference model and the replacement case it generates
- RTL of all three levels, with wrappers for every SRAM, the clock gates and
  the synchronisers; every clock gate enable comes from flops
- the self-checking testbench: all twelve runs pass, `design`, `bench` and
  `mutants` pass at every level and `coverage` at the top (100% of lines and
  branches), all in CI
- constraints for `func` and `shift` at every level with derived partition
  budgets; `signoff --early` passes at every level
- synthesis, scan, generated floorplans, power grids and placement at every
  level; the top placed at -18.1 ps against -45 ps (run 014)
- the flow through the clock tree (SRAMs on the register tree, the SDC sourced
  again before repair), routing, fill and GDS, the routed-level ECO
  (`make eco-LEVEL`), hand-off views (`make handoff-LEVEL`) and `make signoff`
- own checks, each seen to fail on a bad input: the scan shift simulation
  through every chain, the four-state simulation after each reset, the IR
  split between the levels, and the floorplan and scan targets on any
  database; flat timing is written and fails on a netlist without a partition

Open:
- bank: the first whole `signoff` run failed on setup (-34.8 ps on port
  paths), slew at eight scan inputs, a `scan_out` port buffer, gate simulation
  from a random start and the missing `runs/signoff.csv` row (run 017). After
  two ECO rounds, 32 ps more on two input budgets and the fixes that those runs
  called for, it misses by 15.5 ps at seven pop-path endpoints, 16 ps of slew
  at one port buffer and 0.4 ps of clock slew at one pin (run 018, listed in
  `signoff/pending`)
- tag: met setup after its tree and its global route, but its detailed route
  was stopped (run 018), so it has no GDS, views or sign-off run
- top: the tree builder's balancing delayed branches by up to 690 ps (run
  019); the tree must be built again before timing repair, routing, flat
  timing and the top's sign-off run
- flat timing has run only on trial inputs (the bank alone as a top, and the
  whole design with estimated parasitics for the top and the tag, where the
  banks' mean clock arrival lay 47 to 122 ps ahead of the top's). It also
  showed two faults of the constraints that are not fixed yet: in `shift`,
  case analysis on `test_mode` makes OpenSTA stop the rising edge at every
  `ICGx1`, which leaves 5,568 of the tag's registers untimed in an own session
  (`signoff` times them), and the bound on `axi_rst_n` counts the latency of
  `axi_clk`, its input delay's clock
- the tag's utilization grew from 53.0% at placement to 56.5% after its tree,
  near the bound of 52% +- 5 that the floorplan check holds
- RTL freeze is not declared, and the outlines are not yet fixed
- the late change (ECO) of the tag partition
- CI took 28 minutes on a clean clone beside running flows, against an aim of 20

## Targets and results

Bench figures come from `signoff run signoff/mardan_tc.toml --only
lock,design,bench` on the RTL of commit 73e3750, coverage and mutants from CI's
runs at commit 6a84054 (run 016). Layout figures name their run in `runs/`.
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
| Routed setup, bank (func, SS) | 0 ps | -34.8 ps, then -15.5 ps after two ECO rounds | runs 017, 018 |
| Routed hold, bank (worst corner) | 0 ps | +7.3 ps after the ECOs | run 018 |
| Static IR drop, bank | 1% (its share of 3%) | 0.30% | run 018 |
| Utilization, bank / tag | 54% / 52% | 55.7% routed / 53% placed | run 018 |
| SLVT share, bank | at most 35% of cells | 34.6% after the ECOs | run 018 |
| Channels between partitions | at most 12 um | 11.62 to 11.79 um | run 008 |
| SE keep-out clear | no cells, no signal routing | clear at placement | run 008 |
| Cells at synthesis, bank / tag / top own | at most 1.5 x 40,000 / 44,000 / 24,000 planned | 18,247 / 50,683 / 34,154 | runs 017, 018, 019 |
| Setup and hold, tag and top after routing | 909 ps, SS and FF | not run | |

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
