=======================
Mardan-TC specification
=======================

Mardan-TC is the texture cache shared by the two texture units of a dual-core
GPU cluster. It holds 64 KB in 128-byte lines, eight ways by 64 sets, and runs
at 1.1 GHz (909 ps) in ASAP7. Each unit sends one quad per cycle and takes back
512 bits of texels, so the cache peaks at two quads per cycle. Misses go to L2
on a 64-bit request port and lines come back on a 512-bit credited fill port,
one 64-byte beat per cycle at most. At 1.1 GHz that beat rate is 70.4 GB/s,
which is one cluster's share when 32 clusters divide 2.25 TB/s of HBM. Control
registers and counters are reached over a 32-bit AXI4-Lite port at 550 MHz.

The ports, the registers and the outcome of requests that meet on one address
or resource are given in the interface specification.


Levels and instances
====================

The design is a top level that holds two kinds of hardened partition. The tag
partition is placed once and the bank partition four times. Cell counts are the
planned figures, and the limit is the ceiling that sign-off enforces.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 40 9 9

   * - Level
     - Module
     - Instances
     - Contents
     - Planned cells
     - Cell limit
   * - top
     - ``mardan_tc``
     -
     - edge logic of both units, request and return crossbars, miss and fill
       paths, AXI4-Lite slave, registers and counters, AXI clock gate
     - 12,000 own
     - 24,000
   * - tag partition
     - ``tc_tag``
     - ``u_tag``
     - both tag pipelines, tag copies and tag-ahead FIFOs, line state,
       miss-merge table
     - 22,000
     - 44,000
   * - bank partition
     - ``tc_bank``
     - ``u_bank0`` to ``u_bank3``
     - read, fill and return queues, arbiter, four data macros
     - 20,000
     - 40,000

The late change of the tag partition is built as the variant ``eco`` of
``tc_tag`` and of ``mardan_tc`` and keeps the same limits.


Address mapping
===============

A request names four 16-byte chunks by their 32-bit chunk addresses, so the
cache spans 64 GB. The chunk address fields and the rule that picks a quad's two
sectors are defined in the interface specification (Request format). Inside the
cache a line is named by chunk address bits 31:3, its set by bits 8:3 and its
tag by bits 31:9.

A line consists of four 32-byte sectors. Sector k of a line is held in bank
partition k, at row {set, way}, with the set in row bits 8:3 and the way in row
bits 2:0. Row bit 8 selects one of the bank's two macro pairs and row bits 7:0
address the word. Within pair p, macro 2p holds the lower half of the sector
(bits 127:0) and macro 2p+1 the upper half.


Tag partition
=============

Pipeline
--------

Each unit has a four-stage pipeline. The two pipelines share the line
state and the miss-merge table.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - T1
     - A ring of four entries, fed by the top. ``req*_ready`` is a flop output
       and stays high while an entry is free. An entry is kept until its quad
       resolves in T3, so a quad that fails in T3 and the quad behind it are
       read again from the ring.
   * - T2
     - Read of the unit's tag copy at the quad's set and the eight-way compare
       that names the matching way, in one cycle. The macro is clocked at the
       start of T2 and its data is compared in the same cycle. T2 also
       prepares T3's inputs: the pending ways of the set (from the live table
       entries), the way counts, the referenced ways (compared against every
       slot copy) and the compare against the miss-merge table.
   * - T3
     - Resolution against the line state as it stands in this cycle, and a
       write into the tag-ahead FIFO, which is bypassed when the FIFO is
       empty. The resolution is applied to the valid bits and way counters
       one cycle later, and T3 bypasses the quads resolved in the previous
       cycle so that it never sees stale state.
   * - T4
     - Head of the FIFO. The quad waits until its slot is valid, both of its
       sector banks have read credits and fewer than ``MAX_OUTSTANDING`` of the
       unit's quads are outstanding. It then loads the dispatch register.

The tag read and the compare are fixed to one cycle, because the hit latency
has no stage to spare (see Hit latency). The FIFO counts as full when it holds
64 resolved quads, the head register included.

The partition's register banks are clock-gated, with 351 ``ICGx1`` gates in
the synthesized netlist, and ``test_mode`` holds every gate open. Every input
from the top except the unit requests (``disp*_credit``, ``event_pop*``,
``miss_credit``, ``done_*`` and ``ctl_invalidate``) is registered once before
use.

Resolution in T3
----------------

T3 resolves a quad by the first rule that applies:

#. Hit. The tag matched in T2 on a way that was valid there, and the way is
   still valid in this cycle. An allocation made by either unit in the
   previous cycle is taken into account, so a way that was evicted in the
   meantime is not a hit.
#. Replay. The tag matched on a way that was valid at the tag read and is not
   valid now. The quad goes back to T1 and reads its tags again. A tag that
   matches on a way that was already invalid at the tag read names nothing,
   because no fill would ever make that way valid again and the quad would
   replay for ever.
#. Merge. The line is held by a live entry of the miss-merge table, or was
   allocated by either unit in the previous cycle. The quad takes that entry's
   slot and waits in T4 until the slot is valid.
#. Allocate. The victim is the way with count zero when it is neither pending
   nor referenced, and otherwise the lowest-count way that is neither.
   Allocation clears the victim's valid bit, marks it pending, writes a table
   entry (line, slot, fill id) and issues the miss. The tag copies are written
   only when the fill completes.

A way that the other unit hits in the same T3 cycle counts as referenced from
that cycle. The hit therefore stands and an allocation in the same set takes
another way, so only a way evicted between the tag read and T3 makes a quad
replay.

One allocation is made per cycle. Unit 0 has allocation priority after reset,
and priority passes to the other unit whenever both units allocate in the same
cycle, so the units alternate under contention. Priority does not toggle every
cycle, because a quad that loses replays two cycles later and would meet the
same parity again, which could starve one unit. T3 stalls when the quad loses
priority, when no way is free, when no miss credit or table entry is left, or
when the FIFO is full. A quad that stalls in T3 goes back to T1 when the stall
ends and reads its tags again, together with the quad behind it, so each
unit's quads stay in order. Because of this replay, no T3 decision is ever
based on a tag read more than one cycle old, which keeps the duplicate-fill
window described below to one cycle.

Line state and way counters
---------------------------

Valid bits and way counters are kept in flip-flops for all 512 ways (512
valid bits and 1,536 counter bits). A way is pending while a live entry of the
miss-merge table names it, so pending state has no flip-flops of its own. Valid
bits clear at reset. The tag copies are not initialised, since a way is never
read without its valid bit.

Replacement follows the optimized LRU of "Design of an Embedded Flash
Controller Based on a Cache Mechanism", section 2.2. Each way has a three-bit
count, and after reset way w of each set counts 7 - w. A way that is hit,
merged with or allocated is set to 7, and the ways of the set whose counts were
above the way's old count are decremented. The counts of a set therefore stay a
permutation of 0 to 7, and a hit on the way that already counts 7 changes
nothing. When both units update one set in one cycle, unit 0's update is
applied first. An invalidate leaves the counts as they are.

A tag word holds one set. Way w occupies bits 32w+31:32w, with the 23-bit tag in
bits 32w+22:32w and the upper nine bits written zero.

Miss-merge table
----------------

The table has ``TABLE_ENTRIES`` entries. Each holds a line, a slot and a live
bit, and its index is the 6-bit fill id sent with the miss. A new allocation
takes the lowest free entry. An entry is live from its allocation until its fill
completes, and quads for its line that reach T3 in that time merge.

Fill completion
---------------

The top reports an entry as complete (``done_valid``, ``done_id``) when all four
of its sectors are written into the banks. The tag macros have no write mask, so
the tag update is a read-modify-write that takes two cycles. Completion reports
are held, one bit per entry, until they are served, and the tag serves one at a
time, lowest fill id first and one every two cycles. A held report keeps its
entry live, so quads for the line still merge until the tag write.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Tag copies
     - Line state
   * - C
     - The set is read from one copy, clocked at the start of C in place of
       that unit's tag read, so that unit has no T2 in C. The merged word (the
       old word with the way's tag) is written into both copies at the end of
       C.
     - The entry is freed at the end of C, on the same edge as the tag write.
   * - C+1
     - Neither unit has a T2, because the write occupies both copies.
     - The way's valid bit is set at the end of C+1. T3 takes the pending ways
       from T2, so the way stays pending to T3 until then.
   * - C+2
     - The next held completion may start its read.
     -

