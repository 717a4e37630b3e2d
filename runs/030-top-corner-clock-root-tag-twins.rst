Top: the keep-out's corner, the register tree's detour; the tag's twins
========================================================================

The build cache of run 029 was still on the machine, so each step below starts
from that run's databases. Times are wall-clock on this machine. The machine
was shut down while the last two runs of this record were in their detailed
routes, and its build cache was lost with it: those two runs have no result
(last section).

First detailed route of the top since run 026
---------------------------------------------

The top's base variant of run 029 (global route on the partitions' final
views, commit cdfaeb9) went through the detailed route with three passes
(``DETAILED_ROUTE_END_ITERATION`` 3, eight threads, memory capped at 34 GB;
peak 21.4 GB), fill and GDS:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 27,850
     - 17.3 min
   * - 1
     - 5,977
     - 21.8 min
   * - 2
     - 4,960
     - 7.4 min
   * - 3
     - 2,156
     - 7.8 min

Of the 2,156 violations, 1,923 lay in the 40 um square at x = 480 to 520 um,
y = 0 to 40 um: the gap between the keep-out (y < 25.0 um) and bank 3
(y > 27.27 um), where the bank takes every horizontal layer. Most were shorts
on M2 to M6 between nets of the unit 1 return crossbar (``u_ret_xbar1``).

A sign-off run limited to placement, grid, parasitics, timing, IR and routing
(``signoff run --only``, so no sign-off verdict) read this layout as follows;
run 027 read run 026's unrepaired layout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item (top)
     - Run 027 (run 026's layout)
     - Run 030, base variant
   * - setup, func SS
     - -998.2 ps, 2,937 endpoints
     - -131.7 ps, 898 endpoints (``u_ret_xbar1/second_valid`` to
       ``u_bank0/rq1_pop``)
   * - hold, func SS / FF
     - -627 ps (FF)
     - -177.5 ps / -141.5 ps, 3,294 / 5,090 endpoints (worst
       ``u_fill_path/g_entry[1].data[401]`` to ``u_edge1/error_event`` SI)
   * - port skew, func SS
     - 388 ps, 3,559 of 4,212 registers over 45.45 ps
     - 97.7 ps, 812 of 4,210 over
   * - register clock-pin slew, TT
     - 127.59 ps, 15 pins over 60 ps
     - 145.79 ps, 12 pins over
   * - slew, func SS
     - 2,370 pins over 320 ps, worst 1.878 ns
     - 293 pins over, worst 474.4 ps (``load_slew5220/A``)
   * - static IR drop, VDD / VSS
     - 21.58% / 11.41%
     - 6.55% / 5.89% (worst at the current points of banks 3 and 1)
   * - router violations
     - 1,208 (four passes)
     - 2,156 (three passes)

The south margin's east end
---------------------------

A scratch count of cells by region on the base placement found 952 of the unit
1 crossbar's cells (127 um2, 185 of them flops) in the south margin between
x = 440 um and the keep-out, wired mostly among themselves (10,921 pin pairs)
and to the crossbar's cells in the east strip at y = 20 to 60 um (2,029). The
east strip was not full (29% of its area in cells, against a placement density
of 45%), so global placement had put them there by wire length alone, and every
net between the two groups had to pass the 2.27 um gap beside the keep-out.

The floorplan now puts a placement blockage over the south margin from 5 um
east of bank 3's bottom-edge pins (x = 395.8 um) to the keep-out, and the test
ports on the south edge stop west of it. A hard blockage left 23 of the
crossbar's wire buffers that detailed placement could not move out (DPL-0036),
since the nets from the crossbar to bank 2 must pass the gap in any case; the
blockage is soft, so global placement keeps out and repair may still place its
buffers there. On the same views the global route then left 262 overflowed
resources, against 1,088 (run 029).

The register tree's detour
--------------------------

The fast-corner hold report of the base variant's global route (one corner
loaded) listed 7,541 failing endpoints. The worst, ``u_edge1/main_data[0]`` to
``u_edge1/skid_valid`` (-242.3 ps), had its capture register clocked 262 ps
after its launch register, although the two had been 42 ps apart after the
tree. The clock paths differed only in the register tree's root net: the global
route's ``tag_crossings.tcl`` (run 029) had moved the root driver
``clkbuf_0_clk_regs`` from the channel east of the tag to the corridor below
it, since no layer of the top crosses the tag, and the detour added 88 ps and
122 ps to the root and the east level-one buffer at the fast corner. The tree
builder had balanced the register tree against the partitions and the clock
gates on a straight wire over the tag; after the move every ungated register
ran late by that much.

