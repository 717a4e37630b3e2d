Bank ECO, budgets after routing, and the tag's route
====================================================

Bank
----

The routed bank of run 017 went through the ECO stage (``make eco-tc_bank``,
variant ``closed``). With the flow's extracted parasitics the repair resized
24 cells, added 117 hold buffers and a buffer at each ``scan_out`` port, and
498 changed nets were routed again to no violation. The level then stood at
-26.8 ps on ``rq*_pop`` (13 endpoints) and -21.9 ps on ``fill_valid`` (74
endpoints) in the functional mode, because re-routing the repaired nets gave
them other parasitics than the repair had seen. These are the ports whose
capturing registers lie farthest from their pins, so the bank's side of them
was raised by 32 ps (input delays of 560 ps on the pops and 420 ps on the fill
inputs), which the top's shares still cover.

A second whole run of ``signoff`` on that layout with the new budgets passed
``slack`` in every mode and corner, and failed ``structure`` and
``electrical`` on the port buffers: where the port's net carried the port's
own name, the written netlist showed the buffer driving its own input (three
loops, three nets with two drivers), and one buffer placed at its port left a
long net at its input (377 ps of slew against 320 ps). The ECO now moves the
port's name to the new net and places each buffer beside its driver, and the
stitch script buffers ``scan_out`` itself. The run was stopped when its layout
was replaced by the second ECO round.

The second round, from the same routed bank with both fixes, resized 17 cells,
added the same 117 hold buffers and the four port buffers, and routed 482
changed nets to no violation. Its whole ``signoff`` run passed ``structure``,
``rtl``, ``equiv``, ``routing``, ``lvs``, ``crossings``, ``sdc`` and the bench
on the new layout, and missed by little::

    FAIL  electrical   fail slew/func/SS: 1 pins over; worst eco_port_buffer_scan_out_1_/Y 0.3356 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.015538 ns, rq1_pop to u_return_queue1/entry_data[563]/D; 7 of 6024 endpoints miss
    FAIL  clocks       fail slew/func/TT: 60.428 ps (at most 60), u_return_queue1/entry_data[894]/CLK

Gate simulation from random starts, coverage, mutants, DRC, power and IR drop
passed as well, so the run ended with 24 checks passed and failed only on
``slack``, ``clocks``, ``electrical`` and ``record``.

=====================================  ==============
Figure (second ECO round)              Value
=====================================  ==============
setup slack, func, SS                  -15.5 ps
hold slack, worst                      +7.3 ps
clock latency, skew, port skew         241, 49.3, 36.0 ps
clock slew                             60.4 ps
cells placed, utilisation              19,276, 55.7%
power (workload)                       36.9 mW
static IR drop                         0.30%
router violations                      0
=====================================  ==============

Re-routing the repaired nets moved the pop paths again, by 15.5 ps against the
first round's pass. The port buffer beside its driver now drives the long wire
to the port alone, which the repair before routing did not see. These misses
stand in ``signoff/pending`` with their figures. The scan shift simulation
passed on this layout (four chains of 684 flops) and the floorplan check too
(55.7% utilization, 34.6% SLVT cells).

Tag
---

The tag (commit 9a5f03f RTL, with the registered idle term, 50,683 cells at
synthesis) was placed at 53% utilization with no setup miss in the flow's own
mode after repair (the functional mode was not reported at placement; the RTL
of commit 0dae4b6 placed at -4.2 ps there), and met setup after its tree (+0.018 ps, 4,137 hold buffers, setup skew 183 ps) and after global
routing (+0.042 ps, no overflow, 32% of the tracks). Its detailed routing ran
for an hour on six threads beside the top's and the bank's runs and a CI
rehearsal, and was killed by the kernel when the machine ran out of memory
(17.6 GB for the router). It was started again from its global route on eight
threads and stopped after 20 minutes, at 30% of its first pass with 4,925
violations, to leave the machine to the checks of this landing. The tag has no
routed database yet, and the top was stopped in its global route (run 019), so
neither has had a sign-off run.
