# Mardan-TC

Mardan-TC is the texture cache shared by the two texture units of a dual-core
GPU cluster, built in ASAP7 for 1.1 GHz (909 ps). It holds 64 KB of 128-byte
lines, eight ways by 64 sets. Each unit sends one quad per cycle and takes back
512 bits of texels. Misses go to L2 on a 64-bit request port, lines return on a
512-bit credited fill port, and control and counters sit behind a 32-bit
AXI4-Lite port at 550 MHz. The design is one hierarchy: the top `mardan_tc`,
the tag partition `tc_tag` (placed once) and the bank partition `tc_bank`
(placed four times), with 20 SRAM macros.

![Routed top level](doc/img/mardan_tc.png)

The picture shows the routed top of run 035: banks 0 and 2 on the west,
banks 1 and 3 on the east, the tag partition in the middle with the corridors
above and below it, the strips and the south margin, the cell-free strips
(black) beside the banks' return-queue pins, and the south-east keep-out.
The south-east corner of run 038's routed top, with the wires that pass the
slot between the keep-out (bottom right) and bank 3's corner (top left), is
in `doc/img/mardan_tc_slot.png` (`make image-slot`). The tag's placement of
run 025 is in `doc/img/tc_tag.png`; the bank's picture
(`doc/img/tc_bank.png`) is of its routed layout of run 027 (the ECO).

## Status

The design is **not signed off**. Run 036's sign-off runs read the tag's
ECO as the flow of commit 992c8ed made it and the top as run 035 laid it out
at commit 24d3830; run 037 rebuilt the bank and the top on a new machine at
commit e9aea83, and run 038 routed the tag and laid the top out again at
commit 5917c04; other figures name their run. The bank partition is
signed off: its whole `signoff` run on its ECO ends with SIGNOFF PASS in
every mode and corner (run 027, commit f8f742b), repeated figure for figure
in runs 029, 031, 034, 036 and 037 (commit e9aea83, with the metal-gap deck
in its drc check). The tag's ECO (run 036, on the previous machine),
routed whole again after its repair, routed clean, and its whole `signoff`
run misses setup by 21.6 ps, one clock pin's slew by 3.7 ps and
the port buffers of `scan_in[2]` and `scan_in[3]`; a further ECO round for
them (`make eco-again-tc_tag`) stopped in its detailed route and has no
routed result. On this machine the tag is routed to GDS by the flow alone,
without its ECO (run 038; flow setup -40.71 ps); no sign-off run of the tag
has read that layout; the top's drc check read it within its windows. The top's flow keeps the slot between the keep-out and
bank 3 free of rows, bars the two M5 tracks beside each partition's east and
west edges from the global route to the end of the detailed route, and runs
its detailed route to the end. Run 038 laid the top out so on the bank's ECO
views and the tag's early views: no resource overflowed in its global route,
and its detailed route ended with two violations, M6 wires that end beside
bank 1 against its abstract, whose layout has no M6 within 1.08 um of those
edges (run 037 without the bars: one, an M4 spacing fault at bank 1's east
edge). Its GDS holds every partition's layout: sign-off's drc check with `--seed 1`
passed on it (the metal-gap deck over the whole die and the kit's deck on
266 of 1,326 windows), as it did on run 037's top merged again with the
tag's layout; the lvs check passed on run 038's top (no short, no open; the
partitions traced to their pins), and the routing check reads the two
violations. The top's timing, slew and clock figures in `signoff/pending`
are run 036's, of run 035's layout, whose whole `signoff` run also missed
routing, DRC and LVS (11 shorts); no whole run has read run 037's or run
038's layout. Each miss is a row of
`signoff/pending`. Figures name the run and commit that made them. Figures
of the top rest on partition views, and every figure that touches an SRAM
rests on typical-only macro views, so both are estimates.

Closed:
- specification, interface, review table and integration notes (`doc/`)
- message and pipeline models in Rumur (`make model`), the quad-level Python
  reference model and the replacement case it generates
- RTL of all three levels, with wrappers for every SRAM, the clock gates and
  the synchronisers; every clock gate enable comes from flops
