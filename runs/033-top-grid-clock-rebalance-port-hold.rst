The top's grid, clock rebalance and input hold, and the tag with its one-hot select
===================================================================================

This run laid the tag out with the one-hot held-entry select of commit
5b4b201, and made the top again from its synthesis with four changes drawn
from run 032's sign-off reports: a new grid above M6, strips clear of cells
beside the banks' return-queue pins, a clock rebalance on the global route's
parasitics, and delay chains at the input ports. The chains ordered by clock
leaf (commit ae802e8) are in a top run for the first time. Times are
wall-clock, with the tag (eight threads) and the top (six, then nine) side by
side.

Grid
----

Sign-off's drop check of run 032 put the worst drop at the banks' current
points (45.8 mV, 6.54% on VDD). Sign-off injects a partition's current into
each of its M6 pin straps at the partition's centre, and feeds the net at one
point on one M9 strap in each 50 um square. The M9 straps (1.6 um every
25 um, 0.401 ohm a square) and the M6 pin strap between two M7 straps
10.8 um apart made most of it. The routed top of run 032 was solved again
with sign-off's own script, resistances, power and feed points after its
grid above M6 was drawn anew (``pdngen`` on the routed database, in a scratch
session):

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - Grid above M6
     - VDD
     - VSS
   * - run 032: M7 0.544 um every 10.8 um, M8 and M9 1.6 um every 25 um
     - 6.54%
     - 5.90%
   * - M8 and M9 2.0 um every 12 um
     - 3.87%
     -
   * - M8 and M9 2.0 um every 6 um
     - 2.52%
     -
   * - and M7 0.288 um every 5.4 um (``flow/pdn_top.tcl`` now)
     - 1.89%
     - 1.90%

The first row repeats sign-off's figure exactly, so the scratch solve is the
check's own. The worst point stays at a partition's centre, and the top's
worst cell dropped 1.2%. These figures rest on run 032's placement and on
typical-only macro views, so they are estimates.

Clock rebalance
---------------

Run 032's sign-off read the unit 1 edge's request registers 86 ps and its
return buffers 74 ps after the registers' mean at SS, although the balance
after the tree had put both gates within 6 ps of it on placement estimates.
A trial on run 032's database, routed globally again, read the same branches
83 and 60 ps late and bank 1's clock pin 90 ps after bank 0's, so the global
route's parasitics see what sign-off saw. ``clock_rebalance.tcl`` moves each
gate's registers (the middle of their earliest and latest arrival) and each
partition's inner registers to the ungated registers' mean; in the trial the
unit 1 edge's registers came from 837 to 739 ps against a mean of 755 ps.

In the flow the step first ran inside the global route stage. Inside an
incremental route the parasitics can't be estimated (EST-0005); an
incremental route after the step's removed buffers crashed in its first
detailed placement (signal 11 in ``GlobalRouter::addDirtyNet``), and a second
whole route left the parasitics in a state that ``repair_design`` refused
(EST-0104). The step is therefore a stage of its own, ``4_2_rebalance``,
which routes the tree's database globally, balances it and writes it out;
the global route stage starts from that database.

On run 033's own global route (ungated mean 669.0 ps, flow, slow corner) the
step found banks 0, 2 and 3 and the tag 66 to 103 ps early and bank 1 within
7 ps, the unit 1 edge's request registers 33 ps and its second return buffer
42 ps late, and the fill buffer's bank gates 0 and 2 40 to 56 ps early. In
five rounds (12, 2, 1, 1 and 1 clock pins changed) every partition came within
15 ps of the mean (bank 0 -10.5, bank 3 -14.7, tag -11.1 ps) and every gate
within 27.3 ps, the rest being less than one buffer's delay. The spread of the
four banks' inner registers fell from 109 ps to 18 ps. The gates' registers
are measured by the middle of their earliest and latest arrival, since a
gate moves its whole branch; the spread inside a branch (up to 70 ps in a fill
entry, trial on run 032) is the tree's and is not changed here.

Input hold
----------

Sign-off of run 032 read the L2 fill data into the fill entries 127.9 ps
early at SS (setup slack 181 ps on the same paths), and the request data of
unit 1 100.1 ps early. The input minimum delay is zero at the mean arrival,
so the 5% derates on the two clock paths alone take about 64 ps at SS, and a
late capture clock adds to it. ``port_hold.tcl`` gives each input port with
a hold miss a chain of ``BUFx2`` ahead of its port buffer, in rounds, as long
as the hold slack needs (15 ps of margin) and the setup slack allows (25 ps
kept). A trial on run 032's database read about 24 ps of hold gained and 26
ps of setup lost for each buffer, so a port whose hold and setup slacks add
up to less than about 40 ps can't be closed by delay alone.

