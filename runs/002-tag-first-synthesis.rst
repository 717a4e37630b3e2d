Tag partition at its first syntheses
====================================

The tag partition was synthesized three times while its RTL was being
completed, each time with the same settings as the bank (hierarchical
synthesis, no adder map, ``-noabc``). Every count is far above the plan's
22,000 cells, and the first two are above the ceiling of 44,000.

======  =======  =====  ============  ==========================================
Run     Cells    Flops  Area um2      RTL
======  =======  =====  ============  ==========================================
1       72,201   6,763  8,009         first complete version
2       63,030   6,299  7,722 (scan)  later revision
3       50,080   6,299  6,604 (scan)  later revision, with 351 ICGx1 gates
======  =======  =====  ============  ==========================================

The counts leave out the four macros. Area is the cell area, counted with scan
twins from the second run on. In the first run the modules took these shares::

    tc_tag_state     21,995 cells   2,438 um2
    tc_tag_lookup    12,093 cells   1,309 um2   (each unit)
    tc_tag_table     10,829 cells   1,294 um2
    tc_tag_queue      5,334 cells     628 um2   (each unit)

The state holds 512 valid bits, 512 pending bits and 1,536 counter bits in
flip-flops, with their update logic for two units, so it alone holds 2,560 of
the flops.

At 50,080 cells the generator sized the tag at 103.4 x 189.5 um for 52%, and
the top's bank columns (two banks of 90.7 um and one channel) leave only 1.7 um
of corridor above and below it. The plan's outline of 84 x 154 um holds
3,150 um2 of cells at 52%, about 24,000 cells of the present mix. The counts
were passed to the RTL owners, since no flow setting removes flops.

At the floorplan stage, with ideal wires, the tag missed the period by 342 ps
on 2,575 endpoints, the worst in the miss-merge table's own update::

       0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -342.221 | -36577.8 | -339228.1 | 2575 | u_table/g_entry\[0\].way\[0\]$_DFF_P_/D
    final |  0 | 439 | 0 | 0 | 141 | +0.1% | -295.219 | -9598.4 | -127860.8 | 1237 | g_unit\[0\].u_front/g_entry\[0\].u_gate/u_icg/SE

The last endpoint is the test enable of a clock gate, which the flow leaves
free and which had no buffer tree yet. The placed figures are in the tag's
placement run.
