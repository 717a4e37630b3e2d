Frozen outlines, hand-off views and the second invalidate, rebuilt on a new machine
==================================================================================

This run made three changes together and laid the levels out once more on a
new machine, whose build folder started empty: the invalidate sequencer of
the top (commit 0795108), the hand-off views of every level (commit 474eaad)
and outlines fixed as figures (commit 5f521aa). The bank was laid out, given
its ECO and signed off; the tag was laid out to GDS and its flow layout run
through sign-off; the top was taken through its hold stage on the tag's early
views. Times are wall-clock, with the runs side by side.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Step
     - Threads, time
     - Result
     - Compared with
   * - bank, ``make layout-tc_bank``
     - 4, 88 min
     - routed, flow final setup -13.69 ps
     - run 031
   * - bank, ``make eco-tc_bank``
     - 5, 31 min
     - flow final setup -2.30 ps
     - runs 027, 029 and 031
   * - bank, whole ``signoff`` run (``-j 4``, ``--record``)
     - 4, 36 min
     - SIGNOFF PASS, 27 checks passed: setup +0.474 ps, hold +8.85 ps,
       34.954 mW
     - runs 027, 029 and 031, figure for figure (``runs/signoff.csv``
       unchanged)
   * - tag, ``make layout-tc_tag`` (from the floorplan)
     - 10, 4 h 24 min
     - global route setup -19.33 ps and hold +9.88 ps after repair, no
       overflow; detailed route clean after its last pass (3 h 22 min,
       20.6 GB); flow final setup -40.71 ps, TNS -732.6 ps
     - run 033: -34.19 ps on the derived outline
   * - tag, whole ``signoff`` run of the flow's layout (``-j 4``,
       ``-D variant=base``, ``--record``)
     - 4, 68 min
     - SIGNOFF OPEN, 24 checks passed: setup -40.7 ps at 49 endpoints, hold
       -2.8 ps at one FIFO macro input, 2 pins at 320.2 ps of slew at FF,
       ``scan_in[2]`` and ``scan_in[3]`` without a port buffer, drop 1.23% on
       VDD and 1.08% on VSS at the FIFO macros (no FIFO grid before the ECO),
       40.44 mW
     - run 033: -34.2 ps, -0.5 ps, 35 pins over at SS, 1.76% and 1.08%
   * - top, through the hold stage on the tag's early views
     - 4, 1 h 32 min
     - no overflow after the global route and after the hold stage
     - run 033: 360 overflowed resources

Invalidate
----------

A second ``CTRL.INVALIDATE`` write that acted just after the previous
invalidate reopened the ports shut them, cleared the valid bits at once and
reopened them with the quads taken meanwhile still outstanding, whose fills
then left valid lines behind. The sequencer pulsed on ``busy`` and ``quiet``,
and ``quiet``, two registers deep, still described the empty cache with the
ports shut. The new bench test ``invalidate_again`` sweeps the second write
over 14 offsets around the reopen and holds each outcome to the interface
specification (Invalidate): no effect, or a whole invalidate after which the
lines of the quads taken before its stop miss.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Sequencer
     - ``invalidate_again``
   * - ``busy & quiet`` (before)
     - fails: ports reopened in cycle 1309 with four quads taken in 1305 and
       1306 outstanding, and later quads on their lines hit
   * - ``quiet`` read from ``busy``'s second cycle (first fix)
     - fails at offset -3: a write acting in the cycle after the previous
       pulse still met a ``quiet`` that described that invalidate's shut
       ports (ports reopened in 3704 with quads of 3700 outstanding)
   * - ``quiet`` read from ``busy``'s fourth cycle (``busy_cycles``)
     - passes: 5 writes without effect, 9 whole invalidates

With the last sequencer every bench test, every unit bench of the top and the
four-state simulation pass. The ports close one cycle after ``busy`` rises
and ``quiet`` describes the cache two cycles back, so from ``busy``'s fourth
cycle on ``quiet`` describes a cycle in which the request's own stop held the
ports shut. The top's run below was synthesized with the first fix (one flop
more than before, one fewer than the last); its figures are those of that
netlist.

Outlines
--------

``flow/floorplan/outlines.json`` now states each level's die, edge,
utilization target and port sides. The bank's generated floorplan files are
byte for byte those that the derived outline gave (checked on this run's
synthesis), so its layout and sign-off figures repeat those of runs 027 to 031.
The tag keeps the outline that every run from 025 to 032 placed (126.954 by
159.030 um) where run 033 derived one 0.108 um narrower. Its synthesis needs
10,169.5 um2, 51.9% of the frozen core (``make fit-tc_tag``). The top's
floorplan stops unless each partition's view has its frozen size; on the tag's
early views of this run it gave the same die and regions as before (508.680
by 254.340 um, strips 20.303 um, corridors 16.74 and 17.28 um).

