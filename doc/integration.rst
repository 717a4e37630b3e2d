===========================
Mardan-TC integration notes
===========================

Mardan-TC is delivered as one hard block of 508.680 by 254.340 um, wide side
north, that contains one tag partition and four bank partitions. The outline
and the partitions' outlines (bank 158.760 by 90.720 um, tag 126.954 by
159.030 um) are fixed figures of the floorplan scripts, and every layout is
checked against them. Unit 0's ports are on the west edge, unit 1's on the
east edge above the south-east keep-out, the L2, AXI4-Lite and phase ports on
the north edge, and clock, resets and scan on the south edge. The block
connects to the two texture units, to L2, to an AXI4-Lite master, to the clock
controller and to the power grid. Its ports, registers and protocols are given
in the interface specification, and its structure in the specification.


Views
=====

Every level (``mardan_tc``, ``tc_tag`` and ``tc_bank``) is handed over with
the same set of views, which ``make handoff-LEVEL`` writes to
``build/handoff/LEVEL/`` from the routed database of the variant that was
signed off. That is the routed-level timing ECO (``closed``) for the two
partitions and the flow's own layout (``base``) for the top. The target only
reads these databases and stops with an error when one is missing, so a
hand-off never starts a layout run. Timing that rests on the memory macros is
an estimate, because those macros have typical-corner models only.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout with the top cell ``LEVEL``, which in the top's file contains
       the partitions' layouts
   * - ``LEVEL.lef``
     - abstract, ``MACRO LEVEL`` with its size, pins and obstructions
   * - ``LEVEL_slow.lib``
     - timing model at the slow corner, nominal 0.63 V and 100 C
   * - ``LEVEL_fast.lib``
     - timing model at the fast corner, nominal 0.77 V and 0 C
   * - ``LEVEL.v``
     - netlist with the scan flops (``SDFH*``) stitched from ``scan_in`` to
       ``scan_out``
   * - ``LEVEL.spef``
     - parasitics extracted from the routed layout
   * - ``LEVEL_func.sdc``
     - ``func`` constraints, ``core_clk`` at 909 ps with ``scan_en`` and
       ``test_mode`` held at 0 by case analysis
   * - ``LEVEL_shift.sdc``
     - ``shift`` constraints, ``core_clk`` at 10,000 ps with ``scan_en`` and
       ``test_mode`` held at 1 by case analysis

Each SDC is the block's constraints as read in its mode on the routed
database, with the clocks propagated. Port delays refer to the clock pin of
the register nearest the mean clock arrival (``-reference_pin``), so the SDC
holds only with the netlist handed over beside it. Times are in ps.

The timing models are written in ``func`` from the routed parasitics and the
propagated clock tree, in a separate session for each corner, because with
both corners loaded the fast model takes the slow clock-to-output delays. The
inputs carry no driving cell, so the driver that the chip places at a port
adds its own delay. Because ``func`` holds ``scan_en`` and ``test_mode``
constant, the models carry no timing on these two ports, and shift is timed
from the netlist, the SPEF and the ``shift`` SDC. The top's models rest on the
partitions' own models at the same corner.

The target ends by checking every file against the table above, and fails on
a missing or empty file, a file that does not name its level, a model whose
nominal voltage and temperature are not those of its corner, a netlist without
scan flops or with a scan port that no chain reaches, an SDC without the case
analysis or clock period of its mode, and any file that is not in the table.

The late change of the tag partition is handed over as a separate database and
set of views of ``tc_tag``. It keeps the partition's outline, pins and macros,
so the top's floorplan, the bank partitions and their views stay as they are.


Placement and routing
=====================

The block routes signals on M2 to M7 and carries its power grid on M8 and M9.
The chip must not route over the block on any of these layers. Pins stand on
the edges by interface.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Ports
   * - west
     - ``u0_req_*``, ``u0_tex_*``
   * - east
     - ``u1_req_*``, ``u1_tex_*``
   * - north
     - ``l2_*``, ``axi_*``, ``clk_div_phase``
   * - south
     - ``clk``, ``rst_n``, ``axi_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``

A keep-out of 25 by 25 um at the south-east corner (the last 25 um in x and the
first 25 um in y from the block's origin) is reserved for the power team's
thermal sensor and droop detector. The block places no cell and routes no
signal there, and no pin stands on the edges it touches.


Port budgets
============

Each port's budget in the interface specification (Top ports) is the time that
the chip may use outside the block, from the clock edge to an input and from an
output to the next clock edge, both measured at the mean clock arrival. The
block was timed with each input driven by a ``BUFx2_ASAP7_75t_R`` and each
output loaded with 10 fF. A port whose driver or load is weaker must be
buffered next to the block.


Clocks
======

``clk`` carries ``core_clk`` at 909 ps. The clock tree is inside the block, and
its insertion delay is part of the timing model.

``clk_div_phase`` must come from the chip's clock controller, high in the core
cycle before each AXI4-Lite clock edge, so that the AXI4-Lite master and the
block's gated ``axi_clk`` share one phase. It must alternate from power-up and
keep alternating through both resets. The master's clock must be the same
divided clock, with its edges on the core edges that end a cycle in which
``clk_div_phase`` was high. The two clocks are synchronous, and the chip must
not treat them as asynchronous.

In scan shift, ``clk`` runs at 100 MHz with ``test_mode`` and ``scan_en`` high.
The block has 24 scan chains, ``scan_in[n]`` to ``scan_out[n]``, to be joined
to the chip's scan controller.


Resets and the L2 link
======================

``rst_n`` and ``axi_rst_n`` may be driven asynchronously, and each must stay
low for at least four cycles of its clock, with the clocks running. The block
keeps running for up to three core cycles after ``rst_n`` falls (four inside
the partitions), and a transfer at its ports in that window is lost with the
reset. The texture units must therefore be reset with the core and drop what
they have in flight. ``rst_n`` is also the reset of the L2 link, so the L2 side
must take the same reset and, on it, drop all misses outstanding from the
block, send no beat for any of them, and restore its four fill credits. The
AXI4-Lite master must be reset with ``axi_rst_n``.


Power
=====

The supply nets are ``VDD`` and ``VSS``, carried by M8 and M9 straps over the
whole block. The chip feeds each net at one point in each 50 um square on M9,
which stands for one bump per square. The limit of 3% static drop per rail is
met from these feed points to the cells, and is shared between the top level
and the partitions as the specification derives it (Power).
