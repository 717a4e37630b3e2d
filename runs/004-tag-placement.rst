Tag partition placement
=======================

The tag partition was placed from its third synthesis (50,080 cells, 6,299
flops, 351 clock gates). The generator sized it at 105.6 x 191.7 um for 52%,
with each unit's tag copy and tag-ahead FIFO on its own edge, their pins
turned to the middle. This synthesis still had SLVT in its library list.

Global placement took 15.7 minutes on four threads, since the timing-driven
passes repaired a design that missed by 545 ps before buffering. Repair after
placement then started at -93.7 ps on the enable of a clock gate in the queue
and ended near -12 ps::

       0* |  0 |   0 | 0 | 0 | 0 | +0.0% | -93.693 | -1736.6 | -117338.0 | 5057 | g_unit\[1\].u_queue/g_sent\[6\].u_gate/u_icg/ENA
    final |  2 | 304 | 6 | 4 | 4 | +0.0% | -12.090 |   -27.9 |   -1803.1 |  438 | g_unit\[1\].u_queue/g_body\[12\]...

Every endpoint that still fails after detailed placement is a scan enable::

     worst ps   count  total ps  start -> end
        -12.1      38    -356.0  scan_en -> u_state/g_set*.count_store*$_SDFF_PN*_
        -10.2      44    -242.5  scan_en -> u_table/g_entry*.way*$_DFF_P_
         -9.7     121    -436.2  scan_en -> u_table/g_entry*.line*$_DFF_P_

So the functional paths of the tag met the period at placement, with ideal
clocks. The ``scan_en`` paths are those of the flow's own mode, as in the bank.

==================  ============
Figure              Value
==================  ============
setup WNS           -12.12 ps
setup TNS           -1,905.2 ps
hold WNS (ideal)    -7.24 ps
SLVT share          25.9%
logic cells placed  49,949
utilization         52.3%
==================  ============

The floorplan check passed, with four chains of 1,574 and 1,575 flops. The
placed tag is 105.6 um wide and 191.7 um tall, against the plan's 84 x 154 um,
so the top's corridors above and below it shrink to about 1 um.
