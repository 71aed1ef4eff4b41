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
