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
(`doc/img/tc_bank.png`) is of its routed layout of run 027 (the ECO).

## Status

The design is **not signed off**. The bank partition is: its whole `signoff`
run on the ECO of run 027 (commit f8f742b and the commit that records run 027)
ends with SIGNOFF PASS in every mode and corner, and run 029 repeated it figure
for figure on a new machine from commit 8242ac7. The tag partition and the
top are not. The tag's figures come from its ECO and whole run of run 029
(commit 583afe3 and the commits that record run 029), and its views were
written from that ECO. The top's sign-off figures still rest on run 026's
layout and run 025's views; its global-route figures of run 029 rest on early
views of the partitions (their clock-tree databases) and on their final views
of run 029 (commit cdfaeb9). Run 030 routed that global route in detail (three
passes, 2,156 router violations) and read it with `signoff run --only` (no
verdict): setup -131.7 ps, hold -177.5 ps, port skew 97.7 ps, IR 6.55%; the
tag's ECO with 40 twins read setup -32.0 ps in a whole run (commit 9941ea0
and its parent); the runs of the settings committed at 9941ea0 were cut off
with the machine. Run 031 rebuilt every level on a new machine from commit
d463ab7: the bank's whole run gave SIGNOFF PASS with every figure of run 027,
the tag's layout repeated run 025 (setup -25.42 ps before its ECO), and the
top, with the register tree's late leaves on a branch of their own (commit
8f89316), reached its global route (setup -54.78 ps after repair, 823
overflowed resources, hold not repaired); its detailed route was stopped
by the kernel's out-of-memory killer beside a CI rehearsal, and the tag's ECO
was not started. Every level has a routed GDS and a whole `signoff`
run, and each miss is a row of `signoff/pending`. Figures name the run and
commit that made them. Figures of the top rest on partition views, and every
figure that touches an SRAM rests on typical-only macro views, so both are
estimates.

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
- the bank partition: SIGNOFF PASS in a whole run (28 checks passed; setup
  +0.47 ps at SS, hold +8.85 ps at FF, clock slew 41.2 ps, IR 0.35%,
  34.95 mW), with its figures in `runs/signoff.csv` (run 027); rebuilt from
  scratch on a new machine at commit 8242ac7, its layout, ECO and whole run
  gave SIGNOFF PASS again with every figure the same (27 checks passed, the
  record check not applicable, run 029), and once more in run 031
- a whole `signoff` run at every level on routed GDS: the bank's of run 027
  (SIGNOFF PASS, again in run 029), the tag's of run 029 on its ECO (setup and slew
  left), and the top's of run 027 on the routed layout of run 026
- own checks, each seen to fail on a bad input: the scan shift simulation
  through every chain, the four-state simulation after each reset, the IR
  split between the levels, flat timing, and the floorplan and scan targets
  on any database; each has run on the routed set (runs 026 and 027)
- CI passed on a clean clone with an empty HOME in 24.5 minutes at commit
  f8f742b, in 24.2 minutes at commit 7e6e987 (run 027), in 21.8 minutes at
  commit e26b816 (run 028) and in 11.8 minutes at commit cdfaeb9 (run 029)

Open:
- tag: rebuilt on a new machine, its layout repeats run 025 exactly (setup
  -25.42 ps, flow final report). Its ECO (`make eco-tc_tag`, run 029) adds the
  FIFO-macro grid of run 028 (M5 straps every 1.08 um over the two FIFO
  macros), gives seventeen slow buffers twins (the twin step had never looked
  at a buffer under a generate block before) and repairs hold. Its whole
  `signoff` run (run 029, commit 583afe3) passes 25 checks, among them IR
  (0.67%), hold (+1.8 ps), clock slew (55.9 ps), DRC, LVS, bench and mutants,
  and writes the tag's rows of `runs/signoff.csv`; it misses setup (-26.2 ps
  at 30 endpoints, in `u_table`) and slew (16 pins, worst 328.5 ps, on
  scan-enable loads). Run 028's ECO had -20.4 ps and 20 pins at 334 ps. The
  ECO's repair before routing sees none of these setup misses, which appear
  only after the detailed route
- top: its whole `signoff` run (run 027, on run 026's layout) passes 18
  checks and misses setup (-998.2 ps), hold (-627 ps), slew, clock port skew
  (388 ps), IR (21.58%), routing (1,208 router violations), DRC, LVS
  (37 shorts), levels and record. The IR miss lay mostly on two rows' rails
  that had no via to the straps; the grid's fix (a 0.54 um partition halo) is
  committed and checked on a floorplan. The top was rebuilt with it, with
  clock nets on M5 to M7 and its clock gates balanced after the tree: a global
  route of ten iterations leaves 2,635 overflowed resources, and the repair on
  its parasitics took setup from -1,062.6 ps to -625.4 ps and slew violations
  from 1,412 to 60 (flow, SS; hold not repaired, -637.6 ps). No detailed route
  of it has been made yet. Congestion sets both the detours and the repair's
  runtime (run 027). On views of the partitions' clock-tree databases (run
  029, estimates), a buffer tree for the scan enable, buffers for the nets
  that cross the tag, bank 2's bundle spread over 96 um of M7 over bank 3 and
  a tenth of M4 to M6 kept for the detailed router and M7 kept whole took the
  global route to 359 overflowed resources (all on M6, at most one over on
  any edge) and setup after repair to -147.8 ps (TNS -3.1 ns, 11 slew
  violations; hold not repaired, -413 ps). Its detailed route needs more than 18 GB at five
  threads and was not made beside the tag's ECO; the worst endpoint left is
  `u_bank0/rq1_pop`, a wire of about 450 um across the die. On the final
  views of run 029 the same flow (commit cdfaeb9) leaves 1,088 overflowed
  resources, nearly all in the slot between the keep-out and bank 3, on unit
  1's return crossbar, and setup
  after repair -184.7 ps (TNS -0.33 ns, 17 slew violations; hold not
  repaired, -391.5 ps); no detailed route of it has been made