- RTL freeze at commit 73e3750; the outline, core and pin sides of every
  level are fixed figures (`flow/floorplan/outlines.json`), which the
  floorplan scripts use, `make fit-LEVEL` holds each synthesized netlist to at
  its utilization target, and the layout check holds every placed or routed
  level to (run 034); they are run 025's rather than the freeze's (open below)
- the self-checking testbench: all twelve runs pass (the invalidate run ends
  with `invalidate_again`, a second invalidate written around the reopen of
  the ports, run 034; the duplicate-fill run holds each unit's own line to one
  fetch on every fill id, run 035), `design`, `bench` and
  `mutants` pass at every level and `coverage` at the top (100% of lines and
  branches), all in CI
- constraints for `func` and `shift` at every level with derived partition
  budgets; `signoff --early` passes at every level
- synthesis, scan, generated floorplans, power grids and placement at every
  level
- the flow through the clock tree (SRAMs on the register tree, generated
  clocks left out of the build, the SDC sourced again before repair),
  routing, fill and GDS, the routed-level ECO (`make eco-LEVEL`, which the
  tag routes whole again after its repair) and `make signoff`
- hand-off views of every level, the top included: GDS, LEF, slow and fast
  Liberty, the netlist with scan, SPEF and the SDC of `func` and `shift`,
  written from the signed-off variant and checked as they are written
  (`make handoff-LEVEL`, run 034); the bank's, from its signed-off ECO, passed
  its check with all eight views (run 035), and the tag's and the top's did
  too from their layouts of run 036, which are not signed off
- the bank partition: SIGNOFF PASS in a whole run (28 checks passed; setup
  +0.47 ps at SS, hold +8.85 ps at FF, clock slew 41.2 ps, IR 0.35%,
  34.95 mW), with its figures in `runs/signoff.csv` (run 027); rebuilt from
  scratch on a new machine at commit 8242ac7, its layout, ECO and whole run
  gave SIGNOFF PASS again with every figure the same (27 checks passed, the
  record check not applicable, run 029), and once more in runs 031, 034,
  036 and 037 (on a new machine, the metal-gap deck in its drc check)
- a whole `signoff` run at every level on the current RTL and outlines: the
  bank's (SIGNOFF PASS, runs 034, 036 and 037), the tag's on its ECO and the top's on run
  035's layout with the tag's ECO views (run 036; their misses in
  `signoff/pending`)
- nets across the tag routed round it at every stage (`tag_crossings.tcl`):
  the top's global route of run 032 has no congested edge over the tag
  (446 in run 031)
- the slot between the keep-out's top edge and bank 3 (x 483.68 to
  488.33 um, y 25.00 to 27.31 um), the only way from the south margin's
  east end into the east strip: no row crosses it, so no cell takes its
  tracks, and the floorplan check holds it free of cells and rows (`make
  check-slot-bad`); on the global routes of runs 037 and 038 no cell lies
  in it and no resource overflows anywhere, and their detailed routes leave
  no violation in it (below)
