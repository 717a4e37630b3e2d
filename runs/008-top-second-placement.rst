Top level with the corrected channels
=====================================

The top was placed again after the generator's channel fix, from the same
synthesis, with views of the bank from its run with port budgets (170.6 x
90.7 um) and views of the tag from its placed database. The die became
510.8 x 255.4 um, with strips of 20.2 um west and east, 27.8 um south and
34.6 um north, and channels of 11.6 to 11.8 um. The floorplan check passed
every item, the channels included::

    PASS   partition channels           11.76 11.79 11.62 11.62 um
    PASS   keep-out routing blockage    unblocked none
    PASS   scan chains                  4 chains of 1642/1642/1642/1642 flops, 6568 of 6568 flops on a chain

The failing paths are those of the first placement. The functional mode's
case analysis on the placed database leaves 799 failing endpoints::

     worst ps   count  total ps  start -> end
       -347.7      24   -6730.5  u_fill_path/bank_credit*$_SDFF_PN*_ -> u_bank*/fill_id*
       -344.4     397  -37399.0  u_fill_path/bank_credit*$_SDFF_PN*_ -> u_bank*/fill_data*
       -314.8      36   -6259.7  u_fill_path/bank_credit*$_SDFF_PN*_ -> u_bank*/fill_row*
       -284.4       6    -988.7  u_bank*/rq*_valid -> u_bank*/rq*_pop
       -250.0       1    -250.0  u_ret_xbar*/second_valid$_SDFF_PN*_ -> u_regs/top_quiet$_SDFF_PN*_
        -94.3      51   -2435.4  u_core_reset_sync/data_out$_DFF_P_ -> u_regs/held_high*$_SDFFE_PN*P_

The fill path and the pop loop lead, as before. The idle detection of the
registers gathers the output buffers' state from both edges of the die in one
cycle, and the synchronised reset reaches the counters through a single tree.
All of them need a register or a split in the RTL, since placement alone
leaves them 50 to 350 ps short, and they were reported.

=========================  ==============  ==============
Figure                     Run 006         This run
=========================  ==============  ==============
die                        509.2 x 254.6   510.8 x 254.4
setup WNS (flow mode)      -415.2 ps       -407.6 ps
setup TNS (flow mode)      -1,008,570 ps   -1,108,710 ps
setup WNS (func mode)      -415.2 ps       -347.7 ps
setup TNS (func mode)      -72,493 ps      -61,641 ps
hold WNS (ideal, flow)     0.87 ps         0.86 ps
SLVT share                 2.6%            1.0%
top cells placed           43,282          43,391
floorplan check            channels fail   pass
=========================  ==============  ==============

Figures rest on views of placed partitions, with ideal clocks, so they are
estimates. Routing, the clock tree and hold were not run.
