Scan chains and the shift and reset simulations
===============================================

The three-lane RTL was taken through the flow to global placement, the new
stitching stage, and a copy of the detailed placement script that reads the
stitched database (the stage script itself still reads the globally placed
one). The clock tree stage was then run once on that result. All runs used
four threads.

Chains
------

=========  ======  ==========  =============
Clock      Chains  Length      Scan wire
=========  ======  ==========  =============
clk_core   14      961 to 964  22,750 um
clk_link   2       632, 633    2,746 um
=========  ======  ==========  =============

All 14,744 scan flip-flops are in a chain, and all 14,893 SE pins (149 of them
on clock gates) trace back to scan_en. The wire figure adds the Manhattan
distances between cell centres and to the scan pins. From the stage log::

    scan_stitch: chain 2 ends on u_norton_out.g_store[0].g_word[22]$_DFF_P_ instead of a synchronizer stage
    scan_stitch: 24 synchronizers kept whole
    scan_stitch: clk_core 14 chains of 961 to 964 flip-flops
    scan_stitch: clk_link 2 chains of 632 to 633 flip-flops

Stitching after the timing-driven placement costs wire and some slack, since
each QN gains the load of the next SI.

=============================  ==============  ==============
Detailed placement             Without chains  With chains
=============================  ==============  ==============
legalized HPWL                 455,852 um      478,473 um
buffers added by repair        13              34
clk_core worst setup           +65.7 ps        +50.0 ps
clk_link worst setup           +266.3 ps       +223.9 ps
total negative slack           0               0
=============================  ==============  ==============

Shift simulation
----------------

Every chain passed as many bits as it holds, with no mismatch and no X, on
the stitched netlist and again after the clock tree stage::

    scan_sim: chain 2 964 bits compared, 0 wrong, 0 X
    scan_sim: chain 14 633 bits compared, 0 wrong, 0 X

The run still fails, because link_tx_valid and link_rx_credit do not stay at 0
while test_mode is 1::

    scan_sim: at 13.0 ns link_tx_valid is x and link_rx_credit is x under test_mode
    scan_sim: link_tx_valid or link_rx_credit was not 0 in 1613 link cycles under test_mode

The cause is in the link port. test_mode gates credit_send and flit_send
ahead of the two boundary registers, and in shift those registers take SI
instead, so the ports show the shifted pattern. The fix is to gate the two
outputs after their registers, or to keep those two flip-flops out of the
chains with SE held at 0. Neither is made here.

With the SI pin of flip-flop 100 of chain 3 left open in a copy of the
netlist (``make scan_sim_fault``), chain 3 failed and the other 15 passed::

    scan_sim: chain 3 963 bits compared, 0 wrong, 963 X

The stitching stage itself stopped on a database in which one clock gate's
SE was left open::

    scan_stitch: FAIL clock gate g_lane[0].u_lane.g_lane_reg[0].u_entry_gate.u_icg has its test enable from undriven, not scan_en

Reset check
-----------

The RTL and synth.v both passed. No control output was X from 32 ns into the
64 ns reset on, and the ID register read back as 5846_4D45_0001_0403::

    xcheck: 2090 link cycles checked, 17 credits, 2 flits received
    xcheck: PASS

With the reset of the transmit credit count removed from a copy of the link
port (``make xcheck_fault``), link_tx_valid went X once the STATUS reply was
queued::

    xcheck: at 143.30 ns link_tx_valid is x and link_rx_credit is 0

Open points
-----------

- flow/detail_place.tcl still loads global_place, so placed.v and the later
  stages carry no chains until it loads stitched.
- The equivalence job compares scan_out, which the chains now drive, so it
  will fail on any stitched netlist until scan_out is taken off both sides.
- With the shift constraints after the trial clock tree, 83 endpoints missed
  hold by the placement estimate, all on paths from input ports: 16 first SI
  pins fed from scan_in (worst -200 ps) and 67 link input registers. No hop
  from a QN to the next SI missed. Hold repair runs in functional mode only.
- Neither simulation has timing, and no ATPG pattern was run.
