The M5 tracks beside the partitions' edges, the tag's route and the top's GDS with it
======================================================================================

Run 037's top ended its detailed route with one violation against bank 1's
east edge, and its GDS held no tag layout, so sign-off's drc check stopped
before the kit's deck. This run continued run 037 on the same machine and
build folder: a route ECO of that one violation, the cause of the violations
at the partitions' edges and a flow change for it (a new top layout, the
variant ``edge``, from run 037's clock-tree database), and the tag routed
from its clock tree to GDS, so that the top's GDS holds every partition.
Times are wall-clock, with runs side by side.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Step
     - Threads, time
     - Result
     - Compared with
   * - top, route ECO of run 037's route (``route_eco_stage.tcl``)
     - 8, 51 min, stopped
     - violations after each pass: 7, 5, 5, 5, 5, 4, 4, then 3 from the
       8th pass to the 21st, where the run was stopped; not used
     - run 037's route: 1
   * - tag, global route from its clock-tree database of run 037
     - 10, 11 min
     - no overflowed resource
     - 
   * - tag, detailed route
     - 10, 1 h 19 min running (held 47 min while the top's ECO ran)
     - violations after each pass: 20,754, 4,041, 3,311, 93, 3, 3, 0;
       21.8 GB at its peak
     - run 036's ECO, routed whole: clean
   * - tag, fill, final report and GDS
     - 10, 4 min
     - flow's final setup -40.71 ps (TNS -0.73 ns), the tag's layout before
       any ECO; GDS written and copied to ``build/views/tc_tag/tc_tag.gds``
     - run 034 before its ECO: -40.7 ps
   * - top (variant ``edge``), global route and repair with the M5 bars,
       from run 037's clock rebalance database
     - 5, 28 min
     - no overflowed resource; setup -297.48 ps before repair and -177.18 ps
       after (TNS -203.9 and -99.9 ns), 6 slew violations
     - see below
   * - top (``edge``), hold stage (port chains)
     - 5, 4 min
     - 5,787 port buffers, no overflowed resource
     - run 037: 5,684
   * - top (``edge``), register hold repair and final global route
     - 5, 42 min
     - hold by the repair's table from -162.8 ps (1,451 endpoints) to
       -15.9 ps with 620 buffers; setup -171.58 ps (TNS -89.9 ns), 86 slew
       violations; no overflowed resource
     - run 037: -174.0 to -16.0 ps with 133 buffers; setup -179.12 ps (TNS
       -112.2 ns), 89 slew violations
   * - top (``edge``), detailed route (64 passes at most)
     - 12, 1 h 14 min, 30.5 GB at its peak
     - 2 violations at the end (below)
     - run 037: 1 h 38 min, 1 violation after 64 passes
   * - top (``edge``), fill, final report and GDS
     - 12, 3 min
     - GDS with the bank's and the tag's layouts
     - 
   * - top (variant ``edge2``), the global route stages again with bars on
       M5 and M6 (``EDGE_BAR_LAYERS = M5 M6``), from the same database
     - 5, 19 min to the global route's end
     - no overflowed resource; setup -373.52 ps before repair and -194.06 ps
       after (TNS -240.7 and -76.7 ns), 11 slew violations; not routed in
       detail
     - ``edge``: -297.48 and -177.18 ps
   * - top of run 037, GDS merged again with the bank's and the tag's
       layouts (``do-gds``)
     - 2, 1 min
     - 217.7 MB
     - run 037: without the tag's layout

Figures of the top rest on the bank's views and the tag's early views (its
clock-tree database), and on typical-only SRAM views: they are estimates.

The route ECO
-------------

``route_eco.tcl`` takes the wires of each net that the router's report
names against a partition, puts a minimum-width M5 obstruction 48 to 72 nm
outside the partition's nearest edge wherever no other net's wire or via,
nor a supply wire, lies within the least spacing of it, and routes again
within the nets' guides. On run 037's route it barred 85.28 um of bank 1's
east edge. The router read 7 violations after its first pass (22 minutes, as
it passes the whole die again) and could not get below 3. It is kept as
``make route-eco-mardan_tc`` and is not a step of the flow.

Why the partitions' edges
-------------------------

A partition's abstract is one obstruction over its outline on M1 to M6, and
the kit's spacing table gives such wide metal 72 nm to any M4, M5 or M6
shape. The wires of the first two M5 tracks beside an east or west edge lie
24 and 72 nm from it. The first breaks that spacing; a via off the second
has an M4 or M6 landing that reaches 23 nm along its layer, inside the 72 nm,
so a net on that track can leave it only beyond the partition's corners.
The run 037 net ``waypoint_bank2_b_53_out`` came up bank 1's east edge on the
72 nm track from y 124.8 to 167.7 um and left it by a V4 whose M4 landing
lay 61 nm from the edge. Its guide was a column of gcells 0.57 um wide
straddling the edge, which holds only three M5 tracks outside the bank; the
third (120 nm out) carries other nets over most of the net's way (y 123.4 to
181.1 um, with gaps of 2.1 um at most), so within that guide the router had
no legal way, and the route ECO, which kept the guide, found none either.

