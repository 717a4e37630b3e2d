The slot beside the keep-out, the top's full detailed route and the metal-gap deck
===================================================================================

The top's GDS broke the kit's M2 and M3 spacing in the slot between the
keep-out's top edge and bank 3 (x 483.68 to 488.33 um, y 25.00 to
27.31 um) and at (17.633, 24.840) um, and M6.AUX.3 and the V6 spacing just
inside bank 3's east edge (487.248, 34.688 and 486.768, 34.192 um), faults
that sign-off did not show. This run changed the flow for them and laid the
levels out again on a new machine, whose build folder started empty: the
bank to its ECO and a whole sign-off run, the tag through its clock tree
(early views), and the top to its detailed route on the bank's ECO views
and the tag's early views. Times are wall-clock, with runs side by side.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Step
     - Threads, time
     - Result
     - Compared with
   * - bank, ``make layout-tc_bank``
     - 4, 50 min
     - routed
     - run 034: 88 min
   * - bank, ``make eco-tc_bank`` and its views
     - 4, 20 min
     - flow final setup -2.30 ps, TNS -18.27 ps
     - run 034: -2.30 ps
   * - bank, whole ``signoff`` on its ECO (``-j 4 --record``)
     - 4, 20 min
     - SIGNOFF PASS, 27 passed, ``runs/signoff.csv`` unchanged; the
       metal-gap deck ran in the drc check and found no gap
     - runs 027, 029, 031, 034 and 036
   * - bank, ``signoff --only drc --seed N`` for N = 1, 2, 3
     - 2 each, 9 to 10 min each
     - each passed, on its own draw of 36 of the die's 160 windows
     - the whole run's draw
   * - tag, placement and clock tree, and early views (``VIEW_SOURCE=4_cts``)
     - 6, 28 min; 1, 1 min
     - views of the clock-tree database; the abstract blocks M1 to M6 over
       the whole outline
     - 
   * - top, synthesis to placement
     - 10, 12 min
     - detailed placement failed on two wire buffers of ``u_ret_xbar1``
       over bank 3 (below)
     - 
   * - top, placement again with the legalizer's wider reach, clock tree,
       global route and repair
     - 10, 38 min
     - no overflowed resource; setup -217.1 ps before repair and -119.4 ps
       after (TNS -117.2 and -11.6 ns), 11 slew violations
     - run 035: 481 and 483 overflowed, -215.9 and -184.3 ps
   * - top, hold stage (port chains)
     - 10, 5 min
     - 5,684 port buffers, no overflowed resource
     - run 035: 5,701 buffers, 535 overflowed
   * - top, register hold repair and final global route (``hold_route.tcl``)
     - 1, 55 min
     - hold by the repair's own table from -174.0 ps (1,827 endpoints) to
       -16.0 ps; setup -179.1 ps (TNS -112.2 ns), 89 slew violations; no
       overflowed resource
     - run 036's trial on run 035: -98.1 to -55.7 ps, 597 overflowed
   * - top, detailed route (64 passes at most)
     - 12, see below
     - see below
     - run 035: 310 violations after ten passes

Figures of the top rest on the bank's views and the tag's early views, and
on typical-only SRAM views: they are estimates.

The slot
--------

The slot is the only way from the south margin's east end into the east
strip: the keep-out blocks every signal layer below it and bank 3 every
layer from M1 to M6 above it. In run 035 its rows held cells of the unit 1
crossbar, and 244 of the 310 violations that the detailed route left after
its ten passes lay there, among them shorts that joined the bank's supply
straps to unit 1's credits. The flow now cuts every row that crosses the
slot to its parts west and east of it (``keep_out.tcl``, the box that the
floorplan writes as ``row_free_slot``), and the floorplan check holds the
slot free of cells and rows (``slot cells`` and ``slot rows``; ``make
check-slot-bad`` fails on both with a copy of this run's placement that has a
buffer and a row in the slot). The detailed route runs the flow's full 64
passes, ending early once it is clean.

On this run's global route 75 nets have guides in the slot (run 036: 130
nets had wires there), and no cell lies in it.

Two other changes came with it:

- repair strings wire buffers on the straight line between a net's pins; a
  net from the south margin's east end to the east strip got two of them
  over bank 3, beyond the legalizer's default reach of 500 sites and 100
  rows, and detailed placement failed (DPL-0036). The legalizer's reach is
  now 1,000 um across and 200 um up or down (``DETAIL_PLACEMENT_ARGS``,
  whose figures it reads in um).
- an early partition view marks every layer up to the partition's
  ``MAX_ROUTING_LAYER`` occupied before its abstract is written, so that
  the abstract blocks what the routed partition's will. The bank's early
  abstract, from its clock-tree database, is the same file, byte for byte,
  as the abstract of its routed ECO.

The detailed route
------------------

The route (12 threads) took 1 h 38 min and 30.3 GB at its peak. Violations
after each pass: 22,432, 4,964, 4,158, 222, 83, 70, 70, 64, 64, 64, 62, 62,
62, 62, 59, 65, 65, 59, 59, 51, 51, 51, 51, 58, 45, 5, then 3 from the 27th
pass to the 40th, and 1 from the 41st to the end (run 035: 310 after its
tenth and last pass).

