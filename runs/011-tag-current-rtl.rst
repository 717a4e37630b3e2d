Tag on the current RTL
======================

The tag was synthesized and placed again (variant ``base``) from the
committed RTL, with the allocation priority that passes to the loser of a
conflict, synthesis mapped to LVT and RVT only, and the constraints in which
the flow's own mode gives ``scan_en`` and ``test_mode`` no port budget.

Synthesis gave 50,424 cells with the four macros, against 50,080 in run 002's
third synthesis. A plain Yosys mapping of the same RTL gives 38,311 cells,
so the flow's hierarchical synthesis without ABC costs about 12,000 cells
here. The generator sized the outline at 105.5 x 191.4 um for 52%.

Repair after placement ended with no failing endpoint in the flow's own mode.
The functional mode's case analysis on the placed database leaves one::

    wns max -1.74
    tns max -1.74

     worst ps   count  total ps  start -> end
         -1.7       1      -1.7  u_table/entry_live*$_SDFFE_PN*P_ -> g_unit*.u_queue/body_count*$_SDFFE_PN*P_

The tag meets the target of -45 ps at placement, with ideal clocks. Timing
repair moved 25.9% of the cells to SLVT, under the limit of 35% but well above
the bank's 4.2%, so the share is worth watching once the tree is built.

==================  ============  ============
Figure              Run 004       This run
==================  ============  ============
setup WNS (func)    -3.3 ps       -1.7 ps
setup TNS (func)    -12.9 ps      -1.7 ps
SLVT share          25.9%         25.9%
cells placed        49,949        51,153
utilization         52.3%         52.8%
floorplan check     pass          pass
==================  ============  ============

Hold, the clock tree and routing were not run. The cell count stays far above
the plan's 22,000, and the outline far above its 84 x 154 um.
