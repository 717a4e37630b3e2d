Top clock tree
==============

The top was placed again (commit d0e9cbd RTL, 34,154 own cells at synthesis,
variant ``base``) on the routed
bank's views and the tag's views from its clock tree stage, and taken through
its own tree with the flow's hooks. Its sinks split into 22 macro sinks (the
five partitions and 17 clock gates) and 1,937 registers on the ungated tree,
with gated subtrees of up to 519 registers under the fill buffer's and the
return crossbar's gates.

The tree builder's latency balancer then inserted long chains of delay buffers.
In a session with the slow corner alone (the flow's two-corner session also
mixes the corners of the generated ``axi_clk``), before any repair::

    clkbuf_leaf_2_clk/Y                          525 ps
    u_axi_clock_gate/u_icg/GCLK                 1242 ps   (about 690 ps of delay buffers)
    u_axi_slave/write_word[6]/CLK               1312 ps   launch, axi_clk
    u_regs/g_counter[0].u_counter/low[0]/CLK     645 ps   capture, core_clk
    -388.18   slack (VIOLATED)

    u0_tex_ready -> u_ret_xbar0/tex_data[320]    -233.11   through the gated first entry

1,459 endpoints failed, led by the AXI4-Lite registers into the counters
(-412 ps) and the texel enables (-233 ps). Earlier trials with the partitions'
placed views also showed why views from a placed partition cannot serve the
tree: their clock pin carried the whole ideal clock net (1.38 pF), and the top
drove it through a 7.8 ns slew.

Repair cannot remove skew of this size, so this pass took the top through
routing without timing repair after the tree (``CTS_REPAIR=0``,
``SKIP_INCREMENTAL_REPAIR=1``), to see the routed top, its GDS and its sign-off
run however dirty. The next tree must be built with the gates kept off the
macro tree's balancing, or with the partitions' insertion delay balanced by
hand, before any repair.