The router's report after the 15th pass listed 62 violations, every one a
short or spacing fault where a top net's via stack or wire lies just inside
the east edge of bank 1 (x 487.9 to 488.3 um, y 173 to 215 um) or bank 3
(y 110 to 115 um), against the bank's obstruction on M2 to M6; none lay in
the slot or at the south margin's west end. The faults that run 035's GDS
has just inside bank 3's east edge (M6.AUX.3 and V6 spacing at x 486.8 to
487.3 um) are of that kind. The one left at the end is M4 spacing between
``waypoint_bank2_b_53_out`` and bank 1's obstruction at (488.33, 167.66) um.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check of the routed top
     - Result
   * - ``signoff --only routing`` (``-j 3``, 20 min)
     - SIGNOFF PARTIAL, routing open: 5 of 6 items passed; one rule
       violation, ``rules/Metal_Spacing/M4``, ``inst:u_bank1`` and
       ``waypoint_bank2_b_53_out`` at (488.358, 167.676) um; no open, no
       short; wire length 1.083e6 um
   * - the metal-gap deck on the top's GDS (``tests/drc/check_metal_gaps.py``,
       4 min 39 s)
     - no marker on M1, M2 or M3
   * - the floorplan check on the placed top
     - PASS, the slot's two items among them
   * - the flow's KLayout deck, by hand, on two clips of the top's GDS
       around the faults of run 035's GDS (x 478 to 494 um, y 20 to 40 um:
       the slot and bank 3's south-east corner; x 10 to 26 um, y 17 to
       33 um: the south margin's west end), counting only markers more than
       1 um inside a clip, since the cut makes its own at the edges; a
       diagnostic, not a sign-off check
     - slot clip: 4 M4.S.3, 16 M4.S.5 and 2 M5.S.5 markers; west clip: 21
       M1.S.2, 4 M4.S.3, 2 M4.S.4, 153 M4.S.5 and 10 M5.S.5, all of them
       rules that stock blocks break (sign-off does not judge them); no
       M2.S.1, M3.S.1, M6.AUX.3 or V6 marker
   * - a second route of the one net against bank 1, every other wire kept
       (the net's wire taken, ``detailed_route`` again in a session of its
       own, 10 threads)
     - 7 violations after its first pass, then one through its 35th pass;
       not used

The GDS was merged by the flow's own step (``do-gds``) with the banks'
layout alone: the tag's routed layout was not rebuilt on this machine, and
its cell is empty in that GDS (``GDS_ALLOW_EMPTY``). Sign-off's drc check
(``--only drc --seed 1 -j 12``, 5 min) ran the metal-gap deck on it
(``own/metal_gaps``: 3 rules, no marker) and then stopped, since the tag's
GDS view (``build/views/tc_tag/tc_tag.gds``) is missing, before the kit's
deck ran on any window. Its lvs check was not run. The picture
of the slot (``doc/img/mardan_tc_slot.png``, ``make image-slot``) is of the
routed top: bank 3's corner at the top left, the keep-out at the bottom
right, and the wires that pass the slot between them.

The metal-gap deck
------------------

The flow's KLayout deck, which sign-off's drc check runs on ASAP7, keeps an
M1.S.1 to M3.S.1 marker (18 nm) only if it touches no edge of 36 nm or less,
and an M1.S.2 to M3.S.2 marker (25 nm) only if it touches no edge over
36 nm. A gap at a wire's end is judged by neither rule, whatever its width,
and so is a gap between two long sides whose marker reaches a wire's end.
On a test layout with five such gaps (10 to 17 nm, ``tests/cases/metal_gaps.py``)
the flow's deck gave no marker.

``signoff/decks/metal_gaps.drc`` holds every M1, M2 and M3 gap to 18 nm,
the least spacing that the kit's table allows any two edges, at every edge
and over the whole die. Each level's sign-off configuration names it
(``decks.own``), so the drc check runs it on the level's GDS. ``make
metal-gaps-bad`` (in CI) holds it to a layout that meets the rules (no
marker) and to the one with five gaps (exactly those five markers). On the
bank's routed layout it found no gap.

A first version also measured the tip rule's 25 nm (an edge of 36 nm or
less against a longer one). On the bank's flow layout it gave 735 M3
markers, all of them 21 nm gaps beside 34 nm edges on the supply via stacks
every 5.4 um, which the router, under the technology LEF's end-of-line
rules, treats as sides. The tip rules' figures (25, 27 and 31 nm) are left
out of the deck and are judged by neither deck; ``signoff/pending`` lists
the flow's deck as a ``tool:`` row.

What this run did not do
------------------------

- The tag was taken only through its clock tree: its routed layout and ECO
  (run 036, on the previous machine) were not rebuilt, so the top's GDS
  holds no tag layout, and neither the top's whole sign-off run, nor its
  lvs check, nor the kit's deck in its drc check ran on this run's layout.
- When the bank's ECO views were written under the running top flow, the
  flow's make saw the top's synthesis inputs changed and began synthesis
  and floorplan again after the hold stage; they were stopped, and the
  detailed route was started from the hold stage's database with the flow's
  own step targets (``do-5_2_route`` and after). The top's synthesis
  netlist and floorplan database in the build folder are therefore newer
  than its placement.
