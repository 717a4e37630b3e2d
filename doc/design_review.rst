=======================
Mardan-TC design review
=======================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each finding
below was shown with a failing case, and the plan was corrected for each one
before the RTL was written. Rows 14 onward are changes made afterwards, while
the interfaces were fixed and the levels placed, and are recorded in the same
form. Bench runs are named by their ``test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Quad B reads line L's tags in T2 while quad A evicts L's way in T3. B
       resolves as a hit on its stale copy and returns A's new line as L's
       texels. The same happens across units and during any T3 stall.
     - serious
     - T3 checks a hit against the valid bits as they stand, with the other
       unit's allocation of the same cycle seen, and a match on a way that has
       lost its valid bit goes back to T2.
     - ``test=ways`` (one unit and both units), pipeline model
   * - 2
     - A quad reads old tags as its line's fill completes, stalls in T3 (lost
       priority or no free way) and allocates after the tags are written. The
       duplicate window lasts as long as the stall, and a one-cycle comparison
       in the late change cannot close it.
     - serious
     - A quad that stalls in T3 returns to T2 and reads its tags again, so the
       window is one cycle, and the late change compares against the line
       completed in the previous cycle.
     - ``test=dupfill`` (other unit wins C+1, set full of pending ways), late
       change bench with ``duplicate_fills`` zero
   * - 3
     - Writing one way writes the whole set, since the tag macro has no write
       mask. With two misses outstanding in one set, the second fill writes
       back a stale tag for the first way, and a quad for the evicted line hits
       the new line's data.
     - serious
     - The tag update is a read-modify-write, a read of one copy in C and a
       write of the merged word into both copies in C+1.
     - ``test=ways`` (two and more misses in one set, filled in both orders),
       pipeline model with both ways pending
   * - 4
     - L2 holds four credits but the top buffered one beat. With both units
       reading one bank the fill wins one cycle in three, the bank's fill queue
       fills, and the next beat overwrites an occupied register. The entry
       never completes and both units hang.
     - serious
     - A fill buffer of four entries in the north strip, one per credit. A
       credit returns when an entry has passed both sectors on.
     - ``test=full`` (L2 spends four credits back to back while both units
       read one bank), ``test=conflict``
   * - 5
     - One output register whose pop cannot use ``u*_tex_ready`` in the same
       cycle passes a quad every second cycle per unit, so the cache peaks at
       1.0 quads per cycle, below the 1.2 required.
     - serious
     - A two-entry output buffer per unit, popped while it held at most one
       quad at the start of the cycle.
     - ``test=latency`` (back-to-back hits), ``test=workload``
       (``quads_per_cycle``)
   * - 6
     - Unit 0 holds ``u0_tex_ready`` low while its read of row {s, 5} waits in
       bank 2. Unit 1's miss evicts way 5 and its fill waits behind that read,
       the fill buffer backs up, credits stop and unit 1 stalls with unit 0.
     - serious
     - A way stays referenced until its quad's sectors have left the banks, so
       a fill does not wait on a read.
     - ``test=full`` (``u1_quads_per_cycle_u0_stalled``), bank assertion on a
       fill meeting an older read of its row
   * - 7
     - A core reset alone with misses outstanding. L2 returns their beats after
       the reset, an old beat for fill id 0 lands in the row that a new miss
       with id 0 owns, and the new line returns old texels. Dropped beats also
       lose credits.
     - serious
     - ``rst_n`` also resets the L2 link. L2 drops the outstanding misses,
       sends no beat for them and holds four credits again.
     - ``test=core_reset`` (table full, a fill between its beats, a miss in
       the first cycle after the reset)
   * - 8
     - The AXI clock phase was not defined at the boundary, and a divider reset
       by ``rst_n`` stops or shifts ``axi_clk`` during a core reset alone, so a
       handshake is lost or the master's edges fall between the slave's.
     - serious
     - ``axi_clk`` is ``core_clk`` gated by ``clk_div_phase`` from the chip's
       clock controller, so no divider state exists and both sides share one
       phase.
     - ``test=core_reset`` (a read waiting on RREADY, a write between AW and
       W), bench assertion that ``clk_div_phase`` alternates
   * - 9
     - The outlines assumed about 0.1 um2 per cell. The tag's flops alone, as
       scan flops, push it past 52% in 72 by 154 um, and the bank at return
       queue depth 6 past 54%.
     - serious
     - Outlines are sized from scan flop area (tag about 12,900 um2, bank about
       15,400 um2) and derived again at the first synthesis. The die grows to
       about 500 by 250 um.
     - first synthesis of both partitions with scan at depths 4 and 6, floorplan
       check of utilization in CI
   * - 10
     - Four abutted ``fakeram_256x128`` macros leave the middle macros' pins,
       all on the left edge, against a neighbour's obstruction, with no room for
       pin access or hold buffers.
     - serious
     - The macros stand as two back-to-back pairs, the left one of each
       mirrored, each pair facing a pin channel of about 10 um.
     - bank floorplan through detailed route (pin access, router violations,
       hold buffers), floorplan check of macro spacing and orientation
   * - 11
     - A 32-entry miss-merge table lives about 68 cycles per entry at an L2
       latency of 64, so the fill port carries at most 0.94 beats per cycle.
     - serious
     - 48 entries with a 6-bit fill id, for a lifetime of up to 96 cycles.
       Beyond that the table bounds the fill rate, as the specification states.
     - ``test=full`` (miss-only stream at a fixed L2 latency of 64,
       ``fill_beats_per_cycle``)
   * - 12
     - The latency table started at the edge register, so the port-to-port
       latency was ten cycles and not the nine stated.
     - minor
     - The table counts from the port handshake, with ten cycles against a
       limit of 11.
     - ``test=latency`` (``hit_latency_cycles``)
   * - 13
     - The counters were placed in the AXI slave, which an AXI reset alone
       clears, although they must keep counting.
     - minor
     - Counters and control registers live in the core domain, and only the
       slave's handshake runs on ``axi_clk``.
     - ``test=axi_reset`` (counters read before and after)
   * - 14
     - A unit streaming hits on one sector pair gets one read per bank every
       2.5 cycles, because the five-cycle read credit loop outruns a two-entry
       read queue. Finding 5's one quad per cycle per unit is then not reached.
     - serious
     - The read queue grows from two to six entries (``READ_QUEUE_DEPTH``),
       counting the bank input register.
     - ``test=workload`` (``quads_per_cycle``), ``test=latency`` (back-to-back
       hits)
   * - 15
     - Fills that complete in consecutive cycles collide in the two-cycle tag
       update, and the second completion is lost or served early.
     - serious
     - Completion reports are held per table entry until the macros are free,
       and are served one every two cycles. A held report keeps its entry live
       until its read-modify-write starts.
     - pipeline model (back-to-back completions), ``test=dupfill``
   * - 16
     - The return pop loop crosses the die twice in one cycle. Bank 3's
       ``rq0_valid`` reaches unit 0's return crossbar at the west edge, and
       the pop must return to the bank in the same cycle. The first top
       placement missed it by 415 ps.
     - serious
     - The return crossbar pops from its own counts of the sectors each bank
       has granted to the unit (from ``rd*_credit``) less those popped, held
       in flip-flops beside the unit's edge, so the pop crosses the die once.
       ``rq*_valid`` is read only by an assertion, and the hit latency stays
       ten cycles.
     - next top placement (run 006 shows the failure), ``test=latency``,
       ``test=workload``
   * - 17
     - The bank's fill inputs had no register in the top. The choice of fill
       buffer entry and the wire to a bank in the south row fell in one cycle
       and missed by 383 ps at the first top placement.
     - serious
     - Each bank's ``fill_*`` inputs come from a top register per bank,
       counted in the fill credits. Each half of the fill buffer schedules its
       next sector a cycle ahead from flops, and the fill id's row is looked up
       a cycle after the beat arrives.
     - runs 013 and 014 (top placement), ``test=full``
       (``fill_beats_per_cycle``), the fill unit bench
   * - 18
     - Allocation priority toggled every cycle. A quad that loses priority
       replays two cycles later and meets the same parity, so a unit whose
       quads keep conflicting could be starved. Found by reading the RTL.
     - serious
     - Priority passes to the other unit only when both units allocate in
       the same cycle, with unit 0 first after reset.
     - ``test=conflict`` (``min_unit_share_pct``), tag partition unit bench,
       pipeline model (a quad never loses priority twice)
   * - 19
     - The width of the duplicate window depends on when the entry is freed.
       Freed at the completion's tag read, a quad of either unit that read its
       tags one cycle earlier also allocates again, so the window is two
       cycles and the late change's one-cycle compare leaves one of them.
       Found by the pipeline model.
     - serious
     - The entry is freed on the tag write, which keeps the window to one
       cycle.
     - ``make model`` (the late change holds, and the variant freed at the
       read still shows the duplicate), ``test=dupfill``

Rows 14 to 19 were added after the plan's review and have not had an
independent review.
