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

The picture shows the placed top (run 008): banks 0 and 2 on the west, banks 1
and 3 on the east, the tag partition in the middle and the south-east keep-out.

## Status

The design is **not signed off**. The RTL, testbench, models, constraints and
the flow through placement exist for every level. Clock trees, routing, GDS
and whole `signoff` runs have not been made yet, so every layout figure below
comes from placed databases with ideal clocks and is an estimate.

Closed:
- specification, interface, review table and integration notes (`doc/`)
- message and pipeline models in Rumur (`make model`), the quad-level Python
  reference model and the replacement case it generates
- RTL of all three levels, with wrappers for every SRAM, the clock gates and
  the synchronisers
- the self-checking testbench: all twelve runs pass, and `design`, `bench` and
  `mutants` pass at the bank and the top, `coverage` at the top
- constraints for `func` and `shift` at every level; `signoff --early` passes
  at every level
- synthesis, scan-flop swap, chain stitching, generated floorplans, power grids
  and placement for every level; the floorplan check passes at every level and
  fails on a perturbed copy
- bank and tag placed within the -45 ps target (runs 010 and 011)

Open:
- the top misses the placed target by 279 ps (run 009); the fill buffer's
  entry choice and the wire to the far banks fall in one cycle
- the tag's mutant draw catches 21 of 30, under the bar of 85%
  (`signoff/pending`, run 012); survivors at the other levels also need tests
- cell counts of the tag (50,424) and the top (29,629) are far above the
  planned 22,000 and 12,000, and the tag's outline (105.5 x 191.4 um) is far
  above the planned 84 x 154 um, which leaves the top's corridors about 1 um
- clock trees, routing, GDS, hand-off views, whole sign-off runs, flat timing,
  IR drop, the scan shift and four-state simulations and `make signoff`
- the late change (ECO) of the tag partition
- CI takes about 26 minutes against an aim of 20

## Targets and results

Bench figures come from `signoff run signoff/mardan_tc.toml --only
lock,design,bench,coverage` on the RTL of commit ec526d0, and again at commit
e1b58b5 with the same figures. Layout figures name their run in `runs/`; they
come from placed databases with ideal clocks, and the top's rest on views of
the placed partitions, so all of them are estimates. Runs 010 and 011 used the
partition RTL of commit e1b58b5, and run 009 the top RTL of that commit with
views of earlier partition placements, all at `RETURN_QUEUE_DEPTH` 4.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput | at least 1.2 quads per cycle | 1.622 | bench test=workload |
| Hits per unit on the workload | 95 to 99% | 97.33% and 96.87% | bench test=workload |
| Service under conflicting quads | at least 45% per unit | 50.0% | bench test=conflict |
| Hit latency | at most 11 cycles | 10 | bench test=latency |
| Duplicate fills on the workload | | 0 | bench test=workload |
| Duplicate fills, directed window | 0 after the late change | 6 (frozen design) | bench test=dupfill |
| Line and branch coverage | at least 90% | 100% and 100% | signoff coverage |
| Placed WNS, bank (func, SS) | no worse than -45 ps | -20.0 ps | run 010 |
| Placed WNS, tag (func, SS) | no worse than -45 ps | -1.7 ps | run 011 |
| Placed WNS, top (func, SS) | no worse than -45 ps | **-324.1 ps** (fill path) | run 009 |
| Utilization, bank / tag | 54% / 52% | 54.7% / 52.8% | runs 010, 011 |
| Channels between partitions | at most 12 um | 11.62 to 11.79 um | run 008 |
| SE keep-out clear | no cells, no signal routing | clear at placement | run 008 |
| SLVT share, bank / tag / top | at most 35% of cells | 4.2% / 25.9% / 0.3% | runs 010, 011, 009 |
| Cells at synthesis, bank | about 20,000 | 18,251 | run 010 |
| Cells at synthesis, tag | about 22,000 | **50,424** | run 011 |
| Cells at synthesis, top own | about 12,000 | **29,629** | run 009 |
| Static IR drop | 3% per rail | not run | |
| Setup and hold after routing | 909 ps, SS and FF | not run | |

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
| `make bench-LEVEL` | lock, design, bench and mutants of one level |
| `make place-LEVEL` | synthesis, floorplan and placement of one level |
| `make views-LEVEL` | LEF and Liberty views of a placed partition |
| `make early` | `signoff --early` at every level |
| `make model` | both Rumur models, outside CI |
| `make unit` | unit benches of the partitions and the top |

`build/` holds every result and is never committed. A level is rebuilt from
committed files alone with `make place-LEVEL`, partitions before the top.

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
