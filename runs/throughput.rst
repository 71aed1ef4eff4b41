Throughput of the sustained workload
====================================

The workload case runs four slots of four solves each over eight steps, and
the testbench prints BUSY_CYCLES divided by SOLVES. These runs are RTL
simulations in Verilator of the testbench's workload run, with the model's
cycle-by-cycle timing estimate beside them.

First schedule
--------------

The first compiled transformer schedule had 225 ops in 78 words at four lanes,
but its critical path for one slot alone was 326 cycles against a dependency
chain of 169. The step was latency-bound: the issue pipeline issued a word in
only about 70% of the cycles, and the first NORTON packets of the workload
missed the 1,600-cycle deadline.

::

    NORTON packet of slot 0, tag 1, arrived 1844 cycles after its strobe,
    over the deadline of 1600

Fix
---

The list scheduler of the compiler now takes single ops by remaining path
length instead of whole words, orders the nodes by minimum degree with a
depth tie-break (elimination tree 6 levels instead of 7), keeps both pivot
reciprocals busy, and puts the saturable flux captures first. The issue
choice was also offset by slot, so that the end waits of the slots do not
line up; the offset was set from the timing estimate, which agrees with the
RTL to the cycle.

=========================  =======  =====  ==========  ==================  =============
Schedule                   Lanes    Words  Path (cy)   Cycles per solve    Worst NORTON
=========================  =======  =====  ==========  ==================  =============
first                      4        78     326         110 to 123          1,844 (miss)
list scheduler by op       4        71     203         84.59               1,366
three lanes, offset 16     3        89     242         99.16               1,599
=========================  =======  =====  ==========  ==================  =============

At three lanes (the lane count chosen from the trial synthesis) the figure is
99.16 cycles per solve, or 297 lane cycles against the limit of 384. The
workload's step is scaled to 2,134 cycles at three lanes, as the requirement
scales throughput with the lane count; the worst NORTON packet left 1,599
cycles after its strobe.

Offset of the issue choice, at three lanes (estimate and RTL equal):

========  ==================  =============
Offset    Cycles per solve    Worst NORTON
========  ==================  =============
0         109.34              1,762
8         102.00              1,644
16        99.16               1,599
24        99.41               1,603
32        100.09              1,614
========  ==================  =============

Not checked: the workload at four lanes with the three-lane offset, and any
workload with realistic single-solve steps beyond the single_step and
saturation cases.

Four lanes (release 2.0)
------------------------

The release 2.0 derivative sets DEFAULT_LANES to 4 and keeps SLOT_STAGGER at
16. At four lanes the workload case strobes its slots 1,600 cycles apart, and
1,600 cycles is also the NORTON deadline that the case sets. Decoding the
regenerated workload case gives that spacing between each strobe and the next.

The offset was swept again from 0 to 34 words a slot, in steps of one, on
copies of the derivative's sources. The estimate is the model's cycle-by-cycle
timing of the workload case and of the testbench's issue_order run, made by
scripts/l4_offsets.py. The RTL figures come from the --confirm
runs of the same script, which regenerate the cases in the copy and run the
testbench's workload and issue_order runs through the sign-off bench. The
estimate and the RTL agree to the cycle in every figure of the table.

======  =====  ==========  ================  ================  ================
Offset  Words  Four slots  Cycles a solve    Latest NORTON     Issue-order gap
               without     (estimate, RTL)   packet            (estimate, RTL)
               restamps                      (estimate, RTL)
               (estimate)
======  =====  ==========  ================  ================  ================
0       74     1,510       95.81, not run    1,545, not run    22, not run
4       71     1,365       86.75, 86.75      1,400, 1,400      22, 22
8       71     1,321       84.00, 84.00      1,356, 1,356      25, 25
12      71     1,300       82.69, 82.69      1,335, 1,335      37, 37
16      71     1,276       81.22, 81.22      1,312, 1,312      49, 49
20      71     1,284       81.72, 81.72      1,320, 1,320      61, 61
24      71     1,330       84.59, 84.59      1,366, 1,366      73, 73
28      71     1,318       83.84, 83.84      1,354, 1,354      85, 85
32      71     1,353       86.03, 86.03      1,389, 1,389      97, 97
33      71     1,355       86.16, not run    1,391, not run    100, not run
34      71     1,364       86.72, 86.72      1,400, 1,400      103, 103 (fail)
======  =====  ==========  ================  ================  ================

At offset 0 the case generator refuses the workload case, because the
estimate brings the NORTON packet of slot 3, step 1, in 1,545 cycles after
its strobe, less than 100 cycles before the deadline. No RTL run was made
there. The offsets between the rows were estimated only. Of these, 17 (81.34
cycles a solve) and 14 (81.50) come closest to 16.

The issue-order gap is the widest spacing of neighbouring slot ends when the
four slots start the 200-word schedule together. From offset 8 upwards it is
three times the offset plus one cycle, so 33 is the largest offset that keeps
it within the testbench's 100 cycles. The RTL run at 34 fails as expected:

::

    issue order, four slots together: NORTON packets 666, 769, 838 and 907 cycles after the strobe
    BENCH FAIL issue order, four slots together: slot 1 ended 103 cycles after slot 0, not within 1 to 100

SLOT_STAGGER stays at 16, because 16 gives the shortest estimated workload
step at four lanes, as it did at three. It is also the shortest on the RTL of
the offsets that were run. Its workload takes 10,396 busy cycles for 128
solves, which is 81.22 cycles a solve, or 325 lane cycles against the limit
of 384, and within the goal of 96 cycles. The latest NORTON packet leaves
1,312 cycles after its strobe, 288 cycles inside the deadline. Its
issue_order run passes with a gap of 49 cycles.

============================================  ======================================
Run at offset 16 (RTL)                        Result
============================================  ======================================
workload, FIGURE lanes                        4
workload, FIGURE cycles_per_solve             81.22
workload, worst NORTON latency                1,312 cycles
issue_order, four slots together              774, 823, 856 and 889 cycles
issue_order, slot 3 strobed 100 cycles late   slots 0 to 2 at 647, 680 and 713,
                                              slot 3 at 275 cycles
issue_order, slot 3 strobed 250 cycles late   slot 3 at 425 cycles
============================================  ======================================

You can repeat the sweep with ``python3 scripts/l4_offsets.py`` after
``make l4_src``, and an RTL run at one offset with ``--confirm N``.

Not checked: the estimate of the late start in issue_order takes slot 3's
strobe 55 cycles after the delay, as read from the RTL run at 16, so it is
not an independent prediction of that part (at offset 4 the RTL ended slot 3
one cycle earlier than the estimate). Only the workload and issue_order runs
were made at offsets other than 16. The whole testbench, coverage and
mutants were run at 16 alone, and no offset was tried in gate-level
simulation or in a layout.