- top clock tree and hold (run 031): the top's flow repairs no hold, and a
  hold repair at the global route (5,638 endpoints) was far too slow to keep.
  Most misses at the fast corner are input ports into the fill buffer's gated
  entries and scan connections between registers on different gated trees,
  which call for chains ordered by clock group after the tree. The register
  tree's root net and one repair net still cross the tag (446 congested
  edges of the global route of run 031)
- the IR split: the top's drop is over its 2% share; the tag's 0.67% (run 029)
  and the bank's 0.35% (run 027) are within their 1%
- flat timing on the routed set of run 027 (the bank's ECO, the tag and top
  of run 026): setup -1,008.9 ps and hold -733.5 ps at func SS, bank 1
  clocked 560.5 ps after the top's registers
- the layout check finds one signal net across the keep-out of run 026's top
- the late change (ECO) of the tag partition, after RTL freeze

## Targets and results

Bench figures come from `signoff run signoff/mardan_tc.toml --only
lock,design,bench` on the RTL of commit 73e3750 (the bank's whole run of run
021 gave the same figures), coverage and mutants from CI's runs at commit
6a84054 (run 016). Layout figures name their run in `runs/`. Run 025 rebuilt every level on a new
machine, so figures of runs 021 and earlier belong to the earlier build. Run 027's sign-off run of
the top read run 026's routed layout.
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
| Routed setup, bank (every mode and corner) | 0 ps | +0.47 ps after the ECO | signoff, run 027 |
| Routed hold, bank (every mode and corner) | 0 ps | +8.85 ps after the ECO | signoff, run 027 |
| Clock pin slew and port skew, bank | 60 ps / 45.45 ps | 41.2 ps / 29.1 ps | signoff, run 027 |
| Static IR drop, bank | 1% (its share of 3%) | 0.35% | signoff, run 027 |
| Power, bank / tag, workload at TT | | 34.95 / 40.61 mW | signoff, runs 027 (029) and 029 |
| Utilization, bank / tag | 54% / 52% | 56.5% routed (run 027) / 56% routed (run 025) | runs 027, 025 |
| SLVT share, bank | at most 35% of cells | 3.0% (454 of 14,907) | run 027 |
| Channels between partitions | at most 12 um | 11.8 um planned; corridors 16.74 and 17.28 um | run 025 floorplan |
| SE keep-out clear | no cells, no signal routing | clear at placement | run 022 |
| Cells at synthesis, bank / tag / top own | at most 1.5 x 40,000 / 44,000 / 24,000 planned | 12,179 / 50,619 / 33,998 (floorplan count) | run 025 |
| Setup after global route, tag (flow, SS) | 0 ps | +0.08 ps, no overflow | run 025 |
| Routed setup, tag (flow final report, SS) | 0 ps | -25.42 ps, no router violation | run 025 |
| Setup and hold after the tree, top (flow, slow corner) | 0 ps | 0 ps / -344.9 ps, hold not repaired (the flow mixes corners in axi_clk's latency) | run 027 |
| Global route overflow, top | 0 | 822 (thirty iterations, run 026); 920 (thirty, clocks on M5 to M7, run 027); 359 (ten, early views, run 029); 1,088 (ten, final views of run 029); 262 (ten, soft blockage in the south margin, run 030); 823 (ten, late leaves, the tag's early views, run 031) | runs 026, 027, 029, 030, 031 |
| Setup after global route and repair, top (flow, SS) | 0 ps | -625.4 ps after ten iterations (2,635 overflowed resources), from -1,062.6 ps; -24.4 ps after a three-iteration trial (9,276); -147.8 ps (TNS -3.1 ns) on early views (359), from -199.5 ps; -184.7 ps (TNS -0.33 ns) on final views (1,088), from -250.8 ps; -84.24 ps (TNS -0.18 ns, 262) in run 030; -54.78 ps (TNS -0.37 ns, 823), from -120.0 ps, in run 031 | runs 027, 029, 030, 031 |
| Setup and hold, tag after routing (every mode and corner) | 0 ps | -25.4 ps / -6.7 ps before its ECO (run 025); -20.4 ps / +5.1 ps after the ECO of run 028; -26.2 ps / +1.8 ps after the ECO of run 029 | signoff, runs 027, 028 and 029 |
| Static IR drop, tag | 1% | 0.68% (VDD), 0.63% (VSS) with the FIFO-macro grid (0.67% in run 029); 1.23% before it | signoff, runs 028 and 029 (run 027 before) |
| Setup, top after routing (func, SS) | 0 ps | -998.2 ps at 2,937 of 16,777 endpoints, on run 026's layout | signoff, run 027 |
| Static IR drop, top | 2% (its share of 3%) | 21.58% on VDD, 11.41% on VSS, on run 026's layout | signoff, run 027 |
| Router violations, top | 0 | 1,208 after four passes (sign-off's count) | signoff, run 027 |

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
| `make check-layout` | the same targets on every level's routed database |
| `make flat-timing`, `make flat-timing-bad` | flat timing across the hierarchy with every level's netlist and SPEF, and its failure on a netlist without a partition |
| `make ir-split`, `make ir-split-bad` | the IR drop of each level against its share, from the sign-off reports, and its failure on bad reports |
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
