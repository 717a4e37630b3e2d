Bank routed and its first whole sign-off run
============================================

The bank (commit 0e94b4b RTL and budgets) was taken from its placement through
the clock tree, global and detailed routing, fill and GDS in the flow's variant
``base``. After the tree and its repair the bank met setup with the new port
budgets (setup skew 93 ps, 378 hold buffers), and global routing left no
overflow (20% of the tracks) and -3.9 ps after repair. Detailed routing took
56 minutes on four threads and ended with no violation. A first attempt ran out
of memory beside three bench builds and was routed again from the same global
route.

``signoff run signoff/tc_bank.toml`` on that layout::

    FAIL  structure    fail unread_input: test_mode
    FAIL  electrical   fail slew/func/SS: 8 pins over; worst u_return_queue1/entry_data[774]/SI 0.3711 ns (at most 0.32)
                       fail port_buffers: scan_out[0]
    FAIL  slack        fail setup/func/SS: -0.034817 ns, rq1_pop to u_return_queue1/entry_data[568]/D; 89 of 6024 endpoints miss
                       fail output_setup/func/SS: -0.004076 ns, fill_done_id[4]; 6 of 527 endpoints miss
    FAIL  gatesim      tc_ret_xbar.sv:127: Assertion failed (from random starts, at 1 ns)
    ERROR record       runs/signoff.csv has no row for tc_bank
    SIGNOFF FAIL tc_bank (not signed off): 23 passed; failed: gatesim, structure, slack, electrical, record

Placement, grid, macros, routing (no router violation), DRC (11,018 markers in
12 rules that stock blocks break too, not judged), LVS (metal traced to the
cells' pins), IR, power, clocks, crossings, equivalence of the netlists, the
bench and the mutants passed.

=====================================  ==============
Figure (this run)                      Value
=====================================  ==============
setup slack, func, SS / TT / FF        -34.8 / +21.0 / +37.8 ps
hold slack, worst (FF)                 +0.8 ps
clock latency, skew, port skew         241, 48.6, 35.1 ps
clock slew                             57.6 ps
cells placed, logic cells              19,153, 16,493
utilisation                            55.6%
power (workload), of it macros         36.9 mW, 24.4 mW
static IR drop                         0.30% (2.1 mV)
wire length                            164,426 um
=====================================  ==============

The causes and what followed:

- ``test_mode`` has nothing to open in the bank, which holds no clock gate; it
  is listed under ``[[allow]]`` with that reason.
- The assertion in the return crossbar fired in the first cycle of a random
  start, before the reset had reached the local copies. Every protocol
  assertion now starts after three cycles of reset.
- The setup misses are port paths whose capturing register lies far from the
  port. The ECO stage (``make eco-tc_bank``, variant ``closed``) repairs with
  the extracted parasitics, buffers each ``scan_out`` port and re-routes the
  changed nets. Its repair took setup from -37 ps (the flow's own SPEF in the
  functional mode) to +5 ps and added 117 hold buffers, and 498 nets were
  routed again. The stitch script now buffers the ``scan_out`` ports itself.
- ``runs/signoff.csv`` is written by a run with ``--record`` once the level
  passes.
