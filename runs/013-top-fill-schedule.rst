Fill path scheduled a cycle ahead
=================================

The top was synthesized and placed again (variant ``top4``) with a new fill
path and nothing else changed. The partitions came from the views in
``build/views`` as for run 009, so every figure is an estimate with ideal
clocks.

In run 009 the fill buffer chose its entry in the same cycle as it loaded the
bank registers, and the placer put those registers beside the banks. The choice
depended on ``fill_valid`` through ``bank_open``, its select was buffered to
512 data bits, and the chosen sector then crossed the die, all in one cycle.
The row was looked up in the 48-entry table straight from ``l2_fill_id``.

Each half of the fill buffer now picks its next sector one cycle ahead. The
lower half feeds banks 0 and 2 and the upper half banks 1 and 3, and each
sends the sector of the oldest entry whose bank register will have room. The
choice is registered as a one-hot select per half and a load enable per bank,
so the data mux select and the bank register's clock gate enable are flops,
and the wire to the bank has a whole cycle. The credit state only picks
between the two candidates of a half. A sector counts as sent when it is
scheduled, so an entry frees and ``l2_fill_credit`` pulses two cycles after
its beat, as before, and a freed entry can take a new beat at the edge on which
the bank register reads the old one. The row is looked up from a registered
copy of the fill id in the cycle after the beat arrives, which is before the
entry's first sector can be loaded. A sector now reaches its bank one cycle
later than before.

A first version gave each bank its own select, which lets banks 0 and 2 take
sectors in the same cycle. It reached 0.995 beats per cycle with random beat
order in the unit bench, but its four 271-bit muxes grew the fill path from
9,803 to 12,353 cells at synthesis, and it was stopped in global placement.
The version with one select per half reaches 0.966 there, as run 009's RTL
did (0.967), and 1.000 with beats in order.

The first placement of that version left the fill path with two groups::

     worst ps   count  total ps  start -> end
        -60.2       1     -60.2  u*_req_valid -> u_edge*/u_main_gate/u_icg
        -52.5       7    -188.9  u_fill_path/source*$_DFF_P_ -> u_fill_path/g_bank*.row*$_DFF_P_
        -47.9       1     -47.9  u_bank*/fill_done -> u_fill_path/l*_fill_credit$_SDFF_PP*_
        -44.6       6    -174.5  u_edge*/main_data*$_DFF_P_ -> u_tag/req*_select*
        -30.3       1     -30.3  u_edge*/main_data*$_DFF_P_ -> u_regs/event_seen*$_SDFF_PN*_
         -5.6       1      -5.6  u_ret_xbar*/body**$_DFFE_PP_ -> scan_out*

The row bits sat at the far end of the select's buffer tree (``source[5]``
at 144 ps, the mux input at 535 ps, the row register at 906 ps against
854 ps). The credit pulse went through the adder of ``credit_total``::

       156.00 ^ u_bank2/fill_done (tc_bank)
       790.16 v u_fill_path/_13145_/Y (OR5x1_ASAP7_75t_L)
       907.72 v u_fill_path/l2_fill_credit$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
       -47.88   slack (VIOLATED)

The row and id muxes now take their own copy of the select, zero when nothing
is scheduled, and the credit pulse is ``credit_owed != 0`` or any freed entry,
without the sum. The second placement leaves two failing endpoints in the
functional mode, neither in the fill path::

    2 failing endpoints, total -107.4 ps
     worst ps   count  total ps  start -> end
        -63.3       1     -63.3  u*_req_valid -> u_edge*/u_main_gate/u_icg
        -44.2       1     -44.2  u_edge*/main_data*$_DFF_P_ -> u_regs/event_seen*$_SDFF_PN*_

The worst fill path endpoint is ``written_id`` to ``held`` in the completion
count, unchanged RTL, at +45.5 ps. The bank registers' row has +348 ps and
data +331 ps, ``l2_fill_credit`` +169 ps, ``entry_sent`` +170 ps, the row
lookup into the entries +186 ps and the port into ``entry_busy`` +84 ps. The
two failing groups are those of run 009 (the edge's request clock gate and
the error event into the registers).

=========================  ==============  ==============  ==============
Figure                     Run 009         First placement This run
=========================  ==============  ==============  ==============
setup WNS (func mode)      -324.1 ps       -60.2 ps        -63.3 ps
setup TNS (func mode)      -82,179 ps      -507 ps         -107 ps
failing endpoints (func)   750             17              2
setup WNS (flow mode)      -383.7 ps       -145.8 ps       -63.3 ps
setup TNS (flow mode)      -910,707 ps     -75,918 ps      -417 ps
fill path cells, synthesis 9,803           10,584          10,627
top cells, synthesis       29,629          30,424          30,467
top flops, synthesis       7,727           7,749           7,757
top cells placed           44,891          45,437          45,487
SLVT share                 0.3%            0.3%            0.4%
design area                88,702 um2      88,750 um2      88,762 um2
floorplan check            pass            not run         pass
=========================  ==============  ==============  ==============

The placed counts include 8,525 tap cells. The 30 new flops are the two
selects, the load enables, the arrival flags and the registered fill id. The
top's own count stays above its ceiling of 24,000. Global placement ended with
a weighted congestion of 1.1419 and 63% of tiles overflowed, as before. The
flow mode is now led by the same two paths, with ``scan_en`` at the
functional period next (-15.9 ps).

Verilator lint of the fill path is clean. The top's five unit benches passed.
The fill bench now fails below 0.955 beats per cycle with random beat order,
which a credit one cycle late (0.933) does not reach, and it adds a run with
beats in order that must take a beat in every cycle. The full testbench passed
all twelve runs on the RTL with ``quads_per_cycle`` 1.613,
``hit_latency_cycles`` 10, ``fill_beats_per_cycle`` 1.000,
``min_unit_share_pct`` 50 and ``duplicate_fills`` 0. Routing, the clock tree,
hold, the shift mode, gate-level simulation and mutants were not run. The
target of -45 ps is met by the fill path but not by the design, whose two
remaining paths are outside it.
