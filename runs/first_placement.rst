First placement
===============

The first pass of the flow took the three-lane RTL through synthesis,
floorplan, macro placement from the data flow, pins, power grid, scan flop
swap, global placement and detailed placement with repair, and timed it at the
slow corner with 5% derates, the locked uncertainties and ideal clocks.

======================  ==========================================
Figure                  Value
======================  ==========================================
Instances placed        73,982
Core                    205.200 x 136.080 um
Utilization             57.7% (target 56%)
SLVT share              5.5%
Banned instances        0
clk_core worst setup    +65.7 ps
clk_link worst setup    +266.3 ps
Total negative slack    0
clk_link worst hold     -10.0 ps, ideal clocks
======================  ==========================================

The worst clk_core path is inside a lane's FMA, from the aligned addend of
stage 2 to the leading-zero count of stage 3::

    Startpoint: g_lane[2].u_lane.u_fma.stage2_addend[2]$_DFFE_PP_
    Endpoint: g_lane[2].u_lane.u_fma.stage3_leading_zeros[1]$_DFFE_PP_
                                  65.7   slack (MET)

The worst clk_link path runs from the transmit FIFO's read pointer to the
credit counter. The hold miss is a link input straight into its boundary
flip-flop with ideal clocks, which the clock tree and hold repair will
change.

The outline was sized from the synthesized area at 56%, and the scan flop
swap and repair then added about 12% of cell area, so utilization after
placement is 57.7%. The frozen outline is derived from the routed design.

Not run: clock trees, hold repair, scan stitching, routing.
