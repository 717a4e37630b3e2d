Top: waypoints for the crossing return bundles, tree without hold repair, first routed top
=========================================================================================

Every level was rebuilt on a new machine. The bank (``make eco-tc_bank``, six
threads) and the tag (``make layout-tc_tag``, eight threads) repeated run 025
exactly: the bank's ECO reported -14.57 ps and -501.66 ps of TNS again.

Views of a placed partition
---------------------------

The top was first placed and given its tree on views written from the
partitions' placed databases (``VIEW_SOURCE=3_place``). The tree builder then
put a chain of about 1,350 delay buffers ahead of the register tree, and the
repair after the tree reported 9,759 failing endpoints at -2,429 ps::

   12.8 4065.5 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)
   ...
   -2429.1   slack (VIOLATED)

At placement a partition's clock is one unbuffered net, and its timing model
carries that net's delay as the block's clock insertion, so the top balanced
its registers against about 4 ns. The views were written again from the bank's
detailed route and the tag's tree (insertion 138 to 156 ps and 216 to 245 ps
at the slow corner), and the top was placed again from its floorplan. The
Makefile now names 4_cts as the earliest source of views.

Where the top's global route overflowed
---------------------------------------

A 3D global route (``global_route -use_cugr``, 73 s) of the placed top was
binned by region of the floorplan, from the router's per-layer usage in the
database (overflow in routing resources):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region, direction
     - Placement 1
     - Placement 2 (waypoints)
     - Placement 3 (aligned)
   * - channel between the bank rows, east, horizontal
     - 35,711
     - 9,066
     - 4,066
   * - channel between the bank rows, west, horizontal
     - 14,654
     - 249
     - 121
   * - south margin east, horizontal
     - 9,287
     - 1,732
     - 1,029
   * - south margin west, horizontal
     - 2,105
     - 3,944
     - 2,486
   * - east strip, horizontal
     - 4,330
     - 1,246
     - 1,737
   * - whole die
     - 74,004
     - 14,697
     - 8,212

In placement 1, 856 of the 1,129 nets that ran horizontally through the east
channel between the bank rows were the unit 1 crossbar's own (for example
``u_ret_xbar1/net4121``, from a wire buffer at 425.6, 122.2 um in that channel
to four AND-OR gates at x = 491 um). Repair had strung wire buffers along the
straight lines from the far banks, which cross the tag and the banks at
mid-height, so the crossing bundles took the channels between the bank rows,
the narrowest top-owned room, instead of the north strip and the south margin
that the plan gives them. The unit 1 crossbar also stood half in the south
margin east of the tag (1,952 gates and 520 flops), which reaches the east
strip only through the 4.6 um gap beside the keep-out.

``flow/mardan_tc/waypoints.tcl`` (``POST_PDN_TCL``) now puts a fixed buffer on
each net of the four crossing bundles at the corners of the plan's routes
before global placement: banks 1 and 0 through the north strip, bank 3 through
the south margin west, and bank 2 along the south margin to the keep-out,
straight up over bank 3 on M7 and into the east channel between the bank rows.
The 2,304 buffers are clear of the taps by 24 sites so that repair can upsize
them, and buffer removal is off at the top (``SKIP_BUFFER_REMOVAL``). In
placement 2, bank 2's bundle crossed the east channel twice (234 nets from the
corner buffers to the last ones and 301 from those to the crossbar); placement
3 stacks each corner buffer under its last one.

Clock tree of the top
---------------------

The tree builder takes the 17 clock gates and the five partitions as one group
of macro sinks (22) and balances the register tree to the partitions' inner
flops. The gated branches then sit about 300 ps ahead of the register branch
(axi_clk flops at 381 to 488 ps, register flops at 845 ps in placement 1), and
hold repair after the tree gave up at -265.9 ps after 691 s and 23 buffers
(RSZ-0064). The top now repairs setup only after its tree
(``CTS_REPAIR_HOLD = 0``). On placement 3 the repair met setup (+0.046 ps at
the slow corner, 939 endpoints repaired, 4 minutes) and left hold at
-363.6 ps; those misses are listed in ``signoff/pending`` until the gated
branches are balanced.

Global route of the top
-----------------------

The flow's global route (30 iterations, congestion allowed, four threads) ended
in 42.5 minutes with 822 overflowed resources, against 8,550 after 40
iterations on the placement of run 025::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1363699        500867           36.73%             1 /  0 /  12
   M5             1294307        261949           20.24%             0 /  3 / 211
   M6              836734        173246           20.71%             2 /  0 / 520
   Total          8042019       2072759           25.77%             4 /  6 / 822

The stage then stopped in the incremental route that follows power recovery,
which refuses congestion whatever the main route allowed::

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