The copy read in C is that of the unit which allocated the entry.

Referenced slots
----------------

A way is referenced from the cycle its quad resolves in T3 until both of that
quad's sectors have left the banks. The partition keeps a flip-flop copy of the
9-bit slot of each FIFO entry and of each dispatched quad whose sectors are
still queued in a bank. The dispatched copies are released in order by the top's
``event_pop0`` and ``event_pop1``. A way released by an ``event_pop*`` pulse
in cycle p can be a victim from a T3 in p+3, because the pulse is registered at
the input and the referenced ways are gathered in T2. A referenced or pending
way is not chosen as a victim. A fill therefore does not wait on a read, and
a unit that holds its ``u*_tex_ready`` low cannot stop the other unit's fills.

Invalidate
----------

``ctl_invalidate`` clears all 512 valid bits in one cycle. It is registered at
the input, so the valid bits clear at the end of the cycle after the pulse.
The top sends it only
while the partition reports ``ctl_idle``, that is with no quad in T1 to T4, both
FIFOs empty, no dispatched quad outstanding, the table empty and no completion
held.


Bank partition
==============

Bank partition k holds sector k of all lines. Reads arrive from both units and
fills from the top's fill path, and each kind has a queue.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Queue
     - Depth
     - Entry
   * - read queue, one per unit
     - ``READ_QUEUE_DEPTH``
     - row (9 bits), counting the bank input register
   * - fill queue
     - ``FILL_QUEUE_DEPTH``
     - row, fill id and 256 data bits
   * - return queue, one per unit
     - ``RETURN_QUEUE_DEPTH``
     - one 256-bit sector

Each cycle a round-robin arbiter chooses among unit 0's read, unit 1's read and
the fill, after "Distributed Cache Design in Reconfigurable Array Processor",
section 1.2. The pointer moves past the winner, so each requester is served at
least once in three cycles when all three wait. A read is eligible only when its
unit's return queue has room for it, counting the read already in the macros
and not counting a pop made in the same cycle, because ``rq*_pop`` arrives late
from the top. The macro address is captured at the end of the arbitration
cycle and the read data enters the return queue at the end of the next cycle. A
fill writes both macros of its pair.

The head of each return queue drives ``rq*_valid`` and ``rq*_data`` from
flip-flops. Because a referenced way cannot be a victim, a fill does not meet
an older read of its row, and an assertion in the partition checks this.

The four ``fakeram_256x128`` macros stand in a row as two back-to-back pairs.
All pins of this macro lie on its left edge, so the left macro of each pair is
mirrored (MY) and both macros of a pair face one pin channel of about 10 um.
The row is about 87 by 84 um.


Top
===

Edge logic
----------

Each unit has an edge block that registers the request in a two-entry skid
buffer (so ``u*_req_ready`` is a flop output), decodes the line, sectors A and
B, the per-pixel selects and the error rule in the next cycle, and passes them
to the tag partition. The selects travel with the quad through the FIFO and come
back with the dispatch. The edge block also reports the unit's accesses and
error quads to the counters. The clock gates of the two request registers open
on flops (``u*_req_ready`` and the skid state), since the port's valid and the
tag's ready arrive too late for a gate enable. The edge register holds through
its own enable while the tag stalls, and a request taken without its valid is
never marked valid. The
error event is registered in the edge block, so an error quad is counted one
cycle after it is sent to the tag.

Request and return crossbars
----------------------------

The request crossbar is a plain decode with no register in the top. It routes
each dispatched quad's two sector reads to the ``rd*`` ports of banks A and B,
returns each bank's ``rd*_credit`` to the tag, and pushes the quad
({sector A, sector B, selects}) into the unit's in-order queue of
``MAX_OUTSTANDING`` entries.

For each unit, the return crossbar counts the sectors that each bank holds for
the unit in its return queue. The count rises with the bank's ``rd*_credit``
pulse, which is a flop output in cycle 8 for a read granted in cycle 7 and
whose data stands at the queue head from cycle 9, and falls with each pop. The
crossbar pops the head of the in-order queue when both of its banks hold a
sector by these counts and the unit's two-entry output buffer held at most one
quad at the start of the cycle. The pop starts from flip-flops beside the
unit's edge, so it crosses the die once, on its way to the banks.
``rq*_valid`` is read only by an assertion that a popped queue holds a sector.

No pop depends on ``u*_tex_ready`` in the same cycle, yet the unit can still
take a quad every cycle. The output buffer's clock gates open on a pop or a
waiting second entry, and the first entry holds through its own enable, so
``u*_tex_ready`` reaches only data enables. The pop selects each pixel's chunk from sector A or B
and the half, or zero, writes the output buffer and reports the pop to the tag
one cycle later.

Miss and fill paths
-------------------

A miss from the tag enters a miss queue of ``MISS_QUEUE_DEPTH`` entries, which
drives the L2 miss port. As each miss enters the queue, its row is written into
a table of 48 rows indexed by fill id. A miss credit returns to the tag when an
entry leaves the queue.

Fill beats are written from the port into a fill buffer of
``FILL_BUFFER_DEPTH`` entries in the north strip, one for each L2 credit. The
lowest free entry takes the port's fields in every cycle and a beat marks it
busy, so no gate enable waits on ``l2_fill_valid``. Beat
0 carries sectors 0 and 1 and beat 1 carries sectors 2 and 3. Each entry sends
its lower sector to bank 2b and its upper sector to bank 2b+1 (b is the beat),
and frees when both have left. A freed entry returns one credit to L2, two
cycles after its beat arrived when the banks have room. The beat's bank row is
looked up from a registered copy of ``l2_fill_id`` in the cycle after the beat
arrives, before its first sector can leave.

Every ``fill_*`` input of a bank comes from an output register of the top for
that bank. The buffer is split in two halves, one for banks 0 and 2 and one for
banks 1 and 3. Each half picks the sector that it sends next one cycle ahead,
from the oldest entry whose bank register will have room, and holds the choice
as a one-hot select and a load enable per bank in flip-flops. The data mux and
the bank register's clock gate are therefore driven from flops, and the wire to
the far bank has a whole cycle. A sector counts as sent when it is scheduled,
and reaches its bank two cycles after the beat. A sector enters the register
only while the bank's fill credit allows, counting the sector held there. The
top counts written sectors per fill id from the banks' ``fill_done`` and reports
an entry complete at four, at most one report per cycle, holding the rest.

Registers and counters
----------------------

The control and status registers, the six 48-bit counters and their high-word
hold registers live in the core domain. Only the AXI4-Lite handshake runs on
``axi_clk``. A request taken on ``axi_clk`` acts once in the core domain, in the
core cycle in which ``clk_div_phase`` is high. Each idle term of the top (edge
blocks, return crossbars, miss and fill paths) is registered in the block that
makes it, and the registers combine these terms with ``ctl_idle`` in a second
register. The cache therefore reports idle two cycles after it becomes idle,
one cycle later than with the terms gathered across the die in one cycle. Each
counter is split into two
24-bit halves with a registered carry, so no carry runs through 48 bits in one
cycle. The invalidate sequencer stops both request ports, waits until the cache
is idle, sends ``ctl_invalidate`` for one cycle and opens the ports again. The idle
term describes the cache two cycles back and the ports close one cycle after
the request, so the sequencer reads the term only from the fourth cycle of its
request on. The term then describes a cycle in which the request's own stop
held the ports shut, so every quad accepted before the ports close counts as
outstanding, also when the write acts just after a previous invalidate has
opened the ports.


Hit latency
===========

Latency counts from the cycle in which the request handshake completes at the
port to the cycle in which the texels are valid at the port. The limit is 11
cycles, and ten are planned.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Where the quad is
   * - 0
     - handshake at the port
   * - 1
     - edge register and decode
   * - 2
     - tag input register (T1)
   * - 3
     - tag read and compare (T2)
   * - 4
     - resolution and FIFO bypass (T3), dispatch decision (T4)
   * - 5
     - dispatch register
   * - 6
     - bank input register
   * - 7
     - arbitration, macro address captured
   * - 8
     - macro data into the return queue
   * - 9
     - return crossbar into the output buffer
   * - 10
     - ``u*_tex_valid`` high at the port

