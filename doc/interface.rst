===================
Mardan-TC interface
===================

Mardan-TC serves two texture units, one on its west edge and one on its east
edge. Each unit sends quads on a 128-bit request port and receives texels on a
512-bit return port. Misses leave on the L2 miss port and lines arrive on the
credited L2 fill port, both on the north edge, next to the AXI4-Lite port for
control and counters. All ports except the AXI4-Lite port are synchronous to
``core_clk`` (port ``clk``), and the AXI4-Lite port is synchronous to
``axi_clk``, which runs at half that rate on every other core edge.


Top ports
=========

The budget is the part of the cycle used outside the cache. It is applied as
the maximum input delay of an input and the maximum output delay of an output,
against the mean arrival of the clock, with zero as the minimum.

.. list-table::
   :header-rows: 1
   :widths: 26 9 8 12 12 33

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - ``core_clk``, 909 ps, south edge
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, asserted low, also the L2 link reset
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     -
     - AXI domain reset, asserted low
   * - ``clk_div_phase``
     - in
     - 1
     - ``core_clk``
     - 450 ps
     - high in the core cycle before each ``axi_clk`` edge
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - holds the AXI clock gate open, low in ``func``
   * - ``scan_en``
     - in
     - 1
     - ``clk`` in ``shift``
     - 3,000 ps
     - scan shift enable, low in ``func``
   * - ``scan_in``
     - in
     - 24
     - ``clk`` in ``shift``
     - 3,000 ps
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - ``clk`` in ``shift``
     - 3,000 ps
     - scan chain outputs
   * - ``u0_req_valid``
     - in
     - 1
     - ``core_clk``
     - 360 ps
     - unit 0 request valid
   * - ``u0_req_ready``
     - out
     - 1
     - ``core_clk``
     - 360 ps
     - unit 0 request ready, from a flop
   * - ``u0_req_data``
     - in
     - 128
     - ``core_clk``
     - 360 ps
     - four chunk addresses
   * - ``u0_tex_valid``
     - out
     - 1
     - ``core_clk``
     - 410 ps
     - unit 0 texels valid, from a flop
   * - ``u0_tex_ready``
     - in
     - 1
     - ``core_clk``
     - 410 ps
     - unit 0 texels taken
   * - ``u0_tex_data``
     - out
     - 512
     - ``core_clk``
     - 410 ps
     - four texel chunks, from flops
   * - ``u1_req_*``, ``u1_tex_*``
     - as unit 0
     -
     - ``core_clk``
     - as unit 0
     - unit 1, east edge
   * - ``l2_miss_valid``
     - out
     - 1
     - ``core_clk``
     - 500 ps
     - miss request valid
   * - ``l2_miss_ready``
     - in
     - 1
     - ``core_clk``
     - 500 ps
     - miss request taken
   * - ``l2_miss_data``
     - out
     - 64
     - ``core_clk``
     - 500 ps
     - miss request
   * - ``l2_fill_valid``
     - in
     - 1
     - ``core_clk``
     - 500 ps
     - fill beat valid
   * - ``l2_fill_id``
     - in
     - 6
     - ``core_clk``
     - 500 ps
     - fill id of the beat
   * - ``l2_fill_beat``
     - in
     - 1
     - ``core_clk``
     - 500 ps
     - beat number, 0 or 1
   * - ``l2_fill_data``
     - in
     - 512
     - ``core_clk``
     - 500 ps
     - two sectors
   * - ``l2_fill_credit``
     - out
     - 1
     - ``core_clk``
     - 500 ps
     - one-cycle pulse, one credit returned
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - ``axi_clk``
     - 900 ps
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - 900 ps
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_clk``
     - 900 ps
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - ``axi_clk``
     - 900 ps
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_clk``
     - 900 ps
     - read data and response

Each valid/ready pair follows the usual rule. A transfer takes place on a
rising clock edge at which valid and ready are both high, and once valid is
raised it stays high, with its payload unchanged, until that edge. The cache
drives ``u*_req_ready``, ``u*_tex_valid``, ``u*_tex_data``, ``l2_miss_valid``
and ``l2_miss_data`` from flops. Each unit port can transfer one quad per
cycle.


Request format
==============

A request carries four 32-bit chunk addresses, pixel i in ``u*_req_data``
bits 32i+31:32i. A chunk is 16 bytes, and its byte address is the chunk address
times 16.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chunk address bits
     - Field
   * - 31:9
     - tag
   * - 8:3
     - set
   * - 2:1
     - sector
   * - 0
     - half of the sector
   * - 31:3
     - line (tag and set)

A quad is served from pixel 0's line. A pixel is in the line when its bits 31:3
equal pixel 0's. Only pixels in the line name sectors.

- Sector A is pixel 0's sector.
- Sector B is the lowest sector other than A that a pixel names. When no pixel
  names another sector, B is A xor 1. B therefore always differs from A.