In the flow the chains first ran in the global route stage, followed by an
incremental route, which crashed in its first detailed placement (signal 11
in ``GlobalRouter::addDirtyNet``) as after the clock rebalance. Before that an
estimate of the parasitics straight after the chains had stopped on EST-0104.
Hold is therefore a stage of its own too (``5_1_hold``, ``hold_stage.tcl``):
it routes the setup-repaired database globally, adds the chains, legalises,
and routes it whole again for the detailed router. The flow's hold repair of
the register paths (``TOP_GRT_HOLD_REPAIR``) has not run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage (flow, both corners, global route parasitics)
     - Figure
   * - clock tree (9 threads)
     - 12 min; setup -174.9 ps after its repair, at scan links into the
       fill entries (timed at 909 ps in the flow's mode only)
   * - clock rebalance stage
     - 12 min; setup -398.2 ps before, -329.2 ps after (the partitions
       moved by up to 103 ps)
   * - global route stage
     - setup -335.4 ps and 329 slew violations before repair; after the
       repair, four endpoints miss, at ``scan_out[0]`` (-274.2 ps)
   * - hold stage
     - 5,063 buffers at 794 ports in three rounds; setup -102.4 ps, hold
       -262.6 ps (both corners loaded, AXI paths included), 71 slew
       violations, 360 overflowed resources after the last route

Pin strips
----------

A strip of 3 um beside each bank's return-queue pins, beyond the rows' halo
(1.08 um) and end caps, is a hard placement blockage. The first try put the
strip against the halo, over the rows' end caps, and detailed placement
failed its check (DPL-0033); the strip now starts 0.432 um further out.
The detailed route (ten passes, nine threads, 1 h 55 min, 26.8 GB peak)
left 104 violations by the router's own count (21,485 after the first pass,
4,504 after the second), against 119 in run 032. None is on a return-queue
net at a bank's pins any more (116 in run 032). Of the 104, 71 lie on one
net, ``disp0_credit[0]``, along y = 34.8 um over bank 2 from x = 20 to 170
um (shorts with the bank's obstruction and its M6 supply pins, and six V6
cut spacings), 23 at the east edges of banks 1 and 3 on wire-buffer and
waypoint nets of the unit 1 crossbar, and 6 on ``disp1_credit[1]`` at bank
3's south-east corner.

The tag
-------

The tag was laid out from synthesis with the one-hot held-entry select:
50,285 cells at synthesis against 50,619 (run 032), an outline 0.108 um
narrower (126.846 by 159.03 um), global route setup +0.03 ps and hold +10.0
ps after repair, and a detailed route clean after its last pass (3 h 26 min,
eight threads, 20.9 GB). The flow's final report read setup -34.19 ps.

Its whole ``signoff`` run on this layout, before any ECO (``-D
variant=base``), ended SIGNOFF FAIL with 24 checks passed: setup -34.2 ps at
51 endpoints (func SS), worst ``g_unit[1].u_front/t2_index[1]`` into
``g_unit[1].u_lookup/t3_count[21]``, the held-entry select no longer among
them; hold -0.5 ps at one FIFO macro input at FF; 35 pins over the slew
limit at SS (worst 391.9 ps at ``clone14032/A``); and a drop of 1.76% on VDD
and 1.08% on VSS at the FIFO macros, which failed because this layout lacks
the FIFO macro grid that the ECO adds. Power read 40.37 mW. The ECO of this
layout was not run.

The new views differ from run 032's: the outline is narrower and the pins
have moved. The top of this run was therefore made on the tag's views of run
032's ECO, whose RTL predates the one-hot select, and its figures rest on
them. The new views wait outside the build for the top's next run.

Sign-off of the routed top, in part
-----------------------------------