The one cycle of margin cannot be spent on the return wires. Cycle 9 carries a
sector from the bank's return queue to the unit's edge, which for the far banks
is 400 to 450 um of wire (see Floorplan).


Queue depths and credits
========================

Each queue that is fed across a partition boundary is guarded by credits, and
each depth is set by the round trip of its credit. The constants are in the
package ``tc_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Constant
     - Value
     - Derivation
   * - ``READ_QUEUE_DEPTH``
     - 6
     - A read credit is spent by the dispatch decision in cycle 4, the read is
       granted in cycle 7, and the returned credit is registered in the tag and
       usable from cycle 9. The loop is five cycles, so five credits keep one
       read per cycle moving per unit and bank when each read is granted at
       once. The sixth covers one cycle of arbitration delay.
   * - ``FILL_QUEUE_DEPTH``
     - 2
     - A sector that the top's bank register presents in cycle X is queued
       at the end of X, written at the
       earliest in X+1, reported by ``fill_done`` in X+2 and usable again in
       X+3. Two credits therefore give a bank two sectors every three cycles,
       more than the one sector every two cycles that the fill port delivers
       to each bank when the beats alternate.
   * - ``RETURN_QUEUE_DEPTH``
     - 4 (3 to 6)
     - The room check counts the read in the macros and not a pop of the same
       cycle. A sector is popped at the earliest in the cycle after it enters
       the queue, so one read per cycle holds two places and three entries
       sustain it. The fourth absorbs a pop delayed by one cycle because the
       quad's other bank granted late. Deeper queues absorb more skew between
       a quad's two banks and cost 512 flip-flops per step in each bank. Depth
       4 was kept after the first syntheses (see Measured sizes).
   * - ``MAX_OUTSTANDING``
     - 16
     - A quad counts as outstanding from its dispatch decision in cycle 4 until
       its pop, reported to the tag and registered there, frees it in cycle
       11. Seven entries cover that loop at one quad per cycle, and the rest
       carry the unit through about nine cycles of bank contention.
   * - ``MISS_QUEUE_DEPTH``
     - 4
     - An allocation in cycle t sends ``miss_valid`` in t+1, the miss leaves the
       queue in t+2 at the earliest, ``miss_credit`` follows in t+3, is
       registered at the tag's input in t+4 and is usable in t+5. Four credits
       therefore allow four misses in five cycles. A quad that finds no credit
       resolves again three cycles later, so a stream of cold misses from one
       unit leaves at four in seven cycles, above the fill port's one line
       every two cycles.
   * - ``FILL_BUFFER_DEPTH``
     - 4
     - A beat taken in cycle b is written into the buffer at the end of b, its
       two sectors are scheduled in b+1 when their banks have room, and the
       ``l2_fill_credit`` pulse is sent in b+2. An L2 that registers the pulse
       can spend the credit again in b+3. Four entries, one per L2 credit,
       allow one beat per cycle.
   * - ``TABLE_ENTRIES``
     - 48
     - See below.
   * - ``FIFO_DEPTH``
     - 64
     - Set by the ``fakeregfile_64x64`` macro. It holds resolved hits behind an
       older miss of the same unit.

Miss-merge table size
---------------------

An entry lives from its allocation through the miss queue, the L2 latency, both
beats, the fill buffer, the bank writes, the completion report and the tag
read of the read-modify-write. Apart from the L2 latency these steps take about
ten cycles without contention. The fill port carries one line every two cycles
(two beats), so the table sustains the full fill rate while an entry lives at
most 2 x 48 = 96 cycles, which covers an L2 latency of up to about 85 cycles.
Above that the table bounds the fill rate at 48 lines per entry lifetime.

Fill credits under contention
-----------------------------

When both units read one bank continuously, the arbiter grants the fill one
cycle in three. The bank then accepts a sector every three cycles instead of
every two, its fill credits run out, the fill buffer backs up and L2 is held off
by its credits. No beat is lost, and the fill rate recovers when the reads ease.


Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 909 ps
     - port ``clk`` on the south edge
   * - ``axi_clk``
     - 1,818 ps
     - ``core_clk`` through the clock gate ``tc_clock_gate`` in the top,
       enabled by ``clk_div_phase``
   * - both in ``shift``
     - 10 ns
     - ``clk`` at 100 MHz, with ``test_mode`` holding the gate open

The chip's clock controller drives ``clk_div_phase`` high in the core cycle
before each AXI4-Lite edge, so ``axi_clk`` rises with every other core edge and
shares the core clock tree. The slave and its master then share one phase, and
no divider state exists that a reset could stop or shift. The two clocks are
synchronous and are timed as such.

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is
asserted asynchronously, passes a two-flop synchroniser (``tc_sync``) in its
domain and then acts synchronously, because the ASAP7 scan flops have no reset
pin. The partitions receive the synchronised core reset on their ``rst_n`` port
and register it once before use. Each region of the top (both edge blocks and
return crossbars, the miss and fill paths and the registers) also registers it
once, so every reset tree stays local and the top's logic leaves reset one
cycle after the synchroniser, in the same cycle as the partitions. The port
flops that accept or send a transfer (``u*_req_ready``, ``u*_tex_valid``,
``l2_miss_valid``, ``l2_fill_credit`` and the AXI4-Lite readies) are held in
reset by both the synchroniser output and the local copy. They close one cycle
before the rest of their region and open with it. ``rst_n`` is also the reset
of the L2 link.
What each reset does alone is specified in the interface specification
(Resets).

Full scan is inserted after synthesis. Each flop is replaced by its scan twin,
and the chains are stitched by location, four in the top and four in each
partition, 24 in all. The scan ports are declared in the RTL at all levels.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chains
     - Level
   * - ``scan_in[3:0]``
     - top
   * - ``scan_in[7:4]``
     - ``u_tag``
   * - ``scan_in[11:8]``
     - ``u_bank0``
   * - ``scan_in[15:12]``
     - ``u_bank1``
   * - ``scan_in[19:16]``
     - ``u_bank2``
   * - ``scan_in[23:20]``
     - ``u_bank3``

Each ``scan_out`` bit ends the chain of the same index. In mode ``func``,
``test_mode`` and ``scan_en`` are held low. In mode ``shift`` both are high.

Timing exceptions of the top's constraints, with their reasons:

- ``rst_n`` and ``axi_rst_n``: asynchronous inputs that reach only their
  synchronisers' first stages. Their wires are bounded to one core period by
  ``set_max_delay -ignore_clock_latency`` and their hold check is removed
  (``set_false_path -hold``). Both bounds start from ``core_clk``: referenced
  to ``axi_clk``, the bound on ``axi_rst_n`` counted that clock's latency.

The top holds no multicycle path. In the flow's own mode only, ``scan_en``
and ``test_mode`` get an input delay of three periods before the edge
(-2,727 ps), which leaves four core periods (3.6 ns) for their die-wide trees.
The flow times its single mode at the functional period, where these controls
never switch (the ``func`` mode holds them by case analysis), and at one
period their trees took the top's placement repair (-177 ps on scan enables
alone). The ``shift`` mode times them at the 10 ns shift period with a 3 ns
budget. A multicycle of four (hold moved back by three) tried first left
6,637 hold misses of up to -2,694 ps on the scan enables in the flow's repair
after the tree, so it was dropped. Left to the placement repair, ``scan_en``
became a chain of 47 buffers (2.68 ns) whose last loads read -1,050.6 ps at the
global route (run 028); the top now builds its tree after global placement
(``flow/mardan_tc/control_trees.tcl``): 7,731 loads under 526 buffers at 25 um
bins, those under 43 at 80 um and those under 5 at 240 um (run 029).


Clock trees
-----------

