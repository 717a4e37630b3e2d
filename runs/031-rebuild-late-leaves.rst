Rebuild, the register tree's late leaves, and hold at the top
=============================================================

The machine came without the build cache, and the runs of run 030 that were cut
off had left nothing, so every level was rebuilt from the committed files
(commit d463ab7, whose settings are those of commit 9941ea0). Times are
wall-clock on this machine, which ran a CI rehearsal and the trial below beside
the partitions' layouts.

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
     - 4, 100 min
     - routed
     - run 029
   * - bank, ``make eco-tc_bank``
     - 6, 35 min
     - flow final setup -2.30 ps
     - runs 027 and 029
   * - bank, whole ``signoff`` run (``-j 4``, ``--record``)
     - 4
     - SIGNOFF PASS, 27 checks passed: setup +0.474 ps, hold +8.85 ps,
       IR 0.348%, 34.954 mW
     - runs 027 and 029, figure for figure (``runs/signoff.csv`` unchanged)
   * - tag, ``make layout-tc_tag``
     - 8, 5 h 15 min (beside the bank, the trial and a CI rehearsal)
     - flow final setup -25.42 ps, TNS -732.46 ps, no router violation
     - runs 025 and 029
   * - CI rehearsal of commit d463ab7 (clean clone, empty HOME)
     - 8
     - CI PASS in 26.4 min, beside the layouts
     -

The register tree at the top, on early views
--------------------------------------------

While the tag was routed, the top was taken through placement and its clock
tree in a scratch checkout on early views of the partitions (their clock-tree
databases, ``VIEW_SOURCE=4_cts``; estimates). The early bank LEF is the same
as the routed one line for line, since the abstract covers every layer to M6
either way, so only the timing views differ.

A scratch script read the clock arrival at each of the top's 7,726 registers
after the tree and the gate balancing (``4_1_tree.odb``), with the fast corner
alone loaded and placement parasitics, once with the tree's own wire model
(``set_wire_rc -clock -layer M5``, as the tree step uses) and once with the
platform's clock wire model:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Fast corner, 7,726 registers
     - Committed tree
     - Obstruction-aware tree
     - With ``late_leaves.tcl``
   * - mean / stdev / max, M5 model
     - 459.7 / 23.3 / 575.5 ps
     - 420.7 / 36.3 / 572.0 ps
     - 456.6 / 15.0 / 532.6 ps
   * - 99th percentile, M5 model
     - 573.5 ps
     - 570.0 ps
     - 496.2 ps
   * - mean / stdev / max, platform model
     - 649.6 / 49.9 / 870.0 ps
     - 567.4 / 79.1 / 799.4 ps
     - 643.6 / 37.0 / 760.2 ps

The latest registers were the 180 below bank 2 (x = 66 to 91 um,
y = 5 to 24 um), 115 ps after the mean with the M5 model and 210 ps with the
platform's. Their 16 leaf buffers hung on one net driven from the channel
between banks 0 and 2 (a wire buffer at 67.5, 119.5 um), since the tree builder
had put that branch point over bank 2, and the net ran about 100 um round the
bank. The obstruction-aware tree (the tree builder's default, without
``-no_obstruction_aware``) was worse everywhere, with leaves twenty buffers
deep against twelve, and kept the same late group.

``late_leaves.tcl`` (commit 8f89316), sourced by ``clock_gate_balance.tcl``
ahead of the gate balancing, takes each group of leaf buffers that is more than
40 ps later than the ungated registers' mean off its parent net, drives it by a
chain of tree buffers from the nearest early tree net along a path that crosses
no block, and pads the chain until the group's mean meets the registers' mean.
On the trial's tree it gave two groups (25 and 180 registers, 44.5 and
112.1 ps late at the slow corner) a chain of 37 and 54 um from a wire buffer
of the partitions' branch in the south margin, with three rounds of padding
each (13 buffers in all); the table's last column is the result.

Hold at the top
---------------

The top's flow does not repair hold (the flow's session mixes the corners in
``axi_clk``'s latency). On the trial's tree after setup repair, with the fast
corner alone and placement parasitics, 4,320 endpoints missed hold, worst
-112.7 ps. By start and end (scratch count):

- input ports to the fill buffer's entries (``l2_fill_data``, ``l2_fill_id``,
  ``l2_fill_valid``), about 2,500, worst -112.7 ps, where the entries' gated
  registers are clocked after the mean arrival that the port budgets count
  from;
- scan connections (``QN`` to ``SI``) inside the fill path, 1,393, and inside
  the return crossbars, the edges and the registers, about 250, where
  neighbours in a chain hang on different gated trees;
- the core-to-AXI crossings, which sign-off times with one corner loaded.

A trial of hold repair at the global route (``repair_timing -hold``, 5 ps
margin, with a false path between ``axi_clk`` and ``core_clk`` that lived only
in that session) found 5,638 failing endpoints (-153.3 ps, TNS -186.0 ns, both
corners loaded) and had inserted 279 buffers after 140 iterations and about
ten minutes, at -106.5 ps; at that rate the repair would take hours, so it was
stopped and is not part of the flow. The scan connections call for chains
ordered by clock group after the tree, and the input ports for a look at the
fill entries' gated trees.


The top on the rebuilt partitions
---------------------------------

The top was then built with ``late_leaves.tcl`` (commit 8f89316, six threads)
on the bank's routed views and the tag's early views, whose LEF covers the same
layers as the routed one, since the tag's routing had not finished; the tag's
routed views were written once it had. Its figures are estimates.

- the tree: ``tag_crossings.tcl`` moved the register tree's root and took four
  delay buffers out (12.3 ps left, as in run 030); ``late_leaves.tcl`` gave
  the 160 registers below bank 2 (98.1 ps late) a branch of 36 um from a wire
  buffer in the south margin, padded in three rounds to 12.7 ps of the mean
  (six buffers); the gate balancing then added no buffer;
- the global route (ten iterations) left 823 overflowed resources, against 262
  in run 030. Of the 537 congested edges of its congestion report, 446 belong
  to two nets across the tag, which no layer of the top can carry: the
  register tree's root net ``clknet_0_clk_regs``, whose driver
  ``tag_crossings.tcl`` puts in the corridor below the tag but whose two loads
  in the channels beside it are joined by a Steiner trunk over the tag, and
  ``net2131``, a net that the repair after the route made. 91 lie in the 40 um
  square beside the keep-out, and most others on bank 2's bundle;
- setup on the global route's parasitics (flow, both corners): -120.02 ps
  (TNS -19.0 ns, 345 slew violations) before the repair and -54.78 ps
  (TNS -371.4 ps, 8 slew violations) after it, against -84.24 ps in run 030;
  hold is not repaired (-303.2 ps, both corners loaded).

The detailed route started on that global route (six threads, in a memory
group capped at 23 GB). Halfway through its first pass (7,932 violations,
18.6 GB) the kernel's out-of-memory killer stopped it, while a CI rehearsal ran
beside it (CI PASS in 24.8 min at commit 344b7ca); the machine as a whole had
run out, not the group. The tag's ECO with twins within 30 ps was not
started. Both, and the fix of the two
crossing nets (a buffer at each corridor corner of the root net, and the
crossing step run again after the repair), come first in the next run.

