Top level at its first placement
================================

The top was synthesized with the partitions as hardened blocks, read from the
views of their placed databases (``build/views``), so every figure here is an
estimate. The tag's LEF came from its pin placement, its Liberty from its
placed database. The sources of the partitions stay out of the top's file
list, because slang would otherwise look for their memory macros.

Synthesis gave 27,612 cells of the top's own, 6,601 of them flip-flops and 13
of them clock gates, against 12,000 planned and a ceiling of 24,000. The
scan twins bring the cell area to 4,500 um2. The generator made the die
509.2 x 254.6 um, with strips of 25.8 um west and east, 27.3 um south and
33.8 um north. The tag is 191.7 um tall against a bank column of 193.4 um, so
the corridors above and below it are 1.1 and 0.8 um.

Timing-driven global placement stopped in the resizer's buffering of a port
net::

    [WARNING RSZ-2007] buffering pin input608/Y: wire step options empty at round 0, falling back to last valid options
    [CRITICAL RSZ-2008] buffering pin input608/Y: wire step options empty

``input608`` is the port buffer of ``u0_req_data[0]``, which feeds the edge
register and nothing else, so the net is ordinary. The top now places without
timing-driven passes (``GPL_TIMING_DRIVEN = 0``) and leaves buffering to the
repair after placement. Global placement then finished in 6.7 minutes, with
the placer's congestion estimate high over most of the die::

    [INFO GPL-0042] Number of overflowed tiles: 247072 (62.04%)
    [INFO GPL-1005] Routability final weighted congestion: 1.1540

Above the partitions the top owns only M7, which is vertical, so every east and
west wire must pass through the strips, the channels and the corridors, and
the corridors beside the tag have nearly gone. Global routing was not run.

Timing repair started at -2,091 ps on 7,035 endpoints and stopped at -405 ps.
Most of that is ``scan_en``, which the flow's own constraints time at the
functional period from a budget of 273 ps across 6,601 flops. With the
functional mode's case analysis applied to the same database, 799 endpoints
fail::

     worst ps   count  total ps  start -> end
       -415.2       6   -1056.6  u_bank*/rq*_valid -> u_bank*/rq*_pop
       -383.5      24   -6628.0  u_fill_path/bank_credit*$_SDFF_PN*_ -> u_bank*/fill_id*
       -371.2       1    -371.2  u_edge*/skid_data*$_DFF_P_ -> scan_out*
       -328.0      36   -7636.4  u_fill_path/bank_credit*$_SDFF_PN*_ -> u_bank*/fill_row*
       -325.6     624  -54433.5  u_fill_path/bank_credit*$_SDFF_PN*_ -> u_bank*/fill_data*
        -70.7      31   -1490.3  u_core_reset_sync/data_out$_DFF_P_ -> u_regs/held_high*$_SDFFE_PN*P_

The first group is the pop loop, in one cycle and across the die. Bank 3's
``rq0_valid`` leaves at 180 ps, reaches unit 0's return crossbar at the west
edge at 420 ps, and the pop arrives at 1,054 ps against a required 639 ps,
since the bank's view asks 243 ps of setup for the pop's own fanout. The
second to fifth groups are the fill path, whose sector outputs run from the
credit flops through 280 ps of entry choice and then 700 ps of buffered wire
to bank 2 in the south row, with no register on the way. The scan-out path ends a chain at the west edge and leaves on the
south edge. These groups are for the RTL and the budgets, and they were
reported with their start and end points.

The floorplan check failed on the channels between partitions::

    FAIL   partition channels           12.06 12.03 12.14 12.14 um

The generator rounded every position up to the site and row grid, and
``place_macro`` moved each block a few nanometres more to put its pins on the
tracks. The generator now aims at 11.8 um and rounds the positions after a
channel down, which gives 11.77 and 11.61 um. Every other item passed,
including the keep-out (no row, cell, pin or wire inside, blockages on M1 to
M7) and four chains of 1,642 flops.

=========================  =================
Figure                     Value
=========================  =================
setup WNS (flow mode)      -415.2 ps
setup TNS (flow mode)      -1,008,570 ps
setup WNS (func mode)      -415.2 ps
setup TNS (func mode)      -72,493 ps
hold WNS (ideal, flow)     0.87 ps
SLVT share                 2.6%
top cells placed           43,282
utilization with blocks    67.2%
=========================  =================
