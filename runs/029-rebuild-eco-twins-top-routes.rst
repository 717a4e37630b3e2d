Rebuild on a new machine, the ECO's twin step, and the top's crossings
======================================================================

The machine came without the build cache, so every level was rebuilt from the
committed files. The partitions' results repeat exactly at the same thread
counts. The session then fixed the ECO's twin step, which had never looked at
a buffer under a generate block, and worked on the top's global route on early
partition views.

Rebuild
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level and stage
     - Threads, time
     - Figure
     - Same as
   * - bank, ``make layout-tc_bank``
     - 4, 39.5 min
     - routed, no router violation
     - run 025
   * - bank, ``make eco-tc_bank``
     - 6, 13 min
     - flow final setup -2.30 ps
     - run 027 (-2.30 ps)
   * - bank, whole ``signoff`` run (``-j 4``, ``--record``)
     - 4, 23 min
     - SIGNOFF PASS: setup +0.474 ps, hold +8.85 ps, clock slew 41.2 ps,
       port skew 29.1 ps, IR 0.348%, 34.954 mW
     - run 027, figure for figure (``runs/signoff.csv`` unchanged)
   * - tag, ``make layout-tc_tag``
     - 8, about 2 h 35 min
     - flow final setup -25.42 ps, TNS -732.46 ps
     - run 025

The ECO's twin step
-------------------

On the rebuilt tag, a scratch script listed every buffer of 20 loads or more
with its output slack. The buffer that carries the last misses of run 028,
``g_unit[0].u_lookup/place9304``, reads -8.9 ps with 26 loads on the routed
layout, and so do other buffers of both units. None of them had ever been a
candidate for a twin: the database keeps the netlist's escapes in their names
(``g_unit\[0\].u_lookup/place9304``), and ``flow/eco.tcl`` looked up the output
pin with ``get_pins`` on an escaped pattern, which matched nothing. It now
uses ``sta::find_pin`` on the database name. The bank has no buffer under such
a name, so its ECO is unchanged.

The tag's ECO now gives a twin to every buffer of 24 loads or more on a path
failing by 5 ps (``ECO_CLONE_FANOUT`` 24, ``ECO_CLONE_SLACK`` -5; 40 and -10
before). Its first run read each buffer's slack as the step reached it, after
the twins before it: it took eleven buffers and left ``place9304`` out, whose
slack, read after the twins before it, was above -5 ps. Setup repair
then found no violation on the global route's parasitics, and hold repair
inserted 120 buffers; 771 nets were routed again (311 in run 028), with no
router violation after seven passes (3,129, 1,897, 1,863, 12, 6, 6, 0), and the
whole ECO with its report and GDS took 81 minutes. The flow's final report
read setup -39.7 ps (TNS -837.0 ps), worse than before the ECO, on the same path
through ``place9304``, whose 27 loads now read 293 ps of slew at the farthest.

With ``ECO_CLONE_SNAPSHOT`` 1 the step reads every slack once, before its first
twin, and took the seventeen buffers of the listing, ``place9304`` among them;
900 nets were routed again.

That ECO (commit 583afe3) again found no setup violation to repair before its
route and inserted 120 hold buffers (65 endpoints, as in the first). Its
detailed route went 3,877, 1,903, 1,857, 32, 6, 6 and 0 over seven passes
(about 80 minutes for the whole ECO, on a machine shared with a CI rehearsal
for its first 20). The flow's final report read setup -26.17 ps (TNS
-271.9 ps): the path through ``place9304`` is gone, and the worst path now
runs in ``u_table`` from ``entry_held[14]`` to ``rmw_tag[22]`` through
``place8233`` (36 loads, -1.4 ps before the ECO, so no twin). In both runs the
ECO's repair on the global route's parasitics saw no setup miss that the
detailed route then showed, so its view before routing is too hopeful by
30 to 45 ps on these paths.

