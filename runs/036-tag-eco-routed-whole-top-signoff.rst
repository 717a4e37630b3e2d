Tag ECO routed whole, a further tag round, top sign-off on the tag's ECO views
==============================================================================

This run continued run 035 on the same machine and build folder. The tag's
ECO, whose detailed route had stopped twice with DRT-1231 on nets that it had
not changed, was routed whole again from its checkpoint and signed off. Its
views went under the top, whose layout of run 035 (commit 24d3830) was signed
off again in a whole run. The top's hold stage was split in two sessions and
its register hold repair tried on run 035's database. Times are wall-clock.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Step
     - Threads, time
     - Result
     - Compared with
   * - tag, ``make eco-route-tc_tag`` from the checkpoint of run 035 (every
       signal wire removed, new global route)
     - 14, 2 h 42 min (route 2 h 32 min, 22.3 GB)
     - violations after each pass: 21,233, 4,208, 3,497, 80, 6, 6, 0
     - run 034's first layout: 3 h 22 min on ten threads
   * - tag, whole ``signoff`` on the ECO (``-j 4 --record``)
     - 4, 57 min
     - SIGNOFF FAIL: 23 passed; slack and electrical open, clocks failed,
       IR failed only on its stale pending row
     - run 034 before the ECO: 24 passed, slack, electrical and IR open
   * - tag views of the ECO, one corner a session
     - 2, 4 min
     - ``build/views/tc_tag``
     - run 035: views of the flow layout
   * - ``make handoff-tc_tag``
     - 2, 7 min
     - HANDOFF tc_tag PASS, 8 views
     -
   * - ``make flat-timing`` (the bank's ECO, the tag's ECO, the top of run
       035)
     - 2 sessions, 7 min
     - FLAT FAIL: setup -277.5 ps at func SS, hold -131.0 ps at FF
     - run 035 with the tag's flow layout: the same two figures
   * - top, hold stage and register hold repair on a copy of run 035's
       database (variant ``holdtrial``)
     - 1, 2 h 20 min over three tries
     - two tries stopped with EST-0104; split in two sessions, the repair
       ran (below)
     -
   * - tag, ``make eco-again-tc_tag`` (variant ``closed2``)
     - 8, 55 min
     - stopped in the first pass of its detailed route (DRT-1231)
     -
   * - top, whole ``signoff`` on run 035's layout with the tag's ECO views
       (``-j 6 --record``)
     - 6, 2 h 18 min
     - SIGNOFF FAIL: 22 passed; DRC and record failed, routing, LVS, slack,
       clocks, electrical and levels open
     - run 035's partial runs: the same timing, clock and slew figures
   * - top, ``--only lvs,drc`` on its GDS merged again with the tag's ECO
     - 11, 63 min
     - 11 shorts, 10 DRC violations, every cell as in its views
     - the whole run: the tag's cell differed from its views
   * - bank, whole ``signoff`` on its ECO (``-j 4 --record``)
     - 4, 36 min
     - SIGNOFF PASS, 27 passed, figures unchanged
     - run 034

The tag's ECO, routed whole
---------------------------

``eco.tcl`` had written its checkpoint in run 035 with every signal wire of
the repaired tag removed and a new global route (55,302 nets). The detailed
route from it ran seven passes to no violation. The flow's final report read
a worst setup slack of -21.57 ps, and sign-off's setup figure at func SS was
the same to the hundredth of a picosecond.

Its whole ``signoff`` run:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - This run (ECO routed whole)
     - Run 034 (before the ECO)
   * - setup, func SS
     - -21.6 ps at 47 of 13,223 endpoints, ``g_unit[1].u_front/t2_index[1]``
       to ``g_unit[1].u_lookup/t3_count[3]``
     - -40.7 ps at 49
   * - hold
     - +5.0 ps
     - -2.8 ps at one FIFO macro input (FF)
   * - slew limit
     - met
     - 2 pins at 320.2 ps at FF
   * - port buffers
     - ``scan_in[2]`` and ``scan_in[3]`` meet scan flops directly
     - the same
   * - clock pin slew, TT
     - 63.7 ps at ``g_unit[1].u_queue/body_count[6]`` (limit 60; 84.8 ps
       at SS)
     - passed
   * - static IR drop
     - passes (its pending row was stale)
     - 1.23% on VDD, 1.08% on VSS, without the FIFO macro grid
   * - power, TT
     - 40.43 mW
     - 40.44 mW

The path that misses setup runs from the front end's index register through
the lookup's select buffers (``place7771``, 25 loads, then ``place7759``,
whose input wire alone takes 139 ps at SS, and ``place7756``, 53 loads).

A further round on the tag's ECO
--------------------------------

