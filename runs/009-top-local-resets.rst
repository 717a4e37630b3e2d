Top level with local resets and registered idle terms
======================================================

The top was synthesized and placed again (variant ``top3``) from the RTL with
three changes: the return queues are popped from counts kept beside each
unit's edge, the fill path drives every bank input from a register, and this
run's own pair of fixes for the reset tree and the idle detection. The
partitions came from the views in ``build/views`` as for run 008, so every
figure is an estimate with ideal clocks.

The synchronised core reset reached 6,600 flops through one tree. Each region
of the top (each unit's edge and return crossbar, the fill path, the miss path
and the registers) now registers ``core_rst_n`` once, as the partitions do,
so the whole design leaves reset in the same cycle. The port flops
(``u*_req_ready``, ``u*_tex_valid``, ``l2_miss_valid``, ``l2_fill_credit``
and the AXI4-Lite readies) still take the synchroniser output as well. They
close a cycle ahead of their region and open with it, so no port moves during
reset and none accepts a transfer while the logic behind it is still in reset.

The idle detection gathered the output buffers' state from both edges of the
die in one cycle. Each region now registers its own idle term, the registers
combine the terms in a second register, and ``ctl_idle`` is registered once
more so that every term describes the same cycle. An invalidate and
``STATUS.IDLE`` see the cache idle one cycle later than before.

The functional mode's case analysis on the placed database leaves 750 failing
endpoints::

     worst ps   count  total ps  start -> end
       -324.1      36   -8017.5  u_fill_path/fill_valid*$_SDFF_PN*_ -> u_fill_path/g_bank*.row*$_DFF_P_
       -316.1      24   -5717.2  u_fill_path/fill_valid*$_SDFF_PN*_ -> u_fill_path/g_bank*.id*$_DFF_P_
       -291.0     645  -61874.7  u_fill_path/fill_valid*$_SDFF_PN*_ -> u_fill_path/g_bank*.data*$_DFF_P_
       -185.6      36   -6284.4  l*_fill_id* -> u_fill_path/g_entry*.row*$_DFF_P_
        -71.5       1     -71.5  u_edge*/main_data*$_DFF_P_ -> u_regs/event_seen*$_SDFF_PN*_
        -63.4       1     -63.4  u*_req_valid -> u_edge*/u_main_gate/u_icg
        -40.5       1     -40.5  u_fill_path/fill_valid*$_SDFF_PN*_ -> u_fill_path/entry_sent*$_SDFF_PP*_
        -35.5       6    -110.0  u_edge*/main_data*$_DFF_P_ -> u_tag/req*_select*

The pop loop, the idle detection and the reset tree no longer fail. The fill
path still leads, because the placer put each bank's output register beside
its bank, so the entry choice and the wire to the bank are again in one
cycle. In the worst path ``fill_valid[2]`` reaches the choice through
``bank_open`` at 400 ps, the select is buffered to 512 data bits by 672 ps, and
the chosen row then crosses the die through ten buffers to arrive at 1,180 ps
against a required 856 ps. The choice should depend on flops alone: for each
bank, the oldest entry whose sector for that bank is still unsent, with
``bank_open`` gating only the register's clock enable. The row lookup from the
port (``l2_fill_id`` at 500 ps, then the 48-entry table) misses by 186 ps and
needs the lookup moved off the port path. The edge decode into the tag and the
error event into the registers fail on an undersized driver (an ``OR5x1`` with
a 463 ps slew onto the wire to the tag), which the repair after placement left.

=========================  ==============  ==============
Figure                     Run 008         This run
=========================  ==============  ==============
die                        510.8 x 255.4   510.8 x 255.4
setup WNS (func mode)      -347.7 ps       -324.1 ps
setup TNS (func mode)      -61,641 ps      -82,179 ps
failing endpoints (func)   799             750
setup WNS (flow mode)      -407.6 ps       -383.7 ps
setup TNS (flow mode)      -1,108,710 ps   -910,707 ps
top cells, synthesis       27,612          29,629
top flops, synthesis       6,601           7,727
top cells placed           43,391          44,891
SLVT share                 1.0%            0.3%
design area                88,442 um2      88,702 um2 (69%)
floorplan check            pass            pass
=========================  ==============  ==============

The placed cell count includes 8,525 tap cells (36,366 without them). The
flops added since run 008 are mostly the bank output registers of the fill
path (four of 271 bits), and this run adds 16. The top's own count is above
its ceiling of 24,000. Global placement ended with a weighted congestion of
1.1409 and 63% of tiles overflowed, as before. The flow mode is led by
``scan_en`` at the functional period (-383.7 ps into the fill path's bank
registers), which the shift mode constrains at 100 MHz.

The full testbench passed all twelve runs on the RTL with
``quads_per_cycle`` 1.622, ``hit_latency_cycles`` 10, ``min_unit_share_pct``
50 and ``duplicate_fills`` 0. The top's unit benches passed, the miss path's
with a new core reset in mid-traffic that fails if ``l2_miss_valid`` is high
after the first reset edge (a copy that resets the port flop from the local
register alone fails it). Routing, the clock tree, hold and the shift mode were
not run. The target of -45 ps was not met.
