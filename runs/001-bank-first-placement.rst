First bank placement
====================

The bank partition was taken from synthesis through detailed placement on the
first complete RTL, with ``RETURN_QUEUE_DEPTH`` at 4. The constraints of the
level were not written yet, so a temporary SDC under the build folder gave
every input 350 ps, ``rq0_pop`` and ``rq1_pop`` 550 ps and every output
350 ps, with the period, uncertainty and derates of the specification.

Synthesis gave 15,116 cells and four macros, 2,736 of the cells flip-flops.
After the scan swap the cells took 2,124 um2, so the generator sized the core
at 161.9 x 88.6 um for 54% with the macros.

Two faults of the scripts showed while the flow was brought up on these
macros. The macro placer stopped on the fixed macros, because the platform's
halo of 10 um did not fit the 88 um core::

    [ERROR MPL-0006] Found macro that does not fit in the core.
    Name: u_sram0/u_macro
       Width  |             36.72 |   160.81
      Height  |            104.00 |    88.56

The placer runs after the generated script has fixed every macro, and it still
checks each one with its halo against the core, so ``MACRO_PLACE_HALO`` is now
1.08 um, the same as the rows' halo. ``swapMaster`` also
refused the scan twin (``ODB-0045 Failed(termSize)``), since SDFH has two pins
more than DFFHQN, so the swap script rebuilds each flop under its own name.

The placed bank met the period at the slow corner within a few picoseconds.
The worst path ran from ``rq0_pop`` through a fanout of 1,024 return queue
flops.

::

    Startpoint: rq0_pop (input port clocked by core_clk)
    Endpoint: u_return_queue0/entry_data[531]$_DFF_P_
     75   77.42   56.01   53.34  704.16 v u_return_queue0/place3579/Y (BUFx24_ASAP7_75t_L)
                                 -2.32   slack (VIOLATED)

The floorplan check passed, but it counted 6,055 SLVT cells out of 17,301,
which is 35.0% and exactly at the limit. Synthesis had already put 40% of its
cells on SLVT, because ABC maps every path for speed. Synthesis now maps to
LVT and RVT only (``*_ASAP7_75t_SL`` is added to the dont-use list of the
synthesis step), and timing repair places SLVT where a path needs it. The
result is in the next bank run.

=====================  ==========
Figure                 Value
=====================  ==========
setup WNS              -2.32 ps
setup TNS              -10.78 ps
hold WNS (ideal)       -9.79 ps
SLVT share             35.0%
utilization            56.5%
=====================  ==========

Not checked: routing, hold after the tree, the real port budgets.