- the metal-gap deck (`signoff/decks/metal_gaps.drc`): every M1, M2 and M3
  gap at least 18 nm, the least that the kit's spacing table allows any
  two edges, measured at every edge, short ones included, over the whole
  die; each level's `signoff` drc check runs it (`decks.own`), and `make
  metal-gaps-bad` (in CI) holds it to a layout that meets the rules and to
  one with five gaps under 18 nm, which the flow's deck does not report
  (run 037)
- own checks, each seen to fail on a bad input: the scan shift simulation
  through every chain, the four-state simulation after each reset, the IR
  split between the levels, flat timing, the metal gaps, and the floorplan
  and scan targets on any database; on run 036's routed set the scan simulation passes at the
  tag and the top (24 chains, 24,879 flops), the layout check passes at every
  level, flat timing fails (below), and the IR split passes (top 1.895%,
  tag 0.419%, bank 0.338%)
- CI passed on a clean clone with an empty HOME in 24.5 minutes at commit
  f8f742b, in 24.2 minutes at commit 7e6e987 (run 027), in 21.8 minutes at
  commit e26b816 (run 028), in 11.8 minutes at commit cdfaeb9 (run 029)
  in 31.7 minutes at commit 5b4b201 (run 032, beside a sign-off run) and
  in 28.9 minutes at commit ec30b7d (run 033, beside the top's detailed
  route), in 29.9 minutes at commit 4f18ea4 (run 034, beside the tag's
  sign-off run), in 25.0 minutes at commit 24d3830 (run 034's landing), in
  26.5 minutes at commit 992c8ed (run 035), and in 24.4 minutes at commit
  56645c5 and 19.6 minutes at commit 0d8cb73 (run 036), in 14.9 minutes
  at commit 391715d (run 037), and in 12.0 minutes at commit 12a4af5 (run
  038, beside a sign-off drc run) and 9.2 minutes at commit 718b221

Open:
- tag, from its whole run on its ECO (run 036; SIGNOFF FAIL, 23 checks
  passed; DRC, LVS, routing, power, bench, mutants and gate-level
  simulation among them): setup -21.6 ps at 47 of 13,223 endpoints (func
  SS) through the lookup's select buffers, one register clock pin at 63.7 ps
  of slew at TT against 60 ps, and `scan_in[2]` and `scan_in[3]` without a
  port buffer. Hold passes (+5.0 ps) and the drop is within 1%. The IR check
  failed only on its stale pending row, which is removed
- the tag's further ECO round (`make eco-again-tc_tag`, variant `closed2`):
  on the flow's extraction it buffered both scan inputs, upsized the two
  clock leaf drivers and met setup (+5.18 ps), but a detailed route of its
  changed nets stopped with DRT-1231 on an untouched scan-enable pin, with
  every unchanged cell held in place (run 036). The round now routes the
  tag whole again, as its first round did (about 2 h 40 min on 14 threads);
  that has not run
- top, laid out with the slot free of rows, the M5 bars beside the
  partitions' edges and a detailed route of up to 64 passes on the bank's
  ECO views and the tag's early views (run 038, commit 5917c04): the
  detailed route fell to 7 violations by its 16th pass and ended with 2 (run
  037 without the bars: 51 by its 22nd, 1 at the end), M6 wires that end
  beside bank 1 near its top, one 19 nm inside its east edge at (488.318,
  214.224) um and one 53 nm outside its west edge at (329.541, 213.776) um;
  sign-off's routing check reads those two (no open, no short between
  nets); the bank's GDS has no M6 within 1.08 um of its east and west
  edges, so both lie against its abstract alone. By hand, the flow's deck
  on clips of the GDS around both, around
  run 037's violation, the slot and bank 3's corner and the south margin's
  west end found only markers of rules that stock blocks break. An M6 bar as
  well (`EDGE_BAR_LAYERS = M5 M6`) went only to the global route, where setup
  read 17 ps worse after repair, and is not in the flow. A route ECO of run
  037's one violation within its guides left 3 (`make route-eco-mardan_tc`;
  not used). Sign-off's drc check with `--seed 1` passed on the GDS; its
  draw held the window of (17.633, 24.840) um but not those of the slot or
  bank 3's east edge. Its lvs check passed: no short, no open among 56,268
  nets, every port labelled (run 038). No whole `signoff` run has read it
- the tag on this machine: routed by the flow from its clock-tree database
  to GDS without an ECO (run 038; 7 passes to no violation, flow setup
  -40.71 ps); its GDS is the tag's view for the top's merge, its LEF and
  timing views are still those of its clock-tree database, and no sign-off
  run of the tag has read it (the top's drc check read it within its
  windows; the top's lvs check traces only to its pins). Its ECO is run 036's, on the previous machine
- the flow's DRC deck (`signoff/pending`, `drc-deck`, a `tool:` row): it
  judges no gap at a wire's end and no gap between long sides whose marker
  reaches a wire's end on M1 to M3; the metal-gap deck stands in for the
  18 nm floor, and the tip rules' larger figures (25 to 31 nm) are judged by
  neither deck: measured on the bank's flow layout of run 037, a tip
  measure gave 735 M3 gaps of 21 nm beside the 34 nm edges of the supply via
  stacks, which the router, under the technology LEF's end-of-line rules,
  treats as sides. Tried again in run 038: the deck as sign-off 1.6d writes
  it still gives no marker on the bad layout
- the DRC deck runs on a draw of windows on a large die (36 of the bank's
  160, 266 of the top's 1,326); rules other than the metal-gap deck's are
  judged only there. The bank passed three further draws (`--seed` 1 to 3,
  run 037). On run 037's top, merged again with the tag's layout, the draw
  of `--seed 1` passed (run 038); it held the window of (17.633, 24.840) um,
  where run 035's GDS broke M3.S.1, but not those of the slot or bank 3's
  east edge, which only the clips by hand have read on runs 037 and 038
- top, laid out to GDS on the final RTL (run 035) and signed off whole on
  the tag's ECO views (run 036, SIGNOFF FAIL): setup -243.1 ps at 1,058 of
  16,781 endpoints (func SS, bank 1's returns into the unit 0 crossbar;
  `u_bank1`'s clock pin sees 207 ps of slew from its leaf buffer,
  `clkbuf_leaf_3_clk`, with two loads and 47 fF), `scan_out[0]`'s output budget missed by 75.9 ps; hold
  -121.0 ps at SS and -130.9 ps at FF (959 endpoints, scan links into the
  unit edges), which no repair had met, since the flow's register hold
  repair was off; 434 pins over the slew limit at SS (the fill path's bank 3
  entries and the crossbars' inputs), 69 at TT and 31 at FF; port skew
  105.6 ps at SS (941 of 4,208 port registers over 45.45 ps) and 8 clock pins
  over 60 ps of slew at TT; 310 router violations (sign-off's routing check)
  after the ten passes that the flow then ran, 244 of them in the slot
  between the keep-out's top edge and bank 3's south-east corner (x 487 to
  489 um, y 25 to 28 um), and the DRC deck's 10 violations there, with
  M2.S.1 and M3.S.1 gaps there and at (17.633, 24.840) um, and M6.AUX.3 and
  V6 spacing just inside bank 3's east edge (487.248, 34.688 and 486.768,
  34.192 um), which that run did not report; LVS finds 11 shorts where the router left violations, one of them
  joining VDD and VSS to two credits of bank 3 (on the GDS merged again with
  the tag's ECO, whose cells now match their views).
  The drop check passes (1.89% on VDD, 1.90% on VSS, against 2%), as do
  bench, mutants, coverage, gate-level simulation, equivalence, crossings
  and power
- the top's register hold repair: it now runs in a session of its own after
  the port chains (`hold_route.tcl`, `TOP_GRT_HOLD_REPAIR = 1`); on a copy
  of run 035's database it took the registers' hold at the global route from
  -98.1 to -55.7 ps with about 2,700 buffers, and setup from -199.7 to
  -176.1 ps (run 036); in run 037, on the bank's ECO views and the tag's
  early views, from -174.0 to -16.0 ps by its own table, with setup at
  -179.1 ps (TNS -112.2 ns) and no overflowed resource afterwards
- flat timing on run 036's routed set (the bank's ECO, the tag's ECO, the top
  of run 035): setup -277.5 ps at func SS and hold -131.0 ps at FF; bank 1's
  registers are clocked 68.0 ps after the top's at SS and 100.5 ps at FF,
  bank 0 and the tag 34.6 and 23.7 ps before them at FF, against 20 ps
- the late change (ECO) of the tag partition, after RTL freeze
- the outlines: fixed since run 025 and held as figures, but not those of
  the RTL freeze (510.840 by 255.420 um), because the tag was lowered after
  freeze to leave the corridors that the top's crossing nets need
- surviving mutants: CI's mutant check passes at every level, but at commits
  992c8ed (run 035) and 56645c5 (run 036) it noted the same 2 survivors at
  the bank, 5 at the tag and none at the top. By reading of the RTL, not by proof, the seven change no port
  under a legal reset or a reachable queue state, and one of them
  (`push_seen` at the tag) shows only at the tag's own `ctl_idle`, which a
  bench of the top cannot see; they stay survivors (run 035's record)
- the hand-off of the tag and the top: both are written and checked, but
  from layouts that are not signed off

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
| Clock pin slew and port skew, tag | 60 ps / 45.45 ps | 63.7 ps / 20.7 ps after the ECO routed whole | signoff, run 036 |
| Static IR drop, bank | 1% (its share of 3%) | 0.35% | signoff, run 027 |
| Power, bank / tag, workload at TT | | 34.95 / 40.43 mW | signoff, runs 027 (029, 031) and 036 |
| Utilization, bank / tag | 54% / 52% | 56.5% routed (run 027) / 56% routed (run 025) | runs 027, 025 |
| SLVT share, bank | at most 35% of cells | 3.0% (454 of 14,907) | run 027 |
| Channels between partitions | at most 12 um | 11.8 um planned; corridors 16.74 and 17.28 um | run 025 floorplan |
| SE keep-out clear | no cells, no signal routing | clear at placement | run 022 |
| Cells at synthesis, bank / tag / top own | at most 1.5 x 40,000 / 44,000 / 24,000 planned | 12,179 / 50,619 / 33,998 (floorplan count) | run 025 |
| Setup after global route, tag (flow, SS) | 0 ps | +0.08 ps, no overflow | run 025 |
| Routed setup, tag (flow final report, SS) | 0 ps | -25.42 ps, no router violation (run 025); -40.71 ps on the fixed outline (run 034, and again in run 038 on a new machine); -21.57 ps after the ECO routed whole (run 036) | runs 025, 034, 036 and 038 |
| Setup and hold after the tree, top (flow, slow corner) | 0 ps | 0 ps / -344.9 ps, hold not repaired (the flow mixes corners in axi_clk's latency) | run 027 |
| Global route overflow, top | 0 | 0 after the repair and after the hold stages (ten, the M5 bars beside the partitions' edges, run 038); 0 (ten, the slot without rows, the bank's ECO views and the tag's early views, run 037); 822 (thirty iterations, run 026); 920 (thirty, clocks on M5 to M7, run 027); 359 (ten, early views, run 029); 1,088 (ten, final views of run 029); 262 (ten, soft blockage in the south margin, run 030); 823 (ten, late leaves, the tag's early views, run 031); 369 (ten, nets round the tag, run 032); 0 (ten, fixed floorplan, the tag's early views, run 034); 483, and 535 after the hold stage (ten, the tag's routed views, run 035) | runs 026, 027, 029, 030, 031, 032, 034, 035, 037, 038 |
| Setup after global route and repair, top (flow, SS) | 0 ps | -177.2 ps (TNS -99.9 ns, no overflow), from -297.5 ps, with the M5 bars, all stages on the bank's ECO views and the tag's early views, in run 038 (the same worst slack before repair without the bars); -119.4 ps (TNS -11.6 ns, no overflow), from -217.1 ps, the global route on the bank's clock-tree views, in run 037; -625.4 ps after ten iterations (2,635 overflowed resources), from -1,062.6 ps; -24.4 ps after a three-iteration trial (9,276); -147.8 ps (TNS -3.1 ns) on early views (359), from -199.5 ps; -184.7 ps (TNS -0.33 ns) on final views (1,088), from -250.8 ps; -84.24 ps (TNS -0.18 ns, 262) in run 030; -54.78 ps (TNS -0.37 ns, 823), from -120.0 ps, in run 031; -105.16 ps (TNS -0.12 ns, 369), from -272.0 ps, in run 032; -337.2 ps (TNS -0.92 ns, no overflow), from -506.6 ps, on early views in run 034; -184.3 ps (TNS -4.6 ns, 483), from -215.9 ps, on the tag's routed views in run 035 | runs 027, 029, 030, 031, 032, 034, 035, 037, 038 |
| Setup and hold, tag after routing (every mode and corner) | 0 ps | -25.4 ps / -6.7 ps before its ECO (run 025); -20.4 ps / +5.1 ps after the ECO of run 028; -26.2 ps / +1.8 ps after the ECO of run 029; -45.1 ps / +3.6 ps after the ECO of run 032; -40.7 ps / -2.8 ps before the ECO on the fixed outline (run 034); -21.6 ps / +5.0 ps after the ECO routed whole (run 036) | signoff, runs 027, 028, 029, 032, 034 and 036 |
| Static IR drop, tag | 1% | 0.419% with the FIFO-macro grid on the ECO routed whole (run 036); 0.68% (VDD), 0.63% (VSS) in run 028, 0.674% in run 032; 1.23% without that grid (run 034) | signoff, runs 028, 032, 034 and 036 |
| Setup, top after routing (func, SS) | 0 ps | -998.2 ps at 2,937 of 16,777 endpoints, on run 026's layout; -131.6 ps at 913 on run 032's; -243.1 ps at 1,059 of 16,781 on run 035's (slack check alone), and -243.1 ps at 1,058 in a whole run on the tag's ECO views (run 036) | signoff, runs 027, 032, 035 and 036 |
| Static IR drop, top | 2% (its share of 3%) | 21.58% on VDD, 11.41% on VSS, on run 026's layout; 1.89% on VDD, 1.90% on VSS, on run 035's (drop check alone) | signoff, runs 027 and 035 |
| Router violations, top | 0 | 1,208 after four passes (sign-off's count, run 027); 119 after ten passes (the flow's count, run 032); 310 after ten passes (the flow's count, run 035); 1 at the route's end, at bank 1's east edge (the flow's count and sign-off's, run 037); 2 at the route's end, M6 ends beside bank 1 against its abstract, with the M5 bars (the flow's count and sign-off's, run 038) | signoff runs 027, 037 and 038, flow runs 032, 035, 037 and 038 |

## Tools

The project needs `signoff`, the sign-off command installed on the design
machine; only its SIGNOFF PASS signs a level off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout (the metal-gap deck),
Python 3 and, outside CI, Rumur (Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing (`.ci/run` calls it) |
| `make signoff` | every level from its sources to GDS, `signoff` at every level, then the own checks |
| `make bench-LEVEL` | lock, design, bench and mutants of one level (coverage too at the top) |
| `make place-LEVEL` | synthesis, floorplan and placement of one level |
| `make layout-LEVEL` | clock tree, routing, fill and GDS of one level |
| `make eco-LEVEL` | timing ECO on the routed level (variant `closed`) |
| `make eco-route-LEVEL` | the ECO's detailed route, report and GDS again from its checkpoint after the global route |
| `make eco-again-LEVEL` | a further ECO round on the variant `closed`, written as `closed2` (input ports buffered, unchanged cells held in place) |
| `make route-eco-mardan_tc` | a route ECO on the top's routed database for the router's violations against a partition, then fill, report and GDS (not a step of the flow) |
| `make views-LEVEL` | LEF, GDS and Liberty (one corner a session) of a routed partition |
| `make handoff-LEVEL`, `make handoff-check-bad` | GDS, LEF, slow and fast Liberty, netlist, SPEF and `func` and `shift` SDC of a level's signed-off layout in `build/handoff/`, checked; and the check's failure on bad folders |
| `make fit-LEVEL` | the synthesized netlist against its frozen outline at the utilization target |
| `make signoff-LEVEL` | a whole `signoff` run of one level |
| `make scan-LEVEL`, `make scan-bad` | scan shift simulation of every chain, and its failure on a broken chain |
| `make metal-gaps-bad` | the metal-gap deck that `signoff` runs at every level (`signoff/decks/metal_gaps.drc`), held to a layout that meets the kit's M1 to M3 spacing and to one with five gaps under 18 nm |
| `make xprop`, `make xprop-bad` | four-state simulation after each reset, and its failure on a lost reset |
| `make check-floorplan-LEVEL` | frozen outline and pin sides, utilization, SLVT, keep-out and scan targets on a database |
| `make check-slot-bad` | the floorplan check's failure on a copy of the top's placement with a cell and a row in the slot beside the keep-out |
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