Each level builds its own tree from its clock pin. The SRAMs' clock pins are
taken off the root before the tree is built and hung on the nearest leaf of the
ungated register tree afterwards, so that an SRAM is clocked with the
registers that feed and read it. The tree is built from ``BUFx12`` on M5 and
without obstruction handling, which in the bank leaves the branch buffers in
the channels between the macro pairs (70 ps of skew against 122 ps with it,
run 015). Each partition's clock pin sits under its tree's root: the bank's in
the first macro pair's channel and the tag's in the middle of its south edge.

The tree builder puts clock gates on a tree of their own, as it does macros,
and clocks a gate ahead of its registers by the gate's delay and the subtree
below it. Gate enables therefore come from flops. At the top the partitions'
insertion delay must also be balanced against the top's registers, and the
tree builder's own balancing did not do that usefully (run 019), so the top's
tree is still open.

The top balances its tree twice. After the tree, each gate gets buffers ahead
of its clock pin until its registers are within a buffer's delay of the
ungated registers' mean, on placement estimates. The routes then move the
branches: sign-off of run 032 read the unit 1 edge's request registers 86 ps
and its return buffers 74 ps after the mean at the slow corner, and bank 1's
inner registers 131 ps after bank 0's. In a stage of its own on a global route
of the tree's database, the top therefore measures every gate's registers (the middle of the earliest and latest) and
every partition's inner registers (its clock pin's arrival plus the middle
of the clock tree paths of its slow view) on the route's parasitics, and
moves each to the ungated mean: an early one gets buffers, a late one loses
the delay buffers that serve it alone or is hung one level nearer the root
(``flow/mardan_tc/clock_rebalance.tcl``).

Hold at the top is repaired at the global route, after that balance. The
inputs come first: each port's budget has a minimum delay of zero at the
mean arrival, so with 5% of derate on both clock paths the L2 fill data
reached the fill entries up to 127.9 ps early at the slow corner (run 032).
Each such port gets a chain of buffers ahead of its port buffer, as long as
its hold slack needs and its setup slack allows
(``flow/mardan_tc/port_hold.tcl``). The register paths then get the flow's
hold repair in a session of their own, on a new global route, without the
AXI4-Lite paths, whose generated clock the flow reads with mixed corners
(``flow/mardan_tc/hold_route.tcl``, ``TOP_GRT_HOLD_REPAIR``). The routed top
of run 035 was laid out before that repair was switched on; on a copy of its
database the repair's own table ended at a worst hold slack of -55.7 ps on
the global route (run 036).


Memories
========

Each macro sits behind a wrapper, and so do the clock gate and the
synchronisers. The kit ships no usable behavioural model of the tag and FIFO
macros, so the project provides them. Only typical-corner timing views exist
for these macros, so timing figures that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 20 16 16

   * - Use
     - Macro
     - Count
     - Wrapper
     - Size (um)
     - Power for IR
   * - bank data
     - ``fakeram_256x128``
     - 16
     - ``tc_sram_256x128``
     - 16.72 x 84.0
     - 3.0 mW
   * - tag copy, one per unit
     - ``fakeram7_64x256``
     - 2
     - ``tc_sram_64x256``
     - 33.25 x 46.8
     - 2.5 mW
   * - tag-ahead FIFO, one per unit
     - ``fakeregfile_64x64``
     - 2
     - ``tc_rf_64x64``
     - 8.36 x 28.0
     - 1.5 mW

The FIFO macro has separate read and write ports on one clock. A read and a
write of one address in the same cycle return the old word.


Floorplan
=========

The die is a 2:1 rectangle, 500 by 250 um, wide side north. The tag partition
sits at the centre, at equal distance from both units. Banks 0 and 2 stand in a
column west of it and banks 1 and 3 east of it, all in orientation R0, with
banks 0 and 1 in the upper row. Each bank's unit 0 return queue faces west and
its unit 1 return queue faces east.

::

   +----------------------------------------------------------------------+
   |     north strip: L2 and AXI4-Lite ports, fill buffer, miss queue     |
   |   +----------------------+  +----------+  +----------------------+   |
   |u0 |        bank 0        |  |          |  |        bank 1        |u1 |
   |   |                      |  |          |  |                      |   |
   |   +----------------------+  |   tag    |  +----------------------+   |
   |   +----------------------+  |          |  +----------------------+   |
   |   |        bank 2        |  |          |  |        bank 3        |   |
   |   |                      |  |          |  |                      |   |
   |   +----------------------+  +----------+  +----------------------+   |
   |                                                                 +----+
   |   south margin: clock, reset and scan pins                      | KO |
   +-----------------------------------------------------------------+----+

The keep-out is marked KO.

Die dimensions
--------------

Across the die the regions add up to 498 um, and the remaining 2 um widen the
east strip, which also carries the keep-out. Up the die they add up to 249 um,
and the remaining 1 um goes to the north strip.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Region
     - Size (um)
     - Reason
   * - west and east strips
     - 20 and 22
     - edge registers, output buffers and in-order queues of each unit
   * - bank columns
     - 175 each
     - bank outline
   * - channels beside the tag
     - 12 each
     - the limit on channels between partitions
   * - tag
     - 84
     - tag outline
   * - south margin
     - 27
     - the 25 um keep-out plus 2 um below the lower bank row
   * - bank rows
     - 88 each
     - bank outline
   * - channel between the bank rows
     - 12
     - the channel limit
   * - north strip
     - 35
     - fill buffer and port logic, and the return wires of the upper banks

The tag partition, 154 um tall, is centred on the channel between the bank
rows, which leaves corridors of 17 um above and below it. The keep-out covers
x = 475 to 500 um and y = 0 to 25 um. It is a placement and routing blockage on
all signal layers, and the lower bank row starts 2 um above it.

Each bank has 269 pins on M4 along the edge that faces its unit's side strip,
most of them 0.096 um apart (two tracks). A strip of 3 um beside that edge,
beyond the rows' halo and end caps, is a placement blockage, so that the wires
from those pins can leave M4 and change layer clear of cells. With the unit 1
crossbar's cells against bank 1's edge, the router had reached 116 of those
pins through the bank's obstruction (run 032).

Partition outlines
------------------

An outline is set by the area of cells and macros over the utilization target,
54% for the bank partition and 52% for the tag partition. Both partitions are
dominated by flip-flops, and after the scan swap each flop is an ``SDFHx1``
cell of 1.35 by 0.27 um (0.3645 um2). The other cells are taken at 0.08 um2
each. These are estimates, and the measured figures are given under Measured
sizes. The die's size and 2:1 shape are fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - Bank, depth 4
     - Bank, depth 6
     - Tag
     - Source
   * - flip-flops
     - 2,750
     - 3,780
     - 6,400
     - inventory below
   * - flip-flop area (um2)
     - 1,002
     - 1,378
     - 2,333
     - 0.3645 um2 each
   * - other cells (um2)
     - 1,380
     - 1,298
     - 1,248
     - planned cells less flops, 0.08 um2 each
   * - macros (um2)
     - 5,618
     - 5,618
     - 3,580
     - table of memories
   * - total (um2)
     - 8,000
     - 8,294
     - 7,161
     -
   * - outline at target (um2)
     - 14,815
     - 15,359
     - 13,771
     - total over 0.54 or 0.52

The bank's flip-flops are mostly its return queues (2 x depth x 256), its fill
queue (2 x 271) and its read queues (2 x 6 x 10). The bank outline of 175 by
88 um (15,400 um2) holds depth 6, the deepest accepted, so the depth can be
chosen after the first synthesis without moving the floorplan. The macro row is
centred and leaves about 44 by 88 um on each side for the queues of the unit on
that side.

