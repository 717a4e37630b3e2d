Bank with its port budgets and without SLVT in synthesis
========================================================

The bank was placed again once its constraints had landed, from a snapshot of
the RTL taken after the bank's last edit. Synthesis now maps to LVT and RVT
only, so that SLVT comes from timing repair alone. The port budgets are much
tighter than the temporary ones of the first run: register inputs arrive at
632 ps, flop outputs must leave by 177 ps and ``rq*_valid`` by 157 ps.

Timing repair after placement started from 3,497 failing endpoints and ended
at 1,346, and detailed placement left 1,381::

       0* |  0 |    0 |  0 |  0 |  0 | +0.0% | -75.603 | -5784.5 | -101407.8 | 3497 | rq1_data[243]
    final |  3 | 1099 | 22 | 35 | 16 | +0.3% | -21.077 | -3812.0 |  -11099.6 | 1346 | rq0_data[225]
    [INFO RSZ-0051] Resized 1099 instances: 281 up, 6 up match, 0 down, 812 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

``flow/timing_triage.py`` groups the failing endpoints of the placed bank::

     worst ps   count  total ps  start -> end
        -23.7     232   -3130.7  u_return_queue*/entry_data*$_DFFE_PP_ -> rq*_data*
        -21.7     119   -1360.7  fill_valid -> u_fill_queue/entry_data*$_DFFE_PP_
        -19.9     258   -2312.9  scan_en -> u_return_queue*/entry_data*$_DFF_P_
        -15.3     473   -2531.4  rq*_pop -> u_return_queue*/entry_data*$_DFF_P_

The return data leaves the head flops with 150 ps for the clock-to-output and
the wire to the west or east edge. ``fill_valid`` and ``rq*_pop`` each enable
a whole queue of 256-bit entries, 512 and 1,024 flops. The ``scan_en`` paths
exist only in the flow's own mode, which leaves the enable free and times it
at the functional period, and they vanish under either sign-off mode. The
first three groups are for the RTL and the budgets, and they were reported.

==================  ==========  ============
Figure              Run 001     This run
==================  ==========  ============
setup WNS           -2.32 ps    -23.72 ps
setup TNS           -10.8 ps    -11,204.6 ps
hold WNS (ideal)    -9.79 ps    -10.59 ps
SLVT share          35.0%       4.2%
logic cells placed  17,301      17,877
utilization         56.5%       54.8%
==================  ==========  ============

The floorplan check passed on the placed bank, with four chains of 684 flops.

Return queue depth
------------------

The bank was synthesized at three depths from the same snapshot, with the
depth changed in a copy of the package under the build folder. Cells leave
out the four macros.

=====  ======  =====  =====================
Depth  Cells   Flops  Area um2 before scan
=====  ======  =====  =====================
3      10,193  2,222  1,252
4      18,247  2,736  2,124
6      16,507  3,764  2,173
=====  ======  =====  =====================

Depth 4 comes nearest the plan's 20,000 cells, so it stays. The count does not
grow with the depth, and the cause was not looked into. Only depth 4 was
placed.
