First clock trees of the partitions
===================================

The bank and the tag were taken from their placements (runs 010 and 011 RTL)
through a first clock tree with the project's hooks. ``cts_pre.tcl`` takes the
SRAMs' clock pins off the root net and sets the clock wire estimate to M5, the
tree is built with ``BUFx12_ASAP7_75t_L`` only, and ``cts_post.tcl`` hangs each
SRAM clock pin on the nearest leaf net of the ungated register tree, sources the
level's SDC again after ``set clock_tree_built 1`` and repairs setup and hold.

Tag: clock gates ahead of their registers
-----------------------------------------

The tree builder treats every clock gate as a macro sink and builds a separate
tree for the 351 gates. Its latency balancer then delayed the register tree with
three buffers, so that the gated registers and the ungated ones line up, and
the gates themselves were clocked about 200 ps before their registers::

    u_table/entry_live[0]/CLK            443.4 ps (launch, late)
    g_unit[1].u_queue/g_body[28].u_gate/u_icg/CLK   246.7 ps (capture, early)
    -244.37   slack (VIOLATED)      data through the T3 result into the gate enable

Every gate enable that ran through the T3 result failed (table entries -203 ps,
tag-ahead FIFO entries -244 ps, slot copies -162 ps, the queue head -135 ps, the
request entries from ``req*_valid`` -133 ps). The enables were moved to flops
(commit "Take the tag's clock gate enables from flops"): a free entry takes
every cycle's data and only a push marks it live, the head's gate opens when
the head is free, the dispatch fields load every cycle, and every set's valid
gate opens on any allocation or fill. The bench and the tag unit bench passed
unchanged, and the tag placed at -4.2 ps (functional mode, ideal clocks). After
the tree and its repair the tag stands at -11.8 ps with one failing endpoint
(``ctl_idle``).

Bank: tree over the macros
--------------------------

The bank's four SRAMs fill the middle of the block. The obstruction-aware tree
moved its branch buffers off the macros to their outer edge (x = 39.8 um), and
the far side then hung on wires of up to 150 um. Three builds of the tree were
compared on the placement, before repair:

========================================  ===========  ===============
Tree options (besides the hooks)          setup skew   WNS (func, SS)
========================================  ===========  ===============
stock, obstruction-aware                  122 ps       -78 ps
``-no_obstruction_aware``                 70 ps        -54 ps
``-balance_levels``                       122 ps       -82 ps
cluster diameter 30 um, size 12           91 ps        -68 ps
========================================  ===========  ===============

Without the obstruction handling the branch buffers stand in the channels
between the macro pairs, and the flow now builds the tree that way. The clock
pin was also moved from the south-west corner to the first pair's channel,
under the tree's root, and the tag's clock pin to the middle of its south edge.

After the tree and repair the bank still failed by 54.9 ps at 2,952 endpoints,
all of them port paths. An input delay counts from a reference register's late
arrival, the capturing register is taken at its early arrival, and no common
path is credited between the two::

    u_return_queue1/entry_data[261]/CLK   260.9 ps   reference of the input delay
    u_fill_queue/entry_data[150]/CLK      206.7 ps   capture
    fill_valid -> u_fill_queue/entry_data[150]/D    -67.46 slack

The 5% derates on about 230 ps of tree and the skew between the two registers
cost 50 to 55 ps on every port path, which the budgets of the plan did not
hold. The placed top (run 014) had 277 ps to spare on ``fill_valid``, 251 ps on
the read inputs, 58 ps on ``rq*_pop`` and 91 ps on ``rq*_data``, so the bank's
side of those ports was raised (input delays of 452 ps on the fill inputs,
562 ps on the read inputs and 592 ps on the pops, against 632 ps before, and
output delays of 682 ps on the return data and 712 ps on the queue head flags,
against 732 and 752 ps), as the plan's budget tables now give. Global routing of the earlier
bank tree showed no overflow (20% of the tracks used, M6 the fullest at 30%),
and was stopped in its repair at -123 ps with the old budgets.