``signoff run signoff/mardan_tc.toml --only slack,clocks,electrical`` (ten
threads, on the tag's views of run 032's ECO and the bank's of run 031):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run 032 (whole run)
     - Run 033 (these checks)
   * - setup, func SS
     - -131.6 ps, 913 endpoints
     - -150.9 ps, 1,065 endpoints
   * - hold, func SS
     - -146.2 ps, 3,782 endpoints
     - -105.1 ps, 631 endpoints
   * - hold, func FF
     - -122.8 ps, 5,489 endpoints
     - -114.9 ps, 1,209 endpoints
   * - L2 fill data into the fill entries, hold misses at FF
     - 2,043 (worst -87.1 ps)
     - 0
   * - pins over the slew limit, SS / TT / FF
     - 476 / 97 / 46
     - 327 / 50 / 27
   * - output setup at ``scan_out[0]``, func SS
     - met
     - -98.7 ps

Setup still misses on the return bundles that cross the die: 936 endpoints
from bank 1 and 72 from bank 3 into the unit 0 crossbar (worst
``u_bank1/rq0_data[137]`` into ``u_ret_xbar0/tex_data[393]``), none of which
the clock rebalance could help, since it brought the banks to the mean and
these paths need the far bank early. The hold misses left at FF are the fill
buffer's own register paths (498, worst -26.0 ps) and those into bank 1
(270, -40.9 ps), scan links (141, -114.9 ps), the unit 1 edge's registers
(128, -82.9 ps) and ``u1_tex_ready`` (103, -69.6 ps, a port whose setup
slack limited its chain), which the flow's register hold repair is meant
for. After the chains' new order, ``scan_out[0]`` is driven from a flop of the
unit 1 crossbar (``u_ret_xbar1/tex_data[301]``), and its output budget is
missed by 98.7 ps.

The clocks check read the port skew almost unchanged: 89.8 ps at SS against
45.45 ps (909 of 4,208 port registers over; 89.4 ps and 776 in run 032), worst
again the unit 1 edge's request registers (``u_edge1/main_data[63]`` at 721.2
ps against a mean of 631.4 ps), and 6 register clock pins over 60 ps of slew
at TT (worst 153.46 ps at ``u_fill_path/written_id[13]``). The rebalance
stage had read that gate's registers 33 ps late on its global route and left
them 9 ps late, so the global route's parasitics still miss about 80 ps on
that branch after routing; run 032's trace of it showed a single clock net
of 91 ps of wire delay and 302 ps of slew at SS
(``wire4905`` to ``clkbuf_leaf_3_clk``). The rebalance is kept for the
partitions, whose spread it cut, but does not close the port skew.

The drop was not judged by sign-off on this layout. The scratch solve of the
grid section, on run 033's own routed database with run 032's power for each
instance (instances new in run 033, such as the delay chains, get none), read
1.89% on VDD and 1.90% on VSS, as it had read for run 032's layout with the
new grid; it is an estimate.

The layout check (``make check-floorplan-mardan_tc CHECK_STAGE=6_final``)
passes on the routed top: no cell, row or signal net in the keep-out, SLVT
on 1,681 of 48,650 cells (3.5%), the supply grid on M1, M2, M3, M5 to M9,
and four chains of 1,931 and 1,932 flops holding all 7,726 scan flops. The
scan shift simulation (``make scan-mardan_tc``, 98 s) flushed all 24 chains
of the routed set (this run's top, the bank's ECO of run 031 and the tag's of
run 032), the top's four in their new order by clock leaf among
them: 24,877 of 24,877 flops, each chain's length measured as built.

Not done
--------

- The top's whole ``signoff`` run of this layout, its flat timing, the IR
  split were not run; only slack, electrical and clocks
  were (below). Its drop, routing, LVS and DRC figures by sign-off are still
  run 032's.
- The flow's hold repair of the register paths has not run in the top's
  flow. A trial on the hold stage's database (global route parasitics, both
  corners, AXI paths left out) found 1,369 endpoints under zero before it
  (688 inside the fill buffer, 266 from the fill buffer into bank 1, 128 in
  the unit 1 edge, 133 scan links, 93 from ``clk_div_phase`` and a few
  inputs whose setup slack limits their chains) against 6,953 on run 032's
  global route, and ``repair_timing -hold`` left 22 of them (worst -13.9 ps
  at ``l2_miss_ready``) in 67 minutes on three threads, with setup moving
  from -102.4 to -109.1 ps.
- The tag's ECO of its new layout was not run, and the top is not yet made on
  the tag's new views.
- In the flow's own mode the scan links are timed at the core period, so its
  repairs spend effort on them (-174.9 ps after the tree, at links that the
  leaf ordering made longer); sign-off times them only in shift, at 10 ns.
