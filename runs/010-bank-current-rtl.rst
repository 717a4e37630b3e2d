Bank on the current RTL
=======================

The bank was synthesized and placed again (variant ``base``) from the
committed RTL at ``RETURN_QUEUE_DEPTH`` 4, with the constraints in which the
flow's own mode gives ``scan_en`` and ``test_mode`` no port budget. Those two
inputs never switch at the functional period, and their 545 ps budget in
run 003 had made the repair chase paths that no sign-off mode times.

Synthesis gave 18,251 cells, the four macros included. After placement and
repair the functional mode's case analysis on the placed database leaves
1,083 failing endpoints, all within 20 ps::

    wns max -19.99
    tns max -6114.57

     worst ps   count  total ps  start -> end
        -20.0     536   -2491.1  rq*_pop -> u_return_queue*/entry_data*$_DFF_P_
        -17.4     147   -1117.2  fill_valid -> u_fill_queue/entry_data*$_DFFE_PP_
        -17.2     229   -1932.8  u_return_queue*/entry_data*$_DFFE_PP_ -> rq*_data*

These are the same three groups as in run 003: the late pop and the fill
strobe each enable a whole queue of 256-bit entries, and the head flops have
150 ps for their clock-to-output and the wire to the edge. The bank meets the
target of -45 ps, and the figures rest on ideal clocks.

==================  ============  ============
Figure              Run 003       This run
==================  ============  ============
setup WNS (func)    -23.7 ps      -20.0 ps
setup TNS (func)    -7.7 ns       -6.1 ns
SLVT share          4.2%          4.2%
logic cells placed  17,877        17,772
utilization         54.8%         54.7%
floorplan check     pass          pass
==================  ============  ============

Hold, the clock tree and routing were not run.