and it wrote no database. ``flow/mardan_tc/global_route.tcl`` now runs the
top's stage without that step (``make layout-mardan_tc`` calls it between the
tree and the detailed route). It repeated the 822 in 46.5 minutes on six
threads. With the global route's parasitics and no repair at that stage, the
flow reported setup at -1,306.58 ps (TNS -2,306,790 ps) and hold at -871.35 ps.
With placement parasitics on the same database the worst setup path is
``u_bank0/rd1_credit`` into ``u_ret_xbar1/held[2]`` at -183.1 ps, a crossing
net whose last wire buffer drives 302 ps.

The detailed route started from this database on ten threads with at most 20
passes; its first pass was half done after 20 minutes, so it was stopped and
started again with three passes and no antenna repair on twelve threads, to
leave time for the GDS and a sign-off run.

Detailed route and GDS of the top
---------------------------------

The detailed route (12 threads, ``do-5_2_route``) took about 80 minutes and
peaked at 22.6 GB:

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - Pass
     - Violations after it
   * - 0
     - 28,108
   * - 1
     - 6,490
   * - 2
     - 5,023
   * - 3
     - 1,194

Of the 1,194 left, 897 are shorts, 174 end-of-line keep-outs, 49 metal
spacings and 44 cut spacings; 722 lie over the partitions' outlines or in the
corridors (360 on M6, 141 on M4, 135 on M5), and the rest in the strips and the
channels beside the tag. Fill, the final report and the GDS merge with the
partitions' GDS followed (``do-6_1_fill`` to ``do-gds``).

The first sign-off run on this GDS stopped in every netlist check: each
waypoint buffer drove a net of its own instance name, which a netlist cannot
hold::

   ERROR: Cannot add cell `\waypoint_bank0_a_0' because a signal with the same name was already created

and 2,304 nets read no parasitics. ``waypoints.tcl`` now names the nets with
``_out``, and ``rename_waypoint_nets.tcl`` renamed the 2,304 nets on the filled
database of this run, with no change of geometry, before the final report and
the GDS were written again.

The layout check (``make check-layout``) passes every target at the top but
one: a signal net crosses the south-east keep-out
(``FAIL keep-out signal wires 1 nets cross it``), although its routing
blockage stands on every signal layer.

Sign-off runs and flat timing
-----------------------------

The partitions' whole runs gave their figures of run 025 again. The bank's
(three cores) passed 24 checks and failed ``record``, with slack, clocks and
electrical open. The tag's run failed ``gatesim`` and ``power`` as well,
because their bench builds were stopped by hand in mid-run (an empty build
log at the minute of the stop); ``--only gatesim,power,ir`` passed gatesim
(24 of 24) and power (3 of 3) and left ir open.

The top's whole run (13 cores) had reported these checks when this record was
written; the rest had not ended:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figure
   * - slack
     - FAIL
     - setup -998 ps at 2,937 of 16,777 endpoints, hold -618 ps at 4,014 (func, SS)
   * - electrical
     - FAIL
     - 2,370 pins over 320 ps of slew (worst 1.878 ns), 238 over capacitance
   * - structure
     - FAIL
     - 26 constant outputs and 37 unread inputs not listed
   * - crossings
     - FAIL
     - rst_n and axi_rst_n in shift match no remaining entry
   * - grid
     - FAIL
     - VDD and VSS have no block pin and no listed source
   * - clocks
     - FAIL
     - port skew 388 ps (limit 45 ps), 15 clock pins over 60 ps of slew at TT
   * - ir
     - ERROR
     - VDD and VSS have no block pin and no listed source
   * - lock, size, design, placement, equiv, parasitics, corners, bench,
       coverage, gatesim, macros, power, mutants, rtl, exceptions,
       constrained, sdc
     - PASS
     -

``make flat-timing`` on the routed set (each level's final netlist and SPEF):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode, corner
     - Setup WNS (ps)
     - Failing endpoints
     - Hold WNS (ps)
     - Failing endpoints
   * - func, slow
     - -1,008.1
     - 8,430
     - -733.7
     - 7,337
   * - func, typical
     - -845.3
     - 6,057
     - -714.7
     - 8,677
   * - func, fast
     - -710.0
     - 4,149
     - -701.8
     - 9,477
   * - shift, slow
     - -36.7
     - 1
     - -733.7
     - 7,672

Registers of u_bank1 are clocked 561 ps after the top's at the slow corner,
against 43 to 56 ps for the other banks and 133 ps for the tag: the top's tree
reaches bank 1's clock pin late, and that alone exceeds the hold budget of
every path between bank 1 and the top.

Next for the top: balance the clock gates and bank 1's clock pin with the
register tree, repair at global route (or an ECO on the routed top), list the
tied and unread ports under ``[[allow]]`` with their reasons, give the grid its
sources, and route with more passes.
