Trial synthesis and the lane count
==================================

The first synthesis of the full RTL, at the slow corner with the approved
cells (LVT first, RVT and SLVT allowed), every register kept, and the
1,250 ps and 1,000 ps clocks, set the lane count. The project takes the lane
count (three or four) whose cell count comes nearest the 50,000-cell
estimate.

.. csv-table::
   :header: LANES, Cells, Flip-flops, "Cell area (um2, no macros)", Commit

   4, "75,699", "16,220", "10,991", 40514df
   3, "65,850", "14,744", "9,604", e065160

Three lanes come nearest the estimate, and the requirement allows three to
five. The throughput limit scales with the lane count (384 lane cycles a
solve, so 128 cycles at three lanes), and the workload measures 99.16 cycles
at three lanes (runs/throughput.rst). LANES is therefore 3.

Both counts are above the 50,000-cell estimate and the plan's 58,000. The
largest units are the five FP32 fused multiply-adds (about 4,400 cells each,
one in each lane and one in the history unit), the pivot reciprocal (5,600,
a two-bit-a-step division), the link port (7,500, mostly its two 16-entry
FIFOs) and the packet control (5,900, of which the 15-word reply buffer is
960 flip-flops). The lock's ceiling is 100,000 cells.
