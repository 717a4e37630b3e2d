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

The design is **not signed off**. Every level has been taken through its clock
tree, routing and GDS at least once, and the bank has had a whole `signoff`
run, but no level passes yet. The figures below name the run and commit that
made them; layout figures of the top rest on partition views and are estimates.

Closed:
- specification, interface, review table and integration notes (`doc/`)
- message and pipeline models in Rumur (`make model`), the quad-level Python
  reference model and the replacement case it generates
- RTL of all three levels, with wrappers for every SRAM, the clock gates and
  the synchronisers; every clock gate enable comes from flops
- the self-checking testbench: all twelve runs pass; `design`, `bench` and
  `mutants` pass at every level and `coverage` at the top (100% of lines and
  branches), in CI
- constraints for `func` and `shift` at every level with derived partition
  budgets; `signoff --early` passes at every level
- synthesis, scan, generated floorplans, power grids and placement for every
  level, with the top placed at -18.1 ps (run 014) against -45 ps
- the flow through the clock tree (SRAMs on the register tree, SDC sourced
  again before repair), routing, fill and GDS, the routed-level ECO
  (`make eco-LEVEL`) and hand-off views (`make handoff-LEVEL`)
- own checks: scan shift simulation through every chain (`make scan-LEVEL`),
  four-state simulation after each reset (`make xprop`), floorplan and scan
  targets on any database (`make check-floorplan-LEVEL`), each seen to fail on
  a bad input

Open:
- no level passes a whole `signoff` run yet (see below), so nothing is signed
  off and RTL freeze is not declared
- the top's clock tree: the tree builder treats clock gates and partitions as
  macro sinks and delayed some branches by up to 690 ps (run 019), so the top
  was routed without timing repair and its timing is not closed
- flat timing across the hierarchy, the IR split between levels and the
  layout checks on the routed databases are written but not yet run on a
  complete set of routed levels
- the late change (ECO) of the tag partition
- CI took 29 minutes on a loaded machine against an aim of 20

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