The floorplan check (``make check-floorplan-LEVEL``) passes on the bank's
routed ECO, the tag's routed flow layout and the top's hold-stage database,
with the new outline, core and partition-size checks among its items.

The outlines are not those of the RTL freeze (die 510.840 by 255.420 um), and
that stays a listed miss (``outline`` in ``signoff/pending``).

Hand-off
--------

``make handoff-tc_bank`` on the bank's flow layout (``base``) wrote all eight
views in 193 s and its check passed them: both SDCs with ``core_clk`` at 909
and 10,000 ps and case analysis 0 and 1 on ``scan_en`` and ``test_mode``,
2,736 scan flops in the netlist, and ``rq0_data[0]`` clock-to-output of about
330 ps in the slow model and 187 ps in the fast one. The hand-off of the
signed-off variants has not been written in this run: the tag's ECO and the
top's route have not run.

Top on early views
------------------

The top was made from synthesis with the frozen floorplan, on the tag's views
of its clock-tree database (``VIEW_SOURCE=4_cts``, estimates) and the bank's
views of its ECO. The register hold repair of the hold stage stayed off
(``TOP_GRT_HOLD_REPAIR = 0``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - This run
     - Run 033
   * - cells at synthesis (top's own, floorplan count)
     - 34,081
     - 33,998
   * - global route, before repair
     - setup -506.6 ps, TNS -49.8 ns, 261 slew violations, no overflow
     - setup -335.4 ps, 329 slew violations
   * - after setup repair
     - -337.2 ps, TNS -0.92 ns, 4 slew violations
     - four endpoints, worst ``scan_out[0]`` -274.2 ps
   * - hold stage
     - 4,256 port buffers, no overflow, 97 slew violations
     - 5,063 port buffers, 360 overflowed resources

A path report of the hold stage's database (func, global route parasitics,
``flow/report_paths.tcl``) reads setup -450.6 ps at SS, TNS -74.0 ns, 2,796
endpoints, and hold -251.1 ps at FF. The worst setup path runs from
``scan_in[1]`` to the first flop of chain 1 (``u_ret_xbar0/tex_data[227]``);
the next ones are bank 2's returns to the unit 1 crossbar
(``u_bank2/rq1_data[56]`` into ``u_ret_xbar1/tex_data[312]``, -161.9 ps),
where run 033 missed on banks 1 and 3 into the unit 0 crossbar. The worst hold
paths are the AXI4-Lite read paths (-227.6 ps), which the flow times with the
slow corner's latency of the divided clock. The top was not routed in detail:
the tag's detailed route held 20.6 GB, and the top's took 26.8 GB in run 033.

CI and the tag's ECO
--------------------

The first CI rehearsal (commit 0795108) failed the top's design check: the
bench listed thirteen runs, and sign-off takes at most twelve. The sweep now
runs at the end of the invalidate run (commit 4f18ea4), which fails on the
RTL before the sequencer change (14 checks) and passes with it.

The CI run of commit 4f18ea4 passed (29.9 minutes), and its mutant checks
passed at every level with these survivors noted, which the bench does not
yet catch:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Level
     - Survivor
   * - bank
     - ``rtl/tc_bank.sv`` line 183, ``reset_n`` stuck at 1 in the logic of
       ``in_flight0``; line 139, ``u_arbiter.grant[0]`` stuck at 1 in
       ``pair_enable``
   * - tag
     - ``rtl/tc_tag_resolve.sv`` line 150 and ``rtl/tc_tag_state.sv`` line
       142, ``rst_n`` stuck at 1; ``rtl/tc_tag_table.sv`` line 203,
       ``entry_unit[35]`` stuck at 1; ``rtl/tc_tag_queue.sv`` line 88,
       ``head_valid`` stuck at 1 in ``fifo_room``; ``rtl/tc_tag.sv`` line
       393, ``reset_n`` stuck at 0 in ``push_seen``; ``rtl/tc_tag_table.sv``
       line 106, ``g_entry[22].owner`` stuck at 0; ``rtl/tc_tag.sv`` line
       201, ``macro_enable[1]`` stuck at 1
   * - top
     - ``rtl/tc_tag_table.sv`` line 106, ``g_entry[44].owner`` stuck at 0

The tag's ECO was started beside the tag's sign-off run and a second CI
rehearsal. The out-of-memory killer stopped it in ``eco.tcl`` after its
repair had changed 664 nets, and stopped one compile of the rehearsal, whose
tag bench then failed to build; that rehearsal was abandoned and run again
alone beside the sign-off run.

Not run
-------

The tag's ECO to its end, the top's final layout on the tag's routed views, the top's
sign-off, flat timing, the IR split, the layout check and the scan shift
simulation on the routed set (the scan shift simulation passes on the bank's
ECO and on the tag's flow layout of this run), and the hand-off of the
signed-off variants.
