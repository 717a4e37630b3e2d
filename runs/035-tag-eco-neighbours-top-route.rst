Tag ECO beside moved cells, top route on the tag's routed views, mutants answered
=================================================================================

This run continued run 034 on the same machine and build folder. The tag's
ECO on its routed flow layout stopped in its detailed route, and the ECO now
routes the nets beside its changes again and keeps a checkpoint before the
detailed route. The top was synthesized again on the final RTL and laid out
to GDS on the tag's routed views of run 034 (its flow layout, before any ECO)
and the bank's views of its ECO. The bench gained a check that catches three
of the ten mutants that CI's mutant check had left. Times are wall-clock.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Step
     - Threads, time
     - Result
     - Compared with
   * - tag views of the flow layout (``VIEW_SOURCE=6_final``, ``base``),
       one corner a session
     - 2, 4 min
     - ``build/views/tc_tag``, the top's views below
     - run 034: early views of the clock-tree database
   * - tag, ``eco.tcl`` on run 034's layout
     - 10, 2 h 8 min
     - stopped in the third pass of its detailed route (DRT-1231)
     - run 032: three hours to a clean route
   * - tag, ``eco.tcl`` again to its checkpoint
     - 2, 4 min
     - 664 nets changed, 537 more beside 307 new or moved cells
     -
   * - tag, ``make eco-route-tc_tag`` from the checkpoint
     - 12, 2 h 10 min
     - 8,068 violations after the first pass, 2,161 after the second, then
       stopped 20 minutes into the third (DRT-1231 again)
     - 6,031 and 2,145 with the changed nets alone
   * - top, synthesis through the hold stage
     - 4, 1 h 56 min
     - 535 overflowed resources after the hold stage, 5,701 port delay
       buffers
     - run 034 on early views
   * - top, detailed route (ten passes), fill and GDS
     - 12, 2 h 16 min (route 1 h 58 min, 27.7 GB)
     - 310 violations after ten passes
     - run 033: 104 violations by the flow's count

The tag's ECO
-------------

The ECO repaired the layout of run 034 as before: twins for buffers of 24
loads or more within 5 ps of failing, setup repair at a 5 ps margin, hold
repair at 3 ps and the FIFO macro grid, with 664 nets routed again. Its
detailed route (ten threads) read 6,031 violations after the first pass and
2,145 after the second, then stopped 15 minutes into the third:

.. code-block:: text

   [ERROR DRT-1231] Pin g_unit\[0\].u_queue/g_body\[35\].body_slot\[0\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 357 DRT-1231

The pin is a scan enable (net ``net9616``, 47 loads) that the ECO had not
changed. A router pass rips up nets round its violations, and this one could
not be put back. The ECO now routes again, with the changed nets, every net
of a cell within 0.2 um of a new or moved cell in its row
(``ECO_NEIGHBOUR_GAP_UM``), and the net of each pin in ``ECO_REROUTE_PINS``
(the tag names the pin above). On this layout that adds 537 nets on 384 cells
beside 307 new or moved ones. ``eco.tcl`` writes ``eco_grt.odb`` after its
incremental global route, and ``make eco-route-LEVEL`` runs the detailed
route and the rest from it. The bank sets neither variable, so its ECO is
unchanged.

From the checkpoint the route stopped again in its third pass, on another
net that the ECO had not changed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_state/g_set\[20\].count_store\[0\]$_DFF_P_/D does not have access point
   Error: eco_route.tcl, 11 DRT-1231

Each such stop costs about two hours of routing before it shows, and naming
pins one by one has no bound. With ``ECO_REROUTE_ALL`` (set for the tag) the
ECO removes every signal wire after its repair and routes the level globally
and in detail again, as its first layout was (3 h 22 min on ten threads in
run 034). That route has not run yet.

Top
---

The top was synthesized on the final RTL (34,018 cells of its own at the
floorplan count, 34,081 in run 034 with the first sequencer fix) and laid out
on the frozen floorplan with the tag's views of its routed flow layout of run
034 and the bank's views of its ECO. The flow and its settings are those of
run 034 (``TOP_GRT_HOLD_REPAIR = 0``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - This run (routed tag views)
     - Run 034 (early tag views)
   * - global route, before repair
     - setup -215.9 ps, TNS -46.6 ns, 381 slew violations, 481 overflowed
       resources
     - -506.6 ps, no overflow
   * - after setup repair
     - -184.3 ps, TNS -4.6 ns, 10 slew violations, 483 overflowed
     - -337.2 ps
   * - hold stage
     - 5,701 port buffers in three rounds, 535 overflowed, setup -196.2 ps,
       124 slew violations
     - 4,256 port buffers, no overflow
   * - detailed route
     - 22,329 violations after the first pass, 5,126, 3,888, 542, then 310
       after the tenth
     - not run

The tag's abstract of its routed layout blocks M1 to M6 over its whole
outline (``write_abstract_lef -bloat_occupied_layers``), which leaves the
top only M7 above it. The early abstract of run 034 came from the clock-tree
database, before any signal wire was drawn on M3 and M4, which is the likely
reason why that global route had no overflow; the two abstracts were not
compared layer by layer. Of the 310 violations left,
244 lie in the 50 um square at the south-east corner between bank 3 and the
keep-out, on nets of the unit 1 crossbar, bank 2's waypoints and the credits
of bank 3 (``rd1_credit[3]``, ``disp1_credit[3]``). Sign-off's routing check
(``--only routing``) counts the same 310, 89 of them shorts, and no open
net, and its LVS check (``--only lvs``) finds 11 shorts there, among them
one that joins VDD, VSS and two credits of bank 3 (9 in run 032).

``signoff --only slack,clocks,electrical`` on the routed top (``-j 2``)
read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - This run
     - Run 033
   * - setup, func SS
     - -243.1 ps at 1,059 of 16,781 endpoints, ``u_bank1/rq0_data[60]`` into
       ``u_ret_xbar0/tex_data[444]``
     - -150.9 ps at 1,065
   * - ``scan_out[0]`` output budget, func SS
     - -75.9 ps
     - -98.7 ps
   * - hold, SS and FF
     - -121.0 ps (219 endpoints) and -130.9 ps (962), scan links into the
       unit edges' SI pins
     - -105.1 ps (631) and -114.9 ps (1,209)
   * - slew over 320 ps, SS / TT / FF
     - 434 / 69 / 31, worst 586.8 ps at ``u_fill_path/_09183_/A``
     - 327 / 50 / 27
   * - port skew, SS
     - 105.6 ps, 941 of 4,208 port registers over 45.45 ps, worst
       ``u_edge1/main_data[125]``
     - 89.8 ps, 909 over
   * - clock pins over 60 ps of slew, TT
     - 8, worst 150.8 ps at ``u_fill_path/g_entry[3].data[497]``
     - 6, worst 153.5 ps

Flat timing on the set of this run (the bank's ECO, the tag's flow layout,
this top) read setup -277.5 ps at func SS (1,386 endpoints) and hold
-131.0 ps at FF (1,260). Bank 1's registers are clocked 68.0 ps after the
top's at SS and 100.5 ps at FF, bank 0 34.6 ps and the tag 24.7 ps before
them at FF, against 20 ps. Sign-off's drop check stopped at first on the committed feed points, which
were those of run 032's grid (``power.sources: ['M9', 80.08, 25.0] lies on
no wire of VSS``). Generated again from this layout by
``flow/power_sources.tcl``, they gave a pass (``--only ir``): 1.89% on VDD
at bank 2 and 1.90% on VSS at bank 3, against 2%, where run 032's grid read
6.54% and 5.90%. The floorplan check passes on the routed top, and
the scan shift simulation passes through all 24 chains (24,879 flops) of the
top with the bank's ECO and the tag's flow layout.

Mutants
-------

The ten survivors of CI's mutant check at commit 4f18ea4 were each applied by
hand to a copy of the RTL and run through the whole bench; all ten passed
every run. The ``dupfill`` run now gives every one of the 48 fill ids to a
line of one unit, with the ids below it held by the other unit's unanswered
misses, and sends the owner's quads on that line in every cycle from 3 to 12
cycles after its last beat. The interface specification (L2 miss request,
Requests that meet) allows a second fetch of a valid line only for a quad of
the unit that did not allocate it, so the check fails when the line is
fetched twice.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Survivor
     - Result (the seven not caught are argued from the RTL, not proved)
   * - ``tc_tag_table.sv`` line 203, ``entry_unit[35]`` stuck at 1
     - caught: unit 0 fetched its own line of fill id 35 twice
   * - ``tc_tag_table.sv`` line 106, ``g_entry[22].owner`` stuck at 0
     - caught: unit 1, fill id 22
   * - ``g_entry[44].owner`` stuck at 0 (top)
     - caught: unit 1, fill id 44
   * - ``tc_bank.sv`` line 183 (``in_flight0``), ``tc_tag_resolve.sv`` line
       150 and ``tc_tag_state.sv`` line 142, reset lost
     - not seen at the ports: each register is loaded every cycle from a
       value that the first reset edge clears, and the interface
       specification (Resets) asks for at least four cycles of reset
   * - ``tc_bank.sv`` line 139, ``grant[0]`` stuck at 1 in ``pair_enable``
     - not seen at the ports: the lower macros also read in idle cycles, and
       their data reaches the return queues only in the cycle after a grant,
       which reads them in both designs (power only)
   * - ``tc_tag.sv`` line 201, ``macro_enable[1]`` stuck at 1
     - not seen at the ports: the tag word is used only in the cycle after an
       enabled read in both designs, and idle reads reach only outputs
       without a valid
   * - ``tc_tag_queue.sv`` line 88, ``head_valid`` stuck at 1 in
       ``fifo_room``
     - not reachable: with the head empty, the body holds at most two
       entries, and the term differs only with 63
   * - ``tc_tag.sv`` line 393, ``push_seen`` reset
     - seen at the tag's ``ctl_idle`` for one cycle, which the top's
       registered idle terms never pass to a port; only a bench of the tag
       partition could catch it, and sign-off's benches share the top

All twelve runs pass with the new check (34.7 s on a quick build, 39.7 s
before on the same build, which varies by about 30% between repeats); the
run adds about 4,400 core cycles to ``dupfill``. Sign-off's own bench build
of the top (``signoff --only lock,design,bench``) passed all twelve runs with
the same figures as before (1.613 quads a cycle, 50.0% share, 10 cycles of
hit latency, 6 duplicate fills in the directed window). The CI rehearsal of
commit 992c8ed on a clean clone with an empty HOME passed in 26.5 minutes;
its mutant checks passed at every level and noted the seven survivors above
that the new check does not catch (2 at the bank, 5 at the tag, none at the
top).

Not run
-------

The tag's ECO has no routed result, so the tag's
whole run on its ECO, its views of the ECO, the top's whole sign-off run on
those views, the IR split, the layout check of the routed set and the
hand-off of the tag and the top have not run on the current RTL and outline.
The top's DRC and function checks have not run on this layout. The
top's register hold repair (``TOP_GRT_HOLD_REPAIR``) stayed off, as in run
034.