The tag's planned flip-flops were the valid and pending bits (1,024), the way
counters (1,536), the miss-merge table (48 x 40), the referenced slot copies (2
x 80 x 9) and about 500 in the pipelines and FIFO control. The first tag
outline of 84 by 154 um (12,936 um2) was about 6% short of this estimate. The
built partition keeps no pending bits but needs far more cells than planned,
and its placed outline of 105.6 x 191.7 um leaves the corridors about 1 um high
(see Measured sizes). Each tag copy and its FIFO stand on their unit's side,
with their pins facing the middle of the partition (unit 0's macros mirrored).

Return wires and track counts
-----------------------------

The partitions route up to M6, so above them the top has only M7, which is
vertical. East-west top wires therefore run in top-owned area, which is the
north strip, the channel between the bank rows, the corridors above and below
the tag and the south margin. Long wires are kept to M4 and M6, and M2 is left
to the top's cells. In the tracks of ASAP7, M2 has seven tracks per 270 nm row,
one of which lies on the power rail, M4 has a pitch of 48 nm and M6 one of 64
nm. Vertical capacity is ample, since M7 (64 nm pitch) crosses over all
partitions.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 10 13 13

   * - Region
     - Height (um)
     - M2
     - M4
     - M6
     - M4 and M6
     - All three
   * - channel between bank rows
     - 12
     - 264
     - 250
     - 187
     - 437
     - 701
   * - corridor beside the tag
     - 17
     - 372
     - 354
     - 265
     - 619
     - 991
   * - south margin
     - 27
     - 600
     - 562
     - 421
     - 983
     - 1,583
   * - north strip
     - 35
     - 774
     - 729
     - 546
     - 1,275
     - 2,049

The 1,024 return bits that cross the centre are four bundles of 256, the unit 0
sectors of banks 1 and 3 and the unit 1 sectors of banks 0 and 2. Each bundle
leaves its bank on the side that faces the tag and runs to the far edge. The
unit 1 bundle of bank 2 cannot use the south margin all the way, because the
keep-out closes its east end and leaves only 2 um under bank 3.

.. list-table::
   :header-rows: 1
   :widths: 22 30 20 28

   * - Bundle
     - Route
     - Other wires
     - Share of M4 and M6
   * - bank 1 to unit 0
     - north strip, west half
     - AXI4-Lite, miss and control wires, about 200
     - 456 of 1,275 (36%)
   * - bank 0 to unit 1
     - north strip, east half
     - as above
     - 456 of 1,275 (36%)
   * - bank 3 to unit 0
     - under the tag, then south margin, west half
     - none
     - 256 of 983 (26%)
   * - bank 2 to unit 1
     - under the tag, up over bank 3 on M7, then the channel between the bank
       rows, east half
     - unit 1 request and dispatch wires, about 90
     - 346 of 437 (79%)

The request wires of a unit (about 47 into the tag, 17 back to the in-order
queue and 22 of bank reads and credits) share the channel between the bank rows
on that unit's side. Where bundles cross the centre, the 44 um below the tag
carry 512 wires on 1,603 tracks of M4 and M6 and the 52 um above the tag carry
about 700 on 1,895. Fill data runs north to south, with beat data bits 255:0
over the west banks and bits 511:256 over the east banks, and reaches the lower
banks on M7 over the upper ones.

The fullest region is the east half of the channel between the bank rows, at
79% of its M4 and M6 tracks or 49% with M2 counted. It is the first place to
check when global routing reports overflow. Each of the four bundles runs 400
to 450 um from its bank to the far edge, and together they set the cycle 9
path.

Placement alone does not keep the bundles to these routes, because the placer
and the repair of long wires follow the straight line from each far bank, which
crosses the tag and the banks at mid-height. Each net of the four bundles
therefore carries fixed buffers at the corners of its route, placed before
global placement (``flow/mardan_tc/waypoints.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bundle
     - Fixed buffers
   * - bank 1 to unit 0
     - north strip above the channel east of the tag, and the west end of the
       north strip
   * - bank 0 to unit 1
     - north strip above the channel west of the tag, and the east end of the
       north strip
   * - bank 3 to unit 0
     - south margin below the channel east of the tag, and the west end of the
       south margin
   * - bank 2 to unit 1
     - south margin below the channel west of the tag, south margin west of the
       keep-out, and straight above those in the east channel between the bank
       rows, dealt out one column at a time over 96 um, since the global
       router put no more than three of the bundle's wires on M7 in a gcell
       column over bank 3 (run 029)

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Pin sides
   * - top
     - unit 0 west, unit 1 east, L2 and AXI4-Lite north, clock, resets and
       scan south (outside the keep-out)
   * - tag partition
     - ``req0_``, ``disp0_`` and ``event_pop0`` west, ``req1_``, ``disp1_`` and
       ``event_pop1`` east, ``miss_``, ``done_`` and ``ctl_`` north, clock,
       reset and scan south
   * - bank partition
     - ``rd0_`` and ``rq0_`` west, ``rd1_`` and ``rq1_`` east, ``fill_`` north,
       clock, reset and scan south


Power
=====

The partitions carry M1 and M2 rails and M5 and M6 straps, with straps over the
macros, and their power pins are on M6. The top carries M8 and M9 straps and
joins the partitions from above. The feed points stand for the chip's bumps,
with one VDD and one VSS point in each 50 um square on M9, which gives 50 of
each over the 500 by 250 um die. Each point lies on the M9 strap of its net
nearest the square's centre (``flow/power_sources.tcl`` writes them from the
routed database). The top's M5 and M6 straps stop 0.54 um short of a
partition. At 1.08 um they ended too close to the VDD rail of the row under a
partition for a via, and that rail was fed only from its ends.

The top's straps are sized for the drop between a feed point and a partition
pin. M9 has 0.401 ohm a square in sign-off's resistances, so a 1.6 um strap
every 25 um carried each feed point's current over about 6 ohm in its first
12 um, and sign-off read 6.54% of drop on VDD with those straps (run 032).
M8 and M9 carry no signals at the top, so both are now nearly covered, with
straps of 2.0 um (the kit's widest) 1.0 um apart, a VDD and a VSS strap every
6 um. Sign-off's model puts a partition's current into each of its M6 pin
straps at the partition's centre, and the M6 strap carries it to the nearest
M7 strap. M7 straps of 0.288 um every 5.4 um halve that distance against the
earlier 0.544 um every 10.8 um, for about the same share of M7's tracks (14%
against 12%). The top of run 032, re-solved with that grid and sign-off's
resistances, power and feed points, dropped 1.89% on VDD and 1.90% on VSS
(2.52% with the M8 and M9 change alone). These figures rest on run 032's
placement and typical-only macro views, so they are estimates.

Each tag-ahead FIFO macro (``fakeregfile_64x64``, 8.36 x 28 um) draws 7.6 mW in
its Liberty view, about as much as 1,400 of the tag's cells, through M4 rails
that run across it. With the partitions' M5 straps at 5.4 um, two straps of each
net crossed a FIFO macro, and sign-off read 1.23% of drop on VDD and 1.08% on
VSS there (run 027), over the partition's 1%. The tag's grid therefore adds a
macro grid over the two FIFO macros, with an M5 strap pair every 1.08 um
(``flow/tc_tag/fifo_grid.tcl``), which leaves 71% of M5's tracks over them to
signals. On the routed tag of run 025 with that grid alone, sign-off's drop check
read 0.68% on VDD and 0.63% on VSS, worst at a clock leaf buffer and no longer at
a macro (run 028). The routed tag takes the grid by its ECO (``flow/eco_pdn.tcl``),
which reroutes the 31 signal nets that crossed the new straps.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. A partition may drop 1% (7 mV at the typical 0.7 V) between
its M6 pins and its cells, and the top may drop 2% (14 mV) between the feed
points and the partition pins. The macros alone draw 56 mW (48 mW in the banks
and 8 mW in the tag), which is 80 mA at 0.7 V, or 1.6 mA per feed point. The
logic's share comes from the power of the sustained workload run.


Partition port budgets
======================

A path that crosses a level boundary is closed in pieces. The launching level
times its side against an output delay, the top times its wiring and logic, and
the capturing level times its side against an input delay. Each level reads its
delays against the mean clock arrival at its own registers, so a budget is the
time spent outside the level.

Every level closes against the period less the setup uncertainty, 909 - 27 =
882 ps.

Clock gate enables come from flops throughout the design. The tree builder
clocks a gate ahead of the registers behind it by the gate's delay and the
subtree below it, about 200 ps at the tag's first tree (run 015), so an enable
that ran through a late result or a port missed by that much. The budget of a partition port is 882 ps less the partition's own
allocation for that port. The top's share of a path is 882 ps less the
allocations of both ends and less a reserve of 40 ps for flat timing. A top
register at one end takes no allocation, since its clock-to-output or setup time
falls inside the top's share. The reserve is seen by neither level alone. It
covers up to 20 ps of difference between a partition's mean clock arrival and
the top's, once the top tree is balanced to the partition's insertion delay,
and the 5% early and late derates on about 200 ps of clock tree that the two
ends do not share (2 x 5% x 200 ps).

Planning delays
---------------

The delays below were taken at SS (0.63 V, 100 C) from the ASAP7 RVT libraries
in OpenSTA. The wire figures come from a repeated chain with the platform's
resistance and capacitance for each layer. The 5% data derate is included.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Delay
   * - flop clock to output, ``DFFHQNx1``, light load
     - 75 ps
   * - flop clock to output into 17 fF (100 um of M5)
     - 180 ps
   * - buffer (``BUFx4``)
     - 41 ps
   * - one gate level
     - 25 ps
   * - M5 with ``BUFx12f`` to ``BUFx6f`` repeaters every 100 to 150 um
     - 60 to 70 ps per 100 um
   * - M7 with the same repeaters
     - 46 to 58 ps per 100 um
   * - flop setup, ``ICGx1`` enable setup
     - 10 to 48 ps, 62 ps

Top wires are planned at 75 ps per 100 um. A flop output that leaves a
partition through one pin buffer is allocated 150 ps (80 ps clock to output,
45 ps for the buffer and 20 um to the pin). A register input is allocated
250 ps, which covers the pin wire, an enable tree of four levels, the mux and
the setup time. Ports that feed counters or wide enables are allocated more, as
the tables show.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Route along top-owned area
     - Length
   * - unit edge register to the near edge of the tag partition
     - 200 um
   * - tag dispatch pins to the read pins of the farthest bank
     - 300 um
   * - bank return queue to the opposite unit edge
     - 400 um
   * - return pop logic to a bank's queue pins and back
     - 400 um
   * - north strip to the fill pins of the lower bank row
     - 130 um
   * - bank credit pins to the tag partition
     - 150 um
   * - core reset synchroniser to the farthest partition
     - 300 um

Budgets
-------

All budgets are in ps. The cycle is that of the hit latency table, where the
path has one. Every minimum delay is 0 ps. The top's need is its planned wire
and logic delay, which must fit in its share.

.. list-table:: Tag partition
   :header-rows: 1
   :widths: 30 7 27 9 9 9 9

   * - Ports
     - Cycle
     - From, to
     - Tag side
     - Top need
     - Top share
     - Budget
   * - ``req*_valid``, ``req*_line``, ``req*_sector_a``, ``req*_sector_b``,
       ``req*_select`` (in)
     - 1
     - edge register and decode, T1 register
     - 250
     - 480
     - 592
     - 632
   * - ``rst_n`` (in)
     -
     - reset synchroniser, reset register
     - 250
     - 440
     - 592
     - 632
   * - ``disp*_credit`` (in)
     -
     - bank credit flop, credit counter
     - 300
     - 115
     - 392
     - 582
   * - ``miss_credit``, ``done_valid``, ``done_id`` (in)
     -
     - north strip register, counter or held bit
     - 300
     - 155
     - 542
     - 582
   * - ``event_pop*`` (in)
     -
     - pop register, slot release pointer
     - 300
     - 230
     - 542
     - 582
   * - ``ctl_invalidate`` (in)
     -
     - invalidate register, 512 valid bits
     - 400
     - 230
     - 442
     - 482
   * - ``req*_ready`` (out)
     - 1
     - ready flop, edge skid buffer
     - 150
     - 445
     - 692
     - 732
   * - ``disp*_valid``, ``disp*_row``, ``disp*_sector_a``,
       ``disp*_sector_b``, ``disp*_select`` (out)
     - 5
     - dispatch register, request decode, bank input register
     - 150
     - 275
     - 442
     - 732
   * - ``miss_valid``, ``miss_line``, ``miss_id``, ``miss_way`` (out)
     -
     - miss flop, miss queue and fill id table
     - 150
     - 280
     - 692
     - 732
   * - ``ctl_idle``, ``ctl_miss*`` (out)
     -
     - control flops, invalidate sequencer and counters
     - 150
     - 200
     - 692
     - 732

.. list-table:: Bank partition
   :header-rows: 1
   :widths: 30 7 27 9 9 9 9

   * - Ports
     - Cycle
     - From, to
     - Bank side
     - Top need
     - Top share
     - Budget
   * - ``rd*_valid``, ``rd*_row`` (in)
     - 5
     - tag dispatch register, bank input register
     - 320
     - 275
     - 522
     - 562
   * - ``fill_valid``, ``fill_row``, ``fill_id``, ``fill_data`` (in)
     -
     - top's bank register, fill queue
     - 462
     - 280
     - 380
     - 420
   * - ``rq*_pop`` (in)
     - 9
     - sector counts beside the unit's edge, pop logic, queue head
     - 322
     - 400
     - 520
     - 560
   * - ``rst_n`` (in)
     -
     - reset synchroniser, reset register
     - 250
     - 440
     - 592
     - 632
   * - ``rq*_valid`` (out)
     -
     - queue head flag, assertion only
     - 170
     - 0
     - 672
     - 712
   * - ``rq*_data`` (out)
     - 9
     - queue head, return crossbar, output buffer
     - 200
     - 445
     - 642
     - 682
   * - ``rd*_credit`` (out)
     - 8
     - credit flop, tag credit counter and the return crossbar's sector count
     - 150
     - 115 (tag), 400 (crossbar)
     - 392 (tag), 692 (crossbar)
     - 732
   * - ``fill_done``, ``fill_done_id`` (out)
     -
     - completion flop, sector count per fill id
     - 150
     - 305
     - 692
     - 732

The pop loop was planned as the tightest path, with ``rq*_valid`` of both banks
gathered at the unit's edge and the pop sent back to the banks in the same
cycle. The first top placement missed it by 415 ps (run 006), because the
loop crosses the die twice. The return crossbar now pops from its own counts
of the sectors each bank holds for the unit, which are flip-flops beside the
unit's edge. The pop starts there, passes about four gate levels (100 ps) and
crosses about 400 um (300 ps) once, against a share of 592 ps. The counts are
fed by ``rd*_credit``, which leaves the bank from a flop in cycle 8 and has
the whole cycle to reach the far edge, so the hit latency stays ten cycles.
The bank keeps its side short by preparing both outcomes of a pop, so that the
pop only selects.

Each bank's fill inputs now come from a top register per bank, which leaves
the register a share of 380 ps for about 130 um of wire to the lower bank row. In the first placement the unregistered path needed 280 ps for the
choice of entry and 700 ps of buffered wire to bank 2, and missed by 383 ps.
Neither change has been placed yet, because runs 006 and 008 were made from
the earlier RTL.

Once the bank had a clock tree (run 015), each of its port paths also paid for
the tree. The input delay counts from a reference register's late arrival,
while the capturing register is taken at its early arrival, and no common
path is credited between the two. The 5% derates on about 230 ps of tree and
the skew between the two registers cost 50 to 55 ps, and the fill, pop and
return data paths missed by up to 67 ps. The bank's side was raised by 40 to
180 ps on those ports, and after routing (run 017) by another 32 ps on the
fill and pop inputs, whose capturing registers lie farthest from their ports. The fill registers of the top stand beside their bank,
so the fill inputs take most of it, and every top share above still covers
the top's planned need.

The return data is the longest wire but not the tightest path. It leaves the
bank from flops and meets only a three-level mux before the output buffer, so it
keeps about 250 ps of slack in this plan.

Other ports
-----------

The scan ports are budgeted as shares of the period, so that one rule serves
the shift and functional clocks. The top's scan ports take 30% (3 ns in shift).
A partition's ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode`` take
60%, which leaves the top 30% less the reserve between its port and the
partition pin (233 ps at 909 ps, for up to 250 um) and the partition 337 ps. In
shift, the functional ports keep their budgets in ps, because the paths outside
do not change with the period.

``clk_div_phase`` must reach the enable of the phase gate before the gate's own
clock pin, which leads the registers' mean arrival by the gate and its subtree,
about 200 ps. With 80 ps from the north edge to the gate and the 62 ps enable
setup, the outside can take at most 909 - 27 - 200 - 80 - 62 = 540 ps. The
budget of 450 ps leaves 90 ps of that, and 432 ps to the core registers that
qualify AXI4-Lite requests with it.

``rst_n`` and ``axi_rst_n`` are asynchronous at the top and reach only their
synchronisers. Their wires are bounded by a maximum delay of one core period,
without a hold check.

Each partition input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and each
output as loaded with 10 fF, which is about 60 um of top wire before the first
repeater. The partitions' timing views are written without the driving cell,
because the top adds its own.


Model checking
==============

The miss-merge and fill protocol was checked in Rumur before its RTL was
written, with two models of one set at the smallest size at which requests
collide: two units, two ways, two table entries and three lines. ``make
model`` runs both outside CI. Each variant is generated with ``rumur --threads
2``, compiled with ``gcc -O2 -mcx16`` and stopped after five minutes. A variant
passes only if it gives its expected result, and a time-out, a rejected model
or a missing tool is a failure.

Message model
-------------

The message model contains both units, the miss-merge table, L2 with its
credits, the fill buffer, the bank writes, the completion report, dispatch,
bank reads and the texel return. L2 answers each miss with two beats in either
order. One core reset, which also resets the L2 link, may happen at any point.
A message that its receiver does not expect is an error. The model checks that
a fill never writes a slot that a quad of another line references, that every
read returns the line the quad asked for, that each unit's texels return in
order, that credits add up, that no line is held in two ways, and that every
state can drain. It uses two fill buffer entries and two L2 credits, two
outstanding quads per unit and one reset. Resolution is atomic, and any way
that is neither pending nor referenced may be the victim.

The message model leaves out the tag pipeline and its timing, the way
counters, the miss queue, bank arbitration and read credits, sectors (a beat
stands for its two sectors), invalidate and AXI4-Lite. It assumes that the
units are reset with the core and drop the quads in flight.

Pipeline model
--------------

The pipeline model advances T1 to T4, the line state, the table and the tag
update by one clock cycle per rule firing, with the inputs of the cycle as
parameters. It checks that every dispatched quad reads the line it resolved
for, that a referenced way keeps its line, that a valid way carries its line's
tag and a pending way belongs to exactly one fill, that no line is held in two
ways, and that the pipeline drains within 32 cycles once quads stop. The
single-copy check can be switched off to check the rest of the frozen design.

Its default timing is the frozen design's (``FREE_AFTER_WRITE``): the
completion's tag read is clocked at the start of C, the merged word is written
and the entry freed at the end of C, and the way is valid at the end of C+1.
Freeing the entry at the tag read instead would widen the duplicate window to
two cycles (see Duplicate fill and the late change). That timing is kept as
two further variants, to show that the one-cycle late change would not remove
the window and that a compare over two cycles would.

A run with two quads of each unit in T1 to T3 explored 3.6 million states in
807 seconds without the drain check, past the limit. Unit 1 therefore keeps
one quad in T1 to T3 and unit 0 two, and cases in which both units have a
second quad behind the first are left out. The model also leaves out the miss
queue, the bank read credits, the limit on outstanding quads, AXI4-Lite,
invalidate and reset. The FIFO holds one entry and one quad per unit is
dispatched. A completion can be reported in any cycle after its allocation,
which is earlier than the fill path allows, and the drain check always lets
the completion read unit 0's copy.

The model follows the RTL's allocation rules. Priority passes to the other
unit only when both units allocate in the same cycle, and a way that the other
unit hits in the same cycle is left out of the victim choice. An assertion
fails if a quad loses the allocation on priority twice before it resolves, and
the drain check runs from every state that has not drained. With priority
toggled every cycle instead, that assertion fails after 14 steps, which is the
starvation that the RTL's rule removes.

Results
-------

The figures come from one run of ``make model`` on a machine shared with other
jobs. The state counts of the failing variants vary from run to run, because
the verifier stops at the first error that either thread finds.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 8 8

   * - Variant
     - Expected
     - Result
     - States
     - Seconds
   * - message
     - holds
     - holds
     - 578,469
     - 17
   * - pipeline, frozen
     - duplicate fill
     - "no line held in two ways" fails
     - 4,433
     - 0
   * - pipeline, frozen, duplicate not checked
     - holds
     - holds
     - 1,023,651
     - 225
   * - pipeline, late change
     - holds
     - holds
     - 783,343
     - 171
   * - pipeline, entry freed at the tag read, late change over one cycle
     - duplicate fill
     - "no line held in two ways" fails
     - 1,419
     - 0
   * - pipeline, entry freed at the tag read, late change over two cycles
     - holds
     - holds
     - 735,603
     - 166

Every cover is reached, among them an allocation lost on priority, a replay on
a lost valid bit, a stall with no free way, and completion reports that arrive
during another completion's tag read and tag write. Copies of the models with
one rule removed were run by hand, and each failed. Examples are a fill buffer
of one entry for two credits, L2 keeping its owed beats across a reset, a
victim that may be referenced, a T3 that ignores the valid bit of the named
way, and a tag that serves only entry 0's completions.

Findings and decisions
----------------------

The models led to the following rules, which this specification and the RTL
follow.

- The duplicate window depends on when the entry is freed. It is one cycle
  wide only if the entry stays live until the tag write.
- Completion reports must be held per entry, because they arrive during the
  tag read and the tag write of another completion. A tag that serves only
  one entry never drains.
- With the single-copy check off, the frozen design holds. The line fetched
  twice takes another way, the lower way wins a double hit and both ways hold
  the same data.
- T2 names a way only if the tag matches and the way is valid at the read. The
  model leaves stale tags undefined, so this rule rests on reasoning.
- A stalled or failed quad goes back to T1 together with the quad behind it,
  so each unit's quads stay in order.
- Hits, merges and allocations all set the way's count to 7. The checked
  properties do not depend on this choice.

Each counterexample became a case of ``test=dupfill`` or ``test=ways``. The
duplicate of the frozen model is swept at the ports: the owner's two beats
arrive in consecutive cycles, and the other unit's quad for the same line is
launched at each offset from 0 to 13 cycles after the last beat, each offset
on a fresh set. The sweep runs in six configurations (either unit as the
owner, with and without competing allocations around the lookup, and both
priority parities). The frozen design must show a second miss at one offset
at most in each configuration, and it shows one at exactly 9 cycles after the
last beat in every configuration, so ``directed_duplicate_fills`` reads 6. With
every way of the set pending, no offset may show a duplicate. The other cases
are both units missing on one line in one cycle, a hit that meets the other
unit's allocation, a way evicted between T2 and T3, completions 0 to 3 cycles
apart in both orders, a core reset with beats owed, and a full fill buffer.


Duplicate fill and the late change
==================================

Take a fill completion whose tag read is clocked at the start of C. That read
uses the copy of the unit that allocated the line, so only the other unit can
have a T2 in C. Such a quad reads the old tags. If it does not stall, its T3 in
C+1 finds the entry freed at the end of C and the way not yet valid, so it
allocates again. The line is then fetched twice and held in two ways. The data
stays right, because both copies come from L2, and a later hit on both ways
takes the lower way. A quad with its T2 in C-1 still finds the entry live and
merges. No quad has a T2 in C+1, and a quad with its T2 in C+2 reads the new
tags and hits. Since a stalled quad reads its tags again, the window is exactly
one cycle wide. It is the frozen design's known escape, and the testbench
reports it as ``duplicate_fills``.

Had the entry been freed at the tag read, a quad of either unit with its T2 in
C-1 would also allocate again in C, and a compare over one cycle could not
close both cycles.

The late change removes the escape inside the tag partition, next to its
macros. T3 compares each new miss against the line whose entry was freed in
the previous cycle, and a match stalls the quad instead of allocating, so it
reads its tags again and hits. The change keeps the partition's outline, pins
and macros, and leaves the bank partitions and the top untouched.


Verification
============

The specification and a Python reference model come first, then the RTL. The
self-checking top-level testbench is written from the specification by another
engineer, and the sustained workload run also gives the activity for power.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Content
     - Figure and limit
   * - ``test=workload``
     - Each unit presents one quad per cycle, 97% of them on 256 warm lines
       (four in each set) and 3% on new lines of random sets, with random
       sector pairs. ``u*_tex_ready`` is high in 98% of cycles. L2 answers
       after 40 to 64 cycles, with the beats in random order.
     - ``quads_per_cycle`` at least 1.2, ``u0_hit_pct`` and ``u1_hit_pct``
       between 95 and 99, ``duplicate_fills``
   * - ``test=conflict``
     - both units on the same banks
     - ``min_unit_share_pct`` at least 45
   * - ``test=latency``
     - single quads on an idle cache
     - ``hit_latency_cycles`` within the limit of Hit latency
   * - ``test=core_reset``, ``test=axi_reset``
     - each reset alone in mid-traffic, with an access in the first cycle
       after it ends
     -
   * - ``test=invalidate``, ``test=errors``
     - invalidate with misses outstanding, error quads, AXI4-Lite errors
     -
   * - ``test=full``, ``test=ways``
     - all queues and tables full, all ways pending or referenced, evictions
       between T2 and T3
     - ``fill_beats_per_cycle``, ``u1_quads_per_cycle_u0_stalled``
   * - ``test=dupfill``
     - the duplicate-fill window and back-to-back completions
     - ``directed_duplicate_fills``, 6 in the frozen design and 0 after the
       late change
   * - ``test=replacement``
     - a serialized access stream checked against the reference model
     -
   * - ``test=random``
     - random traffic, ready stalls and L2 latency
     -


Measured sizes
==============

The table gives cell counts without the macros, as each run recorded them.
Synthesis counts come from Yosys, and placed counts include the buffers and
cells that placement and timing repair add. Placed areas include the macros.

.. list-table::
   :header-rows: 1
   :widths: 24 11 13 11 13 28

   * - Level
     - Planned
     - Measured
     - Flip-flops
     - Area (um2)
     - Source
   * - ``tc_bank``, depth 3
     - 20,000
     - 10,193
     - 2,222
     - 1,252
     - run 003, synthesis, before scan
   * - ``tc_bank``, depth 4
     - 20,000
     - 18,247
     - 2,736
     - 2,124
     - run 003, synthesis, before scan
   * - ``tc_bank``, depth 6
     - 20,000
     - 16,507
     - 3,764
     - 2,173
     - run 003, synthesis, before scan
   * - ``tc_bank``, depth 4
     - 20,000
     - 20,809
     -
     - 8,182
     - run 003, placed (17,877 logic cells)
   * - ``tc_tag``
     - 22,000
     - 50,080
     - 6,299
     - 6,604
     - run 002, third synthesis, with scan
   * - ``tc_tag``
     - 22,000
     - 52,438
     -
     - 10,250
     - run 004, placed (49,949 logic cells)
   * - ``tc_tag``, later RTL
     - 22,000
     - 38,311
     - 6,206
     -
     - synthesis in Yosys alone, not yet placed
   * - ``mardan_tc`` own cells
     - 12,000
     - 27,612
     - 6,601
     - 4,500
     - run 006, synthesis, with scan

``RETURN_QUEUE_DEPTH`` stays 4, because depth 4 comes nearest the planned
20,000 cells. The count does not grow with the depth, and the cause has not
been explained.

The tag partition and the top are far above their planned 22,000 and 12,000
cells. The plan counted their flip-flops but took the other cells at the
bank's density, and both levels are mostly registers with wide enables and
muxes around them. The tag holds about 6,200 flip-flops in the line state,
the miss-merge table, the slot copies and the pipelines, with 351 clock gates.
In the top, the output buffers, the fill buffer and the fill-id table alone
hold about 4,500 flip-flops. The top's 27,612 cells are above its limit of
24,000, and the tag's run 004 was above its limit of 44,000. The later tag RTL
synthesizes under that limit but has not been placed.

The tag's placed outline is 105.6 x 191.7 um at 52% utilization, against the
planned 84 x 154 um. It is about as tall as a bank column, so the corridors
above and below it shrink from 17 um to about 1 um (runs 004 and 006), and
the die grew to 510.8 x 255.4 um (run 008). The track counts under Floorplan
rest on the planned outline. Without the corridors, the return bundles that
cross the centre must share the north strip, the channel between the bank rows
and the south margin, and the first top placement reported 62% of its tiles
overflowed (run 006).

RTL freeze
==========

The RTL is frozen as it stands at commit 73e3750, the last commit that touched
``rtl/``. The runs of the first full pass (runs 017 to 024) called for no
further change of function: the bank's misses of run 018 (a port buffer, a
clock pin's slew and setup on pop paths) were closed by the ECO stage (run
021), the tag met setup after its tree and its global route, and the top's
misses came from its clock tree, the distances of the bundles that cross the
die and its routing (runs 020, 022, 023). The worst of them, ``u*_tex_ready``
into the first output entry, fans one input out to 512 enables within the
port budget; it is listed in run 023 and asks for placement and budget work
before any RTL change. Coverage stands at 100% of lines and
branches at the top. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and its commit names that reason. The first
such change is planned: the late change of the tag partition that removes the
duplicate fill (see Duplicate fill and the late change), whose reason is the
failing directed test ``dupfill``.

