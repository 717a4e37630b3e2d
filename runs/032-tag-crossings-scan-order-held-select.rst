Nets round the tag, chains by clock leaf, and the tag's held-entry select
========================================================================

The build of run 031 was still on this machine. This run made the top again
from its synthesis (the tag's views had changed since its last synthesis) with
the crossing step of commit 5a87d81, routed it in detail to the end, ran the
tag's ECO with twins within 30 ps (the setting committed at 9941ea0), and ran
a whole ``signoff`` at the tag and the top. Times are wall-clock, with the
tag's ECO (eight threads) and the top (six) side by side.

Nets across the tag
-------------------

Run 031's global route left 446 congested edges over the tag, 223 on each of
two nets: the register tree's root net, whose driver sat in the corridor below
the tag but whose two loads, beside the tag, were joined by a Steiner trunk
over it, and ``net2131``, a long-wire buffer's net that the repair after the
route made 49 um east of the tag to a bank pin west of it. The global router
searches a net's own box, widened a little, and the detour through a corridor
leaves that box. ``tag_crossings.tcl`` (commit 5a87d81) now

- moves the loads of such a clock net (the tree's buffers) to the corridor's
  corners, so that the root net runs along the corridor and each branch up the
  channel on its own side (four buffers: the register tree's and the partition
  tree's first level);
- gives any signal net whose driver lies beside the tag, within its height, a
  buffer at the far corner of the nearer corridor, whatever drives it (before
  only a partition's pin), and a net driven from a corridor a buffer at each
  corner;
- runs again, with ``corridor_buffers``, after the repair at the global route
  (``global_route.tcl``).

On the top's global route (ten iterations) the overflow before repair fell
from 823 to 369 resources (332 of them on M6, in the square beside the
keep-out and on bank 2's bundle), and no net across the tag is in the
congestion report: after the repair's incremental routes 89 congested edges
were left, none over the tag. The step added 21 buffers before the route and
none after the repair.

The top, routed
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage (commit 5a87d81, six threads)
     - Figure
   * - synthesis to placement
     - 14:15 to 14:29
   * - clock tree
     - 16 min; the root moved to the corridor and three delay buffers taken
       out (-3.5 ps left), the late leaves' branches (12 buffers)
   * - global route and repair
     - 32 min; setup -272.0 ps (TNS -8.2 ns, 326 slew violations) before the
       repair, -105.16 ps (TNS -123.7 ps, 6 slew violations) after it, flow,
       both corners; hold not repaired (-310.4 ps, both corners loaded)
   * - detailed route, ten passes
     - 2 h 19 min, 18.6 GB peak; 21,054 violations after the first pass, 207
       after the seventh and 119 after the tenth: 96 of them within 40 um of
       bank 1's east edge (x 480 to 520 um, y 120 to 200 um), shorts between
       ``rq1_data`` wires and the bank's obstruction at its pins; 109 shorts,
       6 end-of-line keep-outs, 3 spacings, 1 cut spacing
   * - fill, final report, GDS
     - 17:40 to 17:55

The worst setup path of the global route, ``u_bank0/rq1_pop``, is the one of
runs 029 to 031. The routed top's picture is ``doc/img/mardan_tc.png``.

Sign-off of the routed top
--------------------------

A whole run (``-j 8``) read the routed top on the tag's views of this run's
ECO and the bank's of run 031. Beside the CI rehearsal it was stopped by the
kernel's out-of-memory killer (exit 137) once 14 of its
checks had ended:

- passed: lock, size, placement, design, structure, grid, equivalence, bench,
  parasitics, corners, crossings and coverage;
- slack: setup -131.6 ps at 913 of 16,777 endpoints at func SS (TNS
  -39.4 ns), worst ``u_bank1/rq0_data[2]`` into ``u_ret_xbar0/tex_data[258]``;
  hold -146.2 ps at SS (3,782 endpoints), -130.4 ps at TT and -122.8 ps at FF
  (5,489), worst ``u_edge1/skid_data[96]`` into the SI pin of
  ``u_edge1/main_data[95]``, the same in shift;
- electrical: 476 pins over the 320 ps slew limit at SS (worst 516.1 ps at
  ``load_slew5384/A``), 97 at TT and 46 at FF.

Clocks, IR, routing, DRC, LVS, power, mutants and the gate-level simulation
were not reached. A second whole run alone (``-j 6``, nothing beside it but
the tag's layout) read the same timing and slew figures, and:

- clocks: port skew 89.4 ps at SS (776 of 4,212 port registers over 45.45
  ps, worst ``u_edge1/main_data[0]``), 77.8 ps at TT and 72.4 ps at FF
  (97.7 ps in run 030); 7 register clock pins over 60 ps of slew at TT,
  worst 142.77 ps at ``u_fill_path/written_id[13]``;
- IR: 6.54% on VDD and 5.90% on VSS, against 2%, at the current points of
  banks 3 and 1 (x 408.9 um), as in run 030;
- routing: 119 violations by sign-off's own count, 116 of them at the east
  edges of banks 1 and 3 (x 480 to 490 um), shorts between return-queue
  wires and the banks' obstructions at their pins; LVS: 9 shorts there, one
  of them VSS to ``disp1_credit[1]`` at bank 3's south-east corner;
- passed: bench, mutants, gate-level simulation, coverage, equivalence,
  crossings, power, macros, exceptions, SDC, constrained and the rest of the
  first run's list.

Its DRC check (266 of the die's 1,326 windows, 2 h 14 min) found nothing
judged, so the pending row of run 027's DRC failed as stale and was taken
out; the run ended SIGNOFF FAIL with 21 checks passed and routing, IR, LVS,
slack, clocks, electrical, levels (both partitions' reports predate commit
5b4b201) and record open. ``make ir-split`` was not run on it.

Own checks on this routed set: ``make check-layout`` passes at every level
(utilization 56.5% bank, 56.4% tag, 66.6% top core; SLVT 3.0%, 2.6% and 5.4%
of cells; no cell and no signal net in the keep-out, which run 026's top
broke). ``make flat-timing`` on this set (about 25 minutes) fails:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints (setup, hold)
   * - func, slow
     - -170.9
     - -146.0
     - 2,152, 3,792
   * - func, typical
     - +11.5
     - -130.4
     - 0, 4,884
   * - func, fast
     - +122.1
     - -122.9
     - 0, 5,682
   * - shift, slow to fast
     - +667.2 or more
     - -146.0 to -122.9
     - 0, 3,772 to 4,919

The partitions' mean clock arrivals against the top's at the slow corner:
bank 0 -46.9 ps, bank 1 +84.7 ps (+560.5 ps in run 027), bank 2 -5.4 ps,
bank 3 +0.8 ps, the tag -33.6 ps; the script's bound is 20 ps.

Scan chains by clock leaf
-------------------------

Chains were stitched by location before the tree existed, so neighbours on a
chain often hang on different leaf nets. ``flow/scan_reorder.tcl`` (commits
d8b3843 and ae802e8) orders each chain again after the tree: the leaf nets in
a serpentine over their centroids, and each leaf's flops in a serpentine over
their places; a chain keeps its flops, its length and its ends, and buffers
left without loads on the old links go. The top sets ``SCAN_REORDER = 1``; the
partitions, which meet hold, do not. It has not yet been part of a top run.

- On the tag's clock-tree database (trial): links between leaf nets 4,912 of
  6,203 before, 1,011 after; 43% more chain wire (19,091 to 27,232 um of
  distance between linked flops); the project's shift simulation flushed all
  four chains of the reordered database.
- On the top's global route of this run (trial, the fast corner alone,
  placement parasitics): hold misses 6,953 endpoints (worst -174.4 ps): 2,501
  at SI pins, 2,193 from the L2 inputs, 620 from other ports and 1,639 between
  registers. With the top's four own chains reordered (6,057 of 7,722 links
  between leaf nets before, 779 after; 95 link buffers taken out), 4,606
  endpoints (worst -163.4 ps): 186 at SI pins, the others as before. The
  partitions' twenty chains pass through the top and were left alone.

What remains of hold at the top is the L2 inputs into the fill buffer's
gated entries (against a minimum input delay of 0 at the mean clock
arrival), the other ports and the register paths; a hold repair at the fast
corner alone is the next step.

The tag's ECO with twins within 30 ps
-------------------------------------

``make eco-tc_tag`` (eight threads, three hours, most of it the detailed
route of 2,148 changed nets: 10,959 violations after the first pass, 2,259,
2,065, then 24, 10 and none) gave 120 twins; the flow's final report read
-45.13 ps (TNS -1,344 ps). The whole ``signoff`` run (``-j 8``,
``--record``, 31 min) read:

- SIGNOFF OPEN, 25 checks passed; setup -45.1 ps at 102 endpoints (TNS
  -1.338 ns) at func SS, worst ``u_table/entry_held[14]`` to
  ``u_table/rmw_tag[9]`` through ``u_table/place8260`` (28 loads, 140.7 ps of
  slew, 52.6 ps of wire to ``u_table/place8249``, 43 loads); slew 9 pins
  over 320 ps, worst ``u_state/place7147/A`` at 343.8 ps; hold +3.6 ps,
  IR 0.674% (within its 1%), clock port skew 38.3 ps, power 40.64 mW;
  routing, DRC, LVS, bench, mutants and the rest passed. ``runs/signoff.csv`` holds these figures.

This is worse than the twins within 5 ps of run 029 (-26.2 ps) and run 030
(-32.0 ps): each step of twins moved the miss to another buffer of the same
select. Its views were written to ``build/views/tc_tag`` and the top's
sign-off above reads them.

The held-entry select, an RTL change after freeze
-------------------------------------------------

Every miss of the tag since run 029 runs from ``entry_held`` through the
encoded ``held_id``, whose six bits selected the held entry's line, way and
owner from all 48 entries through buffer trees of 28 to 58 loads. Commit
5b4b201 selects with a one-hot mask of the lowest held entry, so that each
entry's select drives its own 33 bits (``doc/plan.rst``, RTL change after
freeze). The tag's ``signoff --only lock,design,bench`` passes with every
bench figure unchanged. The tag has not yet been laid out with it; the ECO is
back to twins within 5 ps.

Not run
-------

The tag's layout with the new select, a top with the reordered chains, hold
repair at the top, flat timing, the IR split and the layout check on this
set.