The flow now puts a minimum-width M5 obstruction 48 to 72 nm outside each
east and west edge of each partition, over the edge's whole length
(``edge_tracks.tcl``, from ``grt_pre.tcl``, before the global route; 10
bars), and takes it off after the detailed route (``drt_post.tcl``). It bars
both tracks, since each wire lies within the least spacing of it, and leaves
the third 48 nm from it; being of minimum width it sets only the least
spacing. The partitions' east and west pins are on M4, so none loses its
access. North and south edges, whose pins are on M5, are left as they are.

The global route with the bars has no overflowed resource. Routed again in
a session of its own on the same unrepaired database, with and without the
bars, the global route gives the same six worst setup endpoints at the same
slack, -297.48 ps (bank 1's return bundle into ``u_ret_xbar0``).
The stage figures above differ from run 037's because run 037's global
route ran on the bank's views of its clock tree, before the bank's ECO views
were written, and this run's on the ECO views.

With the bars the detailed route (12 threads) fell faster than run 037's:
violations after each pass, as the router reported them, 22,981, 5,031,
3,825, 171, 52, 48, 48, 45, 45, 45, 45, 44, 44, 44, 39, 7, 4, 3, 3, 3, then 2
to the end but for three passes at 3 (run 037: 51 after its 22nd pass, 1 at
the end). Both that are left are M6 wires that end beside bank 1, near its
top: net5476 reaches 19 nm inside its east edge at (488.318, 214.224) um
(a short against the obstruction), and ``tag_crossing_disp0_row__8___net``
ends 53 nm outside its west edge at (329.541, 213.776) um. M6 runs at right
angles to those edges, so only a wire's end or a via's landing meets them,
and the M5 bars do not keep it off. A minimum-width M6 bar 40 to 72 nm out
would keep every M6 end 104 nm from the edge; the flow has it as the setting
``EDGE_BAR_LAYERS = M5 M6``, which the variant ``edge2`` tried to the global
route (table above): setup read 76 ps worse before the repair and 17 ps
worse after it than with M5 alone, and it was not routed in detail, so the
flow bars M5 alone.

The tag
-------

The tag was routed from its clock-tree database of run 037 with the flow's
own steps, and no ECO: its layout is the flow's, whose setup misses by
40.71 ps (the tag's pending rows are those of run 036's ECO, on the previous
machine). Its GDS is in the views folder for the top's merge; its LEF and
timing views are still those of its clock-tree database, and the LEF of its
routed layout was not compared with them. No sign-off run of the tag ran;
the top's drc check read its layout within its windows, and the top's lvs
check traced the top's wires only to its pins.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``signoff --only drc --seed 1`` on run 037's top, its GDS merged
       again with the tag's layout (``-j 3``, 86 min)
     - PASS, 4 of 4 items (``own/metal_gaps``, ``gds/wires``, ``gds/cells``
       and the kit's deck, 258 rules, no judged marker) on 266 of the die's
       1,326 windows; 247,722 markers in 17 rules that stock blocks break
       too, which it does not judge. Of the places of run 035's faults, its
       draw holds the window of (17.633, 24.840) um; those of the slot and of
       bank 3's east edge (windows x 478.8 to 488.7 um, y 19.6 to 39.1 um) were not drawn
   * - ``signoff --only routing`` on the ``edge`` top (``-D variant=edge``,
       ``-j 3``, 13 min)
     - OPEN, 5 of 7 items passed: ``rules/Metal_Spacing/M6`` and
       ``rules/Short/M6``, one each, the two violations that the route left;
       no open, no short between nets; wire length 1.08e6 um
   * - ``signoff --only drc --seed 1`` on the ``edge`` top (``-D
       variant=edge``, ``-j 8``, 42 min, beside CI)
     - PASS, 4 of 4 items, on 266 of 1,326 windows (metal-gap deck: 3
       rules, no marker over the whole die; the kit's deck: 258 rules, no
       judged marker); 247,062 markers in the 17 stock rules. Its draw, too,
       held the window of (17.633, 24.840) um and not those of the slot or
       bank 3's east edge, nor those of the routers' violations of runs 037
       and 038
   * - ``signoff --only lvs`` on the ``edge`` top (``-D variant=edge``,
       ``-j 4``, 11 min)
     - every item passed: no short, no open among 56,268 nets, every one of
       2,035 ports labelled on its pin, every n-well tapped, every cell and
       wire of the database in the GDS; the check failed only on its pending
       row (run 036's 11 shorts on run 035's top), which is removed. The
       partitions are traced to their pins, not inside (they are checked at
       their own level); the kit has no LVS deck, so no device is extracted
   * - by hand, the flow's deck as sign-off writes it on five clips of the
       ``edge`` top's GDS, counting only markers more than 1 um inside a
       clip: the slot and bank 3's south-east corner (x 478 to 494, y 20 to
       40 um), the south margin's west end (x 10 to 26, y 17 to 33 um),
       bank 1's east edge at run 037's violation (x 480 to 496, y 160 to
       176 um), and bank 1's north-west and north-east corners at this
       run's two (x 322 to 338 and 481 to 497, y 206 to 222 um); a
       diagnostic, not a sign-off check
     - markers only of rules that stock blocks break too (M1.S.2, M4.S.3 to
       M4.S.5, M5.S.5, LIG.S.4-5, V1.S.4 and the grids' via-array rules); no
       M2.S.1, M3.S.1, M6.AUX.3, V6, M4 or M6 spacing marker
   * - the bank's GDS, read with KLayout: its M6 nearest to its east and
       west edges
     - 1.08 um inside either edge (x 1.08 to 157.68 um of 158.76 um), so the
       two router violations lie against the bank's abstract alone and meet
       none of its metal; the lvs check finds no short (above)

Which windows a draw held was read from the window files that the drc check
writes (the centre of each file's small shapes, on the die's grid of 10 um
windows), by hand.

The top's timing and the rest of a whole run were not judged on either
layout in this run, nor LVS on run 037's.

The flow's deck again
---------------------

The ``tool:`` row ``drc-deck`` was tried again: the deck as sign-off 1.6d
writes it for its drc check (``deck.drc`` in the check's folder) gave no
marker on the bad layout of ``tests/cases/metal_gaps.py`` (five gaps of 10 to
17 nm on M1 to M3), so the row stands.

What this run did not do
------------------------

- No whole ``signoff`` run of the top or the tag, and no sign-off check of
  the tag.
- No drc draw held the slot, bank 3's east edge or the routers' violations;
  only the clips by hand read them.
- The variant ``edge2`` (bars on M5 and M6) was stopped in its register
  hold repair, after its global route and port chains (5,723 port buffers).
- The tag's layout has no ECO on this machine, and the top's rest on the
  tag's early views.