The outlines are fixed figures of the floorplan scripts (the outline table in
``flow/floorplan/outlines.json``), together with the side of every port group.
Each partition's core is its outline less the 1.08 um edge on every side. The
floorplan of a partition stops when its synthesized netlist, after the scan
swap, needs more core than that at its utilization target, and the top's stops
when a partition's view differs from the partition's outline (``make
fit-LEVEL`` runs the same check alone). The floorplan check holds every placed
or routed level to the outline, its core, the partitions' outlines and the pin
sides.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Item
     - ``tc_bank``
     - ``tc_tag``
     - Die
   * - outline (um)
     - 158.760 x 90.720
     - 126.954 x 159.030
     - 508.680 x 254.340
   * - core (um)
     - 156.600 x 88.560
     - 124.794 x 156.870
     - 506.520 x 252.180
   * - utilization target
     - 54%
     - 52%
     -
   * - cells and macros at the floorplan (um2)
     - 7,488 (run 025)
     - 10,179 (run 025)
     -
   * - west and east ports
     - unit 0 and unit 1 reads and returns
     - unit 0 and unit 1 requests and dispatches
     - unit 0 and unit 1
   * - north ports
     - fills
     - misses, fill completions and control
     - L2, AXI4-Lite, ``clk_div_phase``
   * - south ports
     - clock, reset and scan
     - clock, reset and scan
     - clock, resets and scan

