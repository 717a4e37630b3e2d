Directed tests for the surviving mutants
========================================

The mutant draw of each level was run again with
``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants`` after the
bench gained directed cases for every survivor of run 012 that a test can
reach. The tag's draw had changed with its clock gate enables, so its first
figure below is the new draw run against the bench of run 012.

===========  =================  =================  ==================
Level        Before             After, all         After, control
===========  =================  =================  ==================
tc_tag       21 of 30 (70%)     27 of 30 (90%)     19 of 20 (95%)
tc_bank      26 of 30 (86.7%)   28 of 30 (93.3%)   20 of 20 (100%)
mardan_tc    30 of 30           30 of 30 (100%)    20 of 20 (100%)
===========  =================  =================  ==================

The new cases, each folded into the run whose theme it shares:

- ``full`` fills all 48 table entries from one unit with complementary tags
  in two rounds, and the other unit must merge with each line. It also checks
  that exactly 70 quads are taken behind a held miss (64 in the tag-ahead FIFO
  with its head, 4 in the T1 ring and 2 in the edge buffer), and repeats the
  full bank queues with complemented data.
- ``ways`` holds one dispatched hit in each of the 16 slot copies, and the
  other unit must replace the way beside each held way. A second case holds
  the only unreferenced way of a set, and the other unit's miss must wait.
- ``core_reset`` and ``invalidate`` first make all 512 ways valid, and every
  line must miss exactly once afterwards. ``core_reset`` also checks that unit
  0 wins the first allocation conflict after each reset, and resets a second
  time while fills of unit 1 complete.
- ``invalidate`` sweeps a lone held hit across the cycle in which the
  invalidate write takes effect. A request taken after the write response
  must return after that hit.
- ``dupfill`` sweeps the allocating unit's own next quad across its fill
  completion, and that unit must never fetch the line again.
- ``conflict`` now fails below a share of 45% per unit and ``workload`` below
  1.2 quads per cycle. Both figures were only printed before, so two arbiter
  faults of the bank measured 0% and passed.

Six survivors remain, and no input that the specification allows reaches
them. Two tag mutants and one bank mutant lose a reset whose value the second
cycle of reset restores, since every reset is held for at least two cycles
inside the partitions. The tag's ``fifo_room`` mutant counts the head as always
valid, which differs only when the head is empty with 63 quads behind it, and
the head reloads in the cycle in which it dispatches while the body holds more
than one quad. The tag's ``macro_enable[1]`` stuck at 1 and the bank's pair-0
macro enable only add reads whose data is never used. The twelve runs took
4.8 s in each level's bench. No test failed on the RTL.