Both sectors are read for each quad. A pixel returns its chunk when it is in
the line and its sector is A or B, and returns zero otherwise. A quad is an
error quad when a pixel lies outside the line or when the pixels name more than
two sectors. An error quad is still served from pixel 0's line, with hit, merge
or allocation as for any quad, and it is counted in the unit's access and error
counters.

Worked examples follow, with the request data in hexadecimal and pixel 3 on the
left. Pixel 0 lies in line 0x2468 (tag 0x91, set 40) in all of them.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 14 10 26

   * - ``u*_req_data``
     - A
     - B
     - Zero pixels
     - Error
     - Note
   * - ``00012343_00012342_00012341_00012340``
     - 0
     - 1
     - none
     - no
     - two sectors, both halves
   * - ``00012344_00012345_00012344_00012345``
     - 2
     - 3
     - none
     - no
     - one sector named, B = A xor 1
   * - ``00012343_00012346_00012342_00012347``
     - 3
     - 1
     - none
     - no
     - B is not pixel 1's sector but the lowest other one
   * - ``00012343_00012346_00012340_00012342``
     - 1
     - 0
     - 2
     - yes
     - three sectors named, pixel 2's sector 3 is dropped
   * - ``00012348_00012342_00012341_00012340``
     - 0
     - 1
     - 3
     - yes
     - pixel 3 is in line 0x2469 (set 41)
   * - ``0001234A_00012349_00012348_00012344``
     - 2
     - 3
     - 1, 2, 3
     - yes
     - only pixel 0 is in the line


Texel return
============

``u*_tex_data`` bits 128i+127:128i carry pixel i's chunk, or zero. The 128 bits
of a chunk are passed on as L2 delivered them (see Fill beats). In the first
example above, bits 127:0 are chunk 0x12340, the first 16 bytes of line 0x2468,
and bits 383:256 are chunk 0x12342, the lower half of sector 1.

A unit may hold ``u*_tex_ready`` low for any time. Its quads then wait, and
the other unit's quads and all fills continue, with two exceptions. When every
way of a set is in use by the held unit's queued quads, a miss of the other
unit in that set waits until the held texels are taken, and that unit's later
quads wait behind it (see Requests that meet). An invalidate also waits until
the held texels are taken, because it clears the valid bits only when the
cache is idle (see Invalidate).


L2 miss request
===============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``l2_miss_data`` bits
     - Field
   * - 28:0
     - line (chunk address bits 31:3), so the line's byte address is the line
       times 128
   * - 34:29
     - fill id, 0 to 47
   * - 37:35
     - way that the line will occupy in its set
   * - 63:38
     - zero

A miss for line 0x2468 with fill id 5 into way 2 reads
``l2_miss_data = 0x00000010_A0002468``. A new miss takes the lowest free fill
id. The cache sends no miss for a line while a miss for that line is
outstanding. A miss for a line that is already valid in another way can occur
only in the duplicate-fill window described under Requests that meet.


Fill beats and credits
======================

L2 answers every miss with exactly two beats on ``l2_fill_*``, beat 0 and beat
1 in either order, at most one beat per cycle. Beats of different fill ids may
interleave in any way.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``l2_fill_data`` bits
     - Beat 0
     - Beat 1
   * - 255:0
     - sector 0
     - sector 2
   * - 511:256
     - sector 1
     - sector 3

Within a sector, bits 127:0 are half 0 (the chunk with address bit 0 low).

Fill beats have no ready. L2 holds four credits after each core reset, spends
one with each beat and sends a beat only while it holds a credit. Each one-cycle
pulse on ``l2_fill_credit`` returns one credit, with at most one pulse per
cycle. A fill id is released only after both of its beats have arrived, so L2
does not hold two misses with one id at a time.