The tag's views were written again from this ECO (one corner a session), and
its whole ``signoff`` run (``-j 12``, ``--record``, 21 minutes) ended SIGNOFF
OPEN with 25 checks passed and ``slack`` and ``electrical`` open on their
pending rows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tag, sign-off
     - Run 028 (ECO, three twins)
     - Run 029 (ECO, seventeen twins)
   * - setup, func SS
     - -20.4 ps at 20 endpoints (257.5 ps in all)
     - -26.2 ps at 30 endpoints (260.8 ps in all)
   * - hold
     - +5.1 ps
     - +1.8 ps
   * - slew over 320 ps, SS
     - 20 pins, worst 334 ps
     - 16 pins, worst 328.5 ps, on scan-enable loads in unit 0's queue
   * - clock pin slew (limit 60 ps)
     - pass
     - 55.9 ps
   * - static drop, power (TT)
     - 0.68%, 40.62 mW
     - 0.67%, 40.61 mW
   * - checks passed
     - 24
     - 25 (``bench`` and ``mutants`` among them)

The tag's rows of ``runs/signoff.csv`` now hold run 029's figures, and the
pending rows ``tc_tag:slack`` and ``tc_tag:electrical`` carry them.

A CI rehearsal on a clean clone ran in a control group capped at 20 GB beside
the ECO: the compiler of the partitions' mutant benches was killed at the cap,
so ``bench-tc_bank`` and ``bench-tc_tag`` failed for memory alone, and every
other step passed (``bench-mardan_tc`` with coverage and mutants, the tag's
placement, the floorplan check's bad input, the scan flush and its bad chain,
the early runs, the unit benches and the four-state simulation). The bank's
whole run and the tag's of this record passed ``bench`` and ``mutants`` with
the same ``signoff`` (1.6d). A second rehearsal at commit cdfaeb9, with no cap and only the
top's placement beside it, passed every step (CI PASS, 11.8 minutes).

Top: early views and the global route
-------------------------------------

The top was taken to its global route four times on views of the partitions
written from their clock-tree databases (``4_cts``, one corner a session),
three threads, as scratch variants. Figures on these views are estimates.

*Scan enable.* ``flow/mardan_tc/control_trees.tcl``, run after global
placement, follows ``scan_en`` through its port buffer and groups its 7,731
loads under 526 ``BUFx4f`` at 25 um bins, those under 43 ``BUFx8`` at 80 um and
those under 5 ``BUFx12f`` at 240 um. The placement repair's 47-buffer chain is
gone; the worst path at the global route is no longer the scan enable.

*Crossings of the tag.* The two nets that the global router left on M8 over
the tag were the register tree's root net, whose root buffer the tree builder
had legalised into the channel east of the tag with one of its two loads in
the channel west of it, and ``disp1_row[7]``, which the tag drives from its
east edge to the banks on both sides. ``flow/mardan_tc/tag_crossings.tcl``
(sourced by ``grt_pre.tcl``) moves such a clock net's buffer driver to the
corridor below the tag, midway between its loads, and gives each net that a
partition pin beside the tag drives across it a buffer in the nearer corridor
at the far corner (all 18 dispatch rows). No overflow is left over the tag.

*Bank 2's bundle over bank 3.* Its 256 wires turn north over bank 3 on M7, the
only layer there. Filled column by column, the fixed buffers took 12 um of the
channel's width, and the route sent the rest east through the keep-out's slot
and up the east strip. Dealt out over 60 um, the route still left most of them
in the slot, and no gcell column over bank 3 carried more than three of the
bundle's wires; over 96 um, 164 of the 256 cross bank 3 on M7, again at most
three to a gcell column.

