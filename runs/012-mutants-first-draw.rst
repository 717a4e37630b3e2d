First mutant draw at every level
================================

The first CI run of ``make ci`` drew the mutants of every level from the
committed RTL (seed 0) and ran the twelve bench runs on each. The bank and the
top pass both bars. The tag partition misses the bar over all modules, so
``tc_tag:mutants`` stands in ``signoff/pending``.

===========  ===================  ===================
Level        All modules          Control logic
===========  ===================  ===================
tc_bank      26 of 30 (86.7%)     19 of 20 (95%)
tc_tag       21 of 30 (70%)       18 of 20 (90%)
mardan_tc    30 of 30 (100%)      18 of 20 (90%)
===========  ===================  ===================

The tag's survivors, as ``signoff`` printed them::

    rtl/tc_tag_table.sv:102: g_unit[0].u_front.t3_line[14] stuck at 0 in 't3_line[unit]', in the logic of u_table.g_entry[31].line
    rtl/tc_tag_resolve.sv:150: g_unit[0].u_front.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_resolve.update_accept
    rtl/tc_tag_state.sv:140: g_unit[0].u_front.rst_n stuck at 1 in 'rst_n && filled', in the logic of u_state.g_set[52].set_ways
    rtl/tc_tag_lookup.sv:85: g_unit[0].u_queue.g_sent[0].sent_slot[0] stuck at 1 as the condition of 'referenced[slot[2:0]] = 1'b1'
    rtl/tc_tag_queue.sv:235: the value after 'sent_live[i] <= 1'b1;' stuck at 0 in 'sent_live[i] <= 1'b0;'
    rtl/tc_tag_state.sv:139: bit 3 of a constant inverted in '(!rst_n || invalidate) ? 8'hff : (allocated ? alloc_way : 8'd0)'
    rtl/tc_tag_queue.sv:89: g_unit[0].u_queue.head_valid stuck at 1 in '{6'd0, head_valid} + body_count'
    rtl/tc_tag_queue.sv:90: 'sent_tail == sent_head' stuck at 1, in the logic of g_unit[0].u_queue.idle
    rtl/tc_tag_queue.sv:237: the value after 'sent_live[i] <= 1'b0;' stuck at 0 in 'sent_live[i] <= 1'b1;'
    rtl/tc_tag.sv:201: macro_enable[1] stuck at 1                      (control)
    rtl/tc_tag_queue.sv:252: g_unit[1].u_queue.to_body stuck at 1      (control)

Three of them (two on ``sent_live``, one on ``sent_slot``) show that no run
lets a victim be chosen in a set whose only candidate is the way of a quad
that has been dispatched but not yet returned, so the bench does not yet prove
that such a way is kept. The FIFO-room and idle survivors need a run that
fills the tag-ahead FIFO to exactly its last entry and one that checks
``STATUS.IDLE`` while only dispatched quads are outstanding. The reset
survivors need a core reset while line-state updates are in flight. None of
these has a better test yet. The design was not changed for any of them.

The bank's survivors are a lost reset of ``in_flight0``, two arbiter pointer
faults that keep the grant fair over the runs' traffic, and one return-queue
data bit. The top's are ``ctl_idle`` ignoring a push in the same cycle and one
FIFO write-gate enable. They also wait for better tests.