``make eco-again-tc_tag`` runs ``eco.tcl`` once more on the variant
``closed`` and writes the variant ``closed2``: no new grid, names with the
prefix ``eco2`` (the first round's names are taken, and ``dbInst_create``
gave NULL for ``eco_clone_0``, which stopped the first try), a buffer for each
input port that meets logic directly, and every cell whose shape and place
are unchanged held in place (LOCKED) while the new and resized ones are
legalised. The tag's clock-pin step now acts above 75 ps at the slow corner
(100 ps before), since the failing pin read 84.8 ps there against 63.7 ps at
TT. On eight threads the round buffered ``scan_in[2]`` and ``scan_in[3]``,
upsized two clock leaf drivers (``clkbuf_leaf_4_clk_regs``,
``clkbuf_leaf_45_clk_regs``), made 39 twins of buffers on failing paths, and
repaired setup from -6.96 ps at 19 endpoints to +5.18 ps (42 cells resized)
and hold at two endpoints, on the flow's own extraction; 56,565 cells stayed
locked, 126 nets changed and 311 more beside them were routed again. Its
detailed route, of those nets alone, stopped 46 minutes into its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_state/g_set\[49\].valid_store\[2\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 504 DRT-1231

This is the third pin without access point on a net that an ECO round did
not change, and the first with no cell moved beside it, so moved neighbours
are not the cause. The round now follows the level's own route setting, and
the tag's (``ECO_REROUTE_ALL``) routes it whole again, as the first round's
route that ended clean. That route takes about 2 h 40 min on 14 threads and
has not run: the variant ``closed2`` has no routed result.

The top's register hold repair
------------------------------

Run 035's top was laid out with ``TOP_GRT_HOLD_REPAIR = 0``, so sign-off's
hold misses (-130.9 ps at FF on scan links into the unit edges) had met no
repair. On a copy of its database after the setup repair
(``5_1_grt_setup.odb``, variant ``holdtrial``, one thread), the hold stage
with that repair on stopped after the port chains, first where it estimated
the parasitics, then, with a whole new global route made before the repair,
in the repair itself:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: hold_stage.tcl, 39 EST-0104

The stage is now two sessions: ``hold_stage.tcl`` routes, adds the port
chains and writes ``5_1_hold_ports.odb``; ``hold_route.tcl`` loads it, routes
it globally, repairs the registers' hold without the AXI paths, and makes the
last global route and the guides. In its own session the repair ran:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - On the global route
     - Before the repair
     - After it
   * - registers' hold, as the repair's table reads it
     - -98.1 ps at 1,384 endpoints, TNS -27.4 ns
     - -55.7 ps, TNS -4.5 ns (``u_edge0/skid_valid/SI``)
   * - setup, slow corner
     - -199.7 ps, TNS -23.6 ns
     - -176.1 ps, TNS -46.4 ns
   * - overflowed resources
     - 521
     - 597
   * - buffers, time
     -
     - about 2,700, 75 minutes

``TOP_GRT_HOLD_REPAIR`` is now 1. The trial was not routed in detail, and
the top of this run's sign-off is still run 035's layout, made without the
repair.

The top's whole sign-off
------------------------

The top of run 035 (commit 24d3830, laid out on the tag's views of its flow
layout) had only partial sign-off runs. With the tag's ECO views in
``build/views/tc_tag`` (same LEF outline and pins) it got a whole run
(``-j 6 --record``). Its timing, slew, clock and drop figures equal run 035's
partial runs to the picosecond, apart from the count of failing endpoints
(1,058 for 1,059 at setup, 959 for 962 at FF hold), so the tag's ECO changed
nothing that the top's worst paths see.

LVS in that run stopped before tracing: the top's GDS of run 035 holds the
tag's flow layout, which no longer matches the tag's views. The top's GDS
was merged again with the tag's ECO (the flow's ``do-gds``, 1 minute) and
LVS was run on its own. The first such run was stopped by the out-of-memory
killer (its 11.7 GB process, beside CI's compiles and the bank's sign-off
run); run again with DRC (``--only lvs,drc -j 11``), LVS matched every cell
of the GDS to its views and traced 11 shorts, the same as run 035's: one
joins VDD, VSS, ``disp1_credit[1]`` and ``disp1_credit[3]``, and the four
others that its summary names join nets of the unit 1 crossbar, bank 2's
waypoints, a clock leaf and the scan enable's tree, nets that run through the
slot below; the last six were not read. DRC in the same run (266 of 1,326
windows, 63 minutes on 11 threads) found every cell drawn as in its views and
the same 10 rule violations as the whole run (8 M4 spacing, 1 V4, 1 V6), all
in that slot.

The cause of the router's violations at the south-east corner is now placed:
sign-off's routing check puts them at x 487 to 489 um and y 25 to 28 um, the
slot between the keep-out's top edge (y 25 um, blocked on every signal
layer) and bank 3's south-east corner (488.38, 27.27 um). Bank 2's returns to
unit 1, which run along the south margin, turn north there into the east
strip, and the slot is 2.27 um tall. The routed database also holds cells
of the unit 1 crossbar inside the slot (``u_ret_xbar1/_14323_`` to
``_14330_`` and others at y 25.4 to 25.9 um, x 486 to 489 um): the south
margin's blockage beside it is soft and ends at the keep-out's west edge,
and nothing covers the slot itself. In sign-off's routed DEF, 130 nets have
wires inside the slot's 4.7 by 2.3 um (x 483.68 to 488.40 um, y 25.00 to
27.31 um; 104 of them on M2, 104 on M3, 91 on M4, 51 on M5, 41 on M6, 14 on
M7), most of them the crossbar's own nets between those cells, besides
the unit 1 credits and pops (``disp1_credit[1]``, ``disp1_credit[3]``,
``rd1_credit[3]``, ``rq1_pop[3]``), two clock leaves and a scan-enable
branch. The floorplan does not yet keep that
turn clear; run 029 found that a hard blockage over the margin's east end
trapped 23 of the crossbar's wire buffers.

The bank
--------

The top's levels check found the bank's report of run 034 older than the
last change of ``rtl/tc_regs.sv``, which the bank's bench reads through the
top's testbench. A whole ``signoff`` run of the bank's ECO (``-j 4
--record``, 36 minutes, beside CI) gave SIGNOFF PASS with 27 checks passed and
every figure in ``runs/signoff.csv`` unchanged.