*Layer adjustment.* M4 to M7 carry the long bundles, which have no pins
between their buffers; they now keep a tenth of their tracks for the detailed
router, and M2 and M3 a quarter as before. The west strip's overflow (about
550 resources, on the last legs of the bundles of banks 1 and 3 to unit 0) was
gone in the same run, whose other two changes do not touch those nets.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Top, global route (10 iterations, flow, SS)
     - Run 027 (final views of run 025)
     - tree (early views)
     - + crossings, 60 um, adjustment
     - + 96 um
   * - overflowed resources
     - 2,635
     - 2,643
     - 1,465
     - 762
   * - setup before repair, WNS / TNS
     - -1,062.6 ps
     - -828.0 ps / -800.1 ns
     - -668.7 ps / -116.5 ns
     - -212.6 ps / -85.7 ns
   * - setup after repair, WNS / TNS
     - -625.4 ps / -589.8 ns
     - not run
     - -268.1 ps / -5.2 ns
     - -147.1 ps / -30.1 ns
   * - slew violations after repair
     - 60
     - not run
     - 49
     - 64
   * - hold (not repaired)
     - -637.6 ps
     -
     - -541.1 ps
     - -452.1 ps

*M7 whole.* Two trial global routes of the last variant's tree database (the
same script without the flow's pin access and repair, three threads) differ
only in M7's adjustment: with a tenth of M7 kept they left 1,785 overflowed
resources, with none kept they left none. M7 holds no cell pins, and its wires
over the partitions end only on vias, so ``grt_pre.tcl`` now keeps none of it.
The flow's global route with it (same database) left 359 overflowed resources,
all on M6 and at most one over on any edge, against 762; setup before repair
read -199.5 ps (TNS -28.3 ns, 342 slew violations) against -212.6 ps
(-85.7 ns, 836), and hold -412.8 ps (not repaired). After the repair on the global route's parasitics: setup -147.8 ps, TNS
-3.1 ns, 11 slew violations (run 027 on final views: -625.4 ps, -589.8 ns, 60).
Hold, read on the repaired database with the global route's parasitics at the
fast corner, misses by 395.6 ps on scan shift paths into the counters of
``u_regs`` (``core_clk``, data arriving at 320 ps against a required time of
716 ps) and by 150.9 ps on the AXI read data (``axi_clk``, whose latency the
flow's two-corner session takes from the slow corner up to the phase gate).
Hold is not repaired in the top's flow yet.

Of the 762 overflowed resources left before that change, 470 lay in the south-east slot between
the keep-out and bank 3, most of them still on bank 2's bundle, and a few on
the east strip's edge. After repair the worst endpoint is ``u_bank0/rq1_pop``
(-146 ps), unit 1's pop to the north-west bank, a wire of about 450 um across
the die that repair did not improve in 4,000 iterations.

*Final views.* Once both partitions' ECOs of this run were done and their
views written, the top's own flow (``make place-mardan_tc``, then the tree and
``global_route.tcl``, six threads, commit cdfaeb9) was run on them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, global route (10 iterations, flow, SS)
     - Run 027 (final views of run 025)
     - Run 029 (final views of run 029)
   * - overflowed resources
     - 2,635
     - 1,088 (642 on M6, at most 7 over on an edge)
   * - setup before repair, WNS / TNS
     - -1,062.6 ps
     - -250.8 ps / -29.8 ns (420 slew violations)
   * - setup after repair, WNS / TNS
     - -625.4 ps / -589.8 ns (60 slew violations)
     - -184.7 ps / -0.33 ns (17 slew violations)
   * - hold (not repaired)
     - -637.6 ps
     - -391.5 ps

The overflow left lies in the south-east slot between the keep-out and bank 3
(953 of the congestion report's resources in the 20 um bin at x 480 to 500 um,
y 20 to 40 um), now mostly on nets of unit 1's return crossbar
(``u_ret_xbar1``) whose cells the placer put on both sides of the slot, with a
few of bank 2's bundle. Keeping that crossbar out of the south margin's east
end is the next change; the detailed route follows it.

A detailed route of the early variant was started beside the tag's ECO, five
threads, in a control group capped at 18 GB so that it could not take the
ECO's memory. It reached the cap in its first pass after 22 minutes (13,796
violations at 70% of that pass) and stopped. The top's detailed route needs
more than 18 GB at five threads, so it waits for a machine free of other
routes.
