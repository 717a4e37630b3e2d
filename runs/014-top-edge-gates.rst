Edge request gates and the error event
======================================

The top was synthesized and placed again (variant ``top5``) on the partition
views of run 013, so the figures are estimates with ideal clocks. Run 013 left
two failing endpoints, both in the edge blocks::

     worst ps   count  total ps  start -> end
        -63.3       1     -63.3  u*_req_valid -> u_edge*/u_main_gate/u_icg
        -44.2       1     -44.2  u_edge*/main_data*$_DFF_P_ -> u_regs/event_seen*$_SDFF_PN*_

The request register's clock gate was enabled by ``u*_req_valid`` itself, which
arrives at the end of its port budget and then has to meet the gate's enable
setup of about 60 ps. Both request gates now open on ``u*_req_ready``, a flop,
together with the skid state. A request taken without its valid is never
marked valid, and ``u*_req_ready`` is high only while the skid entry is empty,
so no held request is overwritten. The error decode of a quad (four 29-bit line
compares and the sector count) ran from the edge register across the die to
the counter registers in the north strip. It is now registered in the edge
block, and an error quad is counted one cycle later. The edge unit bench checks
the error event one cycle after the quad leaves.

===========================  ==============  ==============
Figure                       Run 013         This run
===========================  ==============  ==============
setup WNS (func mode)        -63.3 ps        -18.1 ps
setup TNS (func mode)        -107 ps         -48.2 ps
failing endpoints (func)     2               6
setup WNS (flow mode)        -63.3 ps        -22.9 ps
top cells, synthesis         30,467          30,522
top flops, synthesis         7,757           7,759
design area                  88,762 um2      88,775 um2
===========================  ==============  ==============

The six failing endpoints are ``u_bank*/fill_done`` into the fill path's
source selects and ``credit_owed`` (-18.1 ps), which the views of placed banks
give with ideal clocks inside the bank. The flow mode adds the ``scan_en``
trees at the functional period. The top's five unit benches and the twelve
bench runs passed (``quads_per_cycle`` 1.613). With the sector write a cycle
later since run 013, the frozen design's duplicate-fill window moved from 8 to
9 cycles after the last beat in all six ``test=dupfill`` configurations, and
``directed_duplicate_fills`` still reads 6. The clock tree, routing and the
top's mutants on this RTL were not run here.