The die keeps the regions of Die dimensions: 20.30 um strips, corridors of
16.74 and 17.28 um above and below the tag, the 27.27 um south margin and the
34.02 um north strip. The tag's core is as tall as the bank column less the
two 17 um corridors, which the return bundles that cross the die need, because
the top's global route found no room for its 1,226 crossing nets at the height
of the bank column (68,689 overflowed resources, run 023).

These are not the outlines of the RTL freeze. At freeze the tag was as tall as
the bank column (105.516 by 191.700 um), the bank 170.640 by 90.720 um and the
die 510.840 by 255.420 um. The tag was made lower for the corridors, and the
outlines were measured again from the synthesis of run 025, so the die is not
the one fixed at RTL freeze. The outlines have stayed fixed since run 025.

RTL change after freeze: the miss table's held-entry select
------------------------------------------------------------

Reason: sign-off's setup misses of the tag partition in runs 029 to 032
(-26.2, -32.0 and -45.1 ps after each ECO), all on paths from ``entry_held``
through the encoded ``held_id`` and its buffer trees (43 and 58 loads) to
``rmw_tag``. The six bits of ``held_id`` selected the held entry's line, way
and owner from all 48 entries, so each bit drove about 1,600 mux inputs, and
giving the trees' buffers twins only moved the miss. ``tc_tag_table.sv`` now
selects with a one-hot mask of the lowest held entry (an OR of the entries
below each entry, then an AND-OR over the entries), so each entry's select
drives only its own 33 bits; ``held_id`` still gives ``rmw_id``. The function
is the same: the tag's bench gives the same figures, and the clear of the held
bit uses the same entry, since ``start`` implies a held entry. Its effect on
the layout is not yet measured.