The move now happens at the tree stage (``clock_gate_balance.tcl`` sources
``tag_crossings.tcl`` for clock nets), where placement parasitics are
estimated; timed inside the global-route stage, it left the resizer's
parasitics inconsistent for the repair after the route (EST-0104). After the
move the tree builder's own delay buffers ahead of the root are taken out,
nearest first, while the root's loads stay later than before the move by more
than half a buffer's delay; the first one, which the clock port drives through
its long wire, stays (taken out in a trial, it put the loads 47 ps later). What
is left over 35 ps is made up by a buffer ahead of the port's other branch,
which feeds the partitions and the clock gates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slow corner, placement parasitics
     - Run 029's tree (trial)
     - Run 030, se variant
   * - root's loads before the move
     - 475.4 ps
     - 478.4 ps
   * - after the move
     - 661.9 ps
     - 578.7 ps
   * - delay buffers taken out
     - 6, to 562.3 ps
     - 4, to 490.6 ps
   * - left, and what was added
     - 86.9 ps; one buffer ahead of the other branch (78.3 ps)
     - 12.3 ps; nothing

The gate balancing that follows then added two buffers (the unit 1 skid gate
at 53.1 ps and the fill path's bank 1 gate at 60.7 ps ahead of the ungated
mean of 811.9 ps).

The tag's twins
---------------

The tag's ECO of run 029 left -26.2 ps through ``u_table/place8233``, which
the twin step had not taken: its slack read -1.4 ps before the route. With
every buffer of 24 loads or more within 5 ps of failing (``ECO_CLONE_SLACK``
5; 40 twins, 1,218 nets routed again, no router violation after the last
pass), the whole sign-off run of that layout read:

- setup -32.0 ps at 28 endpoints (func SS), worst ``u_table/entry_held[14]``
  to ``u_table/rmw_tag[2]``, through ``u_table/place7381`` (58 loads,
  110.6 ps), which the step had not taken; the capture register's gated clock
  arrived 36 ps before the launch register's;
- slew: the same 16 pins at up to 328.5 ps;
- SIGNOFF OPEN (slack, electrical), 26 checks passed.

The scan-enable buffer ``place10685`` read 130 ps at its own output and
328.5 ps at its far loads, and the twin step had looked at the output only. It
now reads the worst slew among a buffer's loads (``ECO_CLONE_SLEW_PS`` 260).
The pre-route view of the ECO read ``place7381`` at +15.4 ps where sign-off
read -32.0 ps, so the step now takes every buffer within 30 ps of failing:
120 twins, ``place7381`` and ``place10685`` among them, and 2,148 nets routed
again.

Runs cut off
------------

Two runs were in their detailed routes when the machine was shut down, and
neither left a result:

- the top's se variant (the soft blockage, the register tree's rebalance;
  commit 9941ea0), whose global route and repair had left 262 overflowed
  resources and setup at -84.24 ps (TNS -178.36 ps, 19 slew violations; hold
  not repaired). Its detailed route (six threads, ten passes at most) had
  finished its first pass with 20,883 violations;
- the tag's ECO with twins within 30 ps (120 twins), whose detailed route had
  finished its second pass with 2,259 violations.

Both are the first runs of the next record, on a machine rebuilt from the
committed files.