The port takes one beat per cycle while beat 0 and beat 1 alternate (for
example when each miss's two beats are sent together), unless reads hold up
the banks. Beats of one number in a row go to the same two banks and are taken
at about two in three cycles, because a bank takes at most two sectors in three
cycles. L2 is then held off by its credits, and no beat is lost.

``rst_n`` is also the reset of the L2 link. When it is asserted, L2 drops all
outstanding misses and sends no beat for any of them, and after the reset it
holds four credits again. The cache sends no miss and no credit while its core
domain is in reset.


AXI4-Lite registers
===================

Registers are 32 bits wide at 12-bit byte addresses. Address bits 1:0 are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 54

   * - Address
     - Register
     - Access
     - Contents
   * - 0x000
     - ``CTRL``
     - RW
     - bit 0 ``INVALIDATE``, bit 1 ``CLEAR``
   * - 0x004
     - ``STATUS``
     - RO
     - bit 0 ``IDLE``, bit 1 ``INVALIDATE_BUSY``
   * - 0x010, 0x014
     - ``U0_ACCESS_LO``, ``_HI``
     - RO
     - unit 0 quads accepted at the port
   * - 0x018, 0x01C
     - ``U0_MISS_LO``, ``_HI``
     - RO
     - unit 0 quads resolved as allocation or merge
   * - 0x020, 0x024
     - ``U0_ERROR_LO``, ``_HI``
     - RO
     - unit 0 error quads
   * - 0x030, 0x034
     - ``U1_ACCESS_LO``, ``_HI``
     - RO
     - as unit 0
   * - 0x038, 0x03C
     - ``U1_MISS_LO``, ``_HI``
     - RO
     - as unit 0
   * - 0x040, 0x044
     - ``U1_ERROR_LO``, ``_HI``
     - RO
     - as unit 0

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Field
     - Reset
     - Behaviour
   * - ``CTRL.INVALIDATE``
     - 0
     - Writing 1 starts an invalidate. Reads 1 until the invalidate is done.
   * - ``CTRL.CLEAR``
     - 0
     - Writing 1 clears all six counters. Reads 0.
   * - ``STATUS.IDLE``
     - 1 after reset
     - 1 when no quad, miss or fill is in flight. It follows the cache's state
       two core cycles late.
   * - ``STATUS.INVALIDATE_BUSY``
     - 0
     - 1 while an invalidate is in progress.
   * - ``*_LO``
     - 0
     - Bits 31:0 of the counter. The read also copies bits 47:32 into the
       counter's hold register.
   * - ``*_HI``
     - 0
     - Bits 15:0 return the hold register, bits 31:16 read 0.

Other bits read 0. A ``CTRL`` write acts only on bytes whose ``axi_wstrb`` bit
is set, and both fields lie in byte 0. Writing ``INVALIDATE`` while an
invalidate is in progress has no further effect.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Access
     - Response
     - Effect
   * - read or write of a mapped register
     - OKAY (0b00)
     - as above
   * - write to a read-only register
     - SLVERR (0b10)
     - nothing changes
   * - read or write of any other address
     - DECERR (0b11)
     - nothing changes, read data is zero

The read and write channels are independent. One write and one read can be
outstanding at a time, so a new address is accepted only after the response to
the previous one on that channel. AW and W may arrive in either order or
together. A write has taken effect by the time its B response is valid, so a
read issued after that response sees it.

Counters are 48 bits wide, count up and wrap. A counter is read as two words.
The ``_LO`` read returns bits 31:0 at the core edge at which it is sampled and
holds bits 47:32 of that same edge, and a later ``_HI`` read of that counter
returns the held bits. A ``_HI`` read before any ``_LO`` read since reset
returns 0. The hold registers sit with the counters in the core domain.


Clock phase
===========

``axi_clk`` is ``core_clk`` gated by ``clk_div_phase`` in the cache. The chip's
clock controller drives ``clk_div_phase`` high in every other core cycle, and
``axi_clk`` rises on the core edge that ends a cycle in which it was high. The
AXI4-Lite master must use that same edge. ``clk_div_phase`` must alternate
0, 1, 0, 1 from before either reset is released and must keep alternating
through both resets, because no divider inside the cache can restore the phase.
In ``shift``, ``test_mode`` holds the gate open and ``axi_clk`` follows ``clk``.


Resets
======

Both resets are asserted low and may be asserted asynchronously. Each must be
held for at least four cycles of its clock, with the clocks running, because
it passes a two-flop synchroniser and is then applied synchronously.

A reset therefore takes effect some cycles after its input falls. After
``rst_n`` falls, the top keeps running for up to three core cycles and the
partitions for up to four. A transfer that takes place at a port in that
window is lost with the reset, because the units and L2 reset with the core
and drop what they have in flight. From the fourth core edge after ``rst_n``
falls, no request is accepted and no texel, miss or credit is sent, and from
the fifth the AXI4-Lite AW, W and AR channels accept nothing. From the fourth
``axi_clk`` edge after ``axi_rst_n`` falls, the AXI4-Lite port shows no ready
and no response.

A reset also ends some cycles after its input rises. The ports show the end by
raising their ready signals, and a master must wait for ready rather than count
cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Reset
     - What it resets
     - What keeps running
     - What accepts nothing
   * - ``rst_n``
     - Core domain and both partitions: valid bits, way counters, table,
       queues, registers, counters and hold registers. The L2 link, including
       its credits.
     - The AXI4-Lite slave and ``axi_clk``. A transfer it accepted before the
       reset completes with one response.
     - Both request ports. The fill port (L2 sends no beat). The AW, W and AR
       channels (ready low). No miss, credit or texel is sent.
   * - ``axi_rst_n``
     - The AXI4-Lite slave. Responses not yet sent are dropped.
     - The core domain, both units, L2, the counters and ``axi_clk``.
     - The AW, W and AR channels (ready low, no B or R valid).

A read accepted before a core reset returns its usual response code, with the
register's value from before the reset or its reset value. A write accepted
before a core reset returns its usual code and may be lost. A write whose
response is dropped by an AXI reset may or may not have taken effect. The
master is reset with the slave and sends no VALID while ``axi_rst_n`` is
asserted.

After a core reset all lines miss, L2 again holds four credits, and the
counters read zero. A request presented in the first cycle in which
``u*_req_ready`` is high is accepted.


Invalidate
==========

An invalidate empties the cache without a reset. When ``CTRL.INVALIDATE`` is
written with 1, both request ports stop accepting (``u*_req_ready`` low). Quads
already accepted complete normally, including their misses and fills, and their
texels are returned. When the cache is idle, all valid bits are cleared in one
cycle and the ports open again, after which ``CTRL.INVALIDATE`` and
``STATUS.INVALIDATE_BUSY`` read 0. Counters and the replacement order are kept.
After an invalidate all lines miss.


Ordering
========

Each unit receives its texels in the order of its requests, hits and misses
alike. Nothing orders one unit's texels against the other unit's. Misses leave
in the order in which the cache allocates them, which need not be the order of
the requests. Fills may complete in any order.


Requests that meet
==================

The cache makes one allocation per cycle. When both units want to allocate in
one cycle, the unit that lost the previous such conflict wins (unit 0 first
after reset), and a quad that cannot allocate reads its tags again and resolves
anew. The ports see the results below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Both units miss on one line in one cycle.
     - One unit allocates and sends the single miss. The other unit's quad
       reads its tags again and merges with that miss. Which unit allocates is
       free. Both units' miss counters count their quad, and both get the
       line's texels.
   * - Both units miss on different lines of one set in one cycle.
     - Two misses are sent, in either order, into two different ways.
   * - Both units hit one set in one cycle.
     - Both hit. Unit 0's way-counter update is applied first (example below).
   * - One unit allocates in a set while the other unit's quad hits a way of
       that set in the same cycle.
     - The hit stands, because the way it hits counts as referenced from that
       cycle, and the allocation takes another way.
   * - A quad's way is evicted between its tag read and its resolution.
     - The eviction stands. The quad reads its tags again, misses, and then
       merges or allocates. It returns the texels of the line it asked for.
   * - All ways of a set are pending or in use by queued quads.
     - The missing quad waits and no miss is sent until a way is free.
   * - The miss-merge table is full.
     - New misses wait until a fill completes. Hits continue.
   * - A quad of the unit that did not allocate a line reaches the tags in
       the one cycle in which that line's fill is completing (frozen design
       only).
     - The quad allocates, and a second miss for the line is sent, into
       another way and with the lowest free fill id, which can be the one
       that the first miss has just released. The data stays right, because
       both copies come from L2, and a later hit on both ways takes the lower
       way. The window is exactly one cycle wide. A quad one cycle earlier
       merges, and a quad one cycle later hits. When the line's two beats
       arrive in consecutive cycles and the banks are free, the window is the
       quad accepted exactly 9 cycles after the last beat. Otherwise the cycle
       moves with the fill's progress through the cache, so a testbench finds
       it by sweeping the launch cycle. After
       the late change no second miss occurs.
   * - Fills of two lines complete in consecutive cycles.
     - Both complete, one every two cycles, and the quads waiting on both
       lines return. No completion is lost.
   * - A fill and reads of one or both units meet on one bank.
     - Round-robin arbitration. A fill does not meet an older read of its
       row, and a read of a row that is being filled waits until the fill has
       completed. When all three wait, each is served at least once in three
       cycles.
   * - Beats of several misses arrive interleaved, or beat 1 before beat 0.
     - Accepted. Each line completes when both of its beats are written.
   * - A counter is read while it counts.
     - ``_LO`` returns the value at its sampling edge, and the following
       ``_HI`` returns bits 47:32 of that same value.
   * - ``CTRL.CLEAR`` is written while a counter counts.
     - The order is free. A quad counted in that cycle may be lost.
   * - An AXI4-Lite read and write of one register meet.
     - The order is free. The read returns the value before or after the write.
   * - An AXI4-Lite transfer is presented during either reset.
     - It is not accepted, as given under Resets.
   * - A request is presented during an invalidate.
     - It waits until the ports open again.

As an example of two updates, take a set whose ways 0 to 7 count 7, 6, 5, 4, 3,
2, 1, 0, where unit 0 hits way 5 and unit 1 hits way 3 in the same cycle. After
unit 0's update the counts are 6, 5, 4, 3, 2, 7, 1, 0, and after unit 1's they
are 5, 4, 3, 7, 2, 6, 1, 0. The next allocation in that set takes way 7, which
the way field of its miss request shows.
