Floorplan of the four-lane derivative
=====================================

The derivative keeps the macro placement of release 1.0, scaled to its own
core by flow/macros.tcl: the history banks in the north-west corner, the
curve memories west of centre, the schedule memory on the east edge, and the
factor bank pairs at the middle of the south and north core edges. The plan
then asks for the lanes to be paired, two beside each factor pair, with the
crossbar and broadcast in the middle band between the pairs and the pivot
reciprocal at the centre of its four sinks. These runs tried to hold that
arrangement with placement guides, and compared each with the placement that
the timing- and routability-driven placer finds on its own.

All runs are on the provisional core of 222.912 x 149.04 um, at the slow
corner with scan flip-flops, clock gates, 5% derates and the locked
uncertainties, with ideal clocks at placement. The trials with guides ran at
4 threads from uncommitted scripts and are kept only as this record.

Guides
------

A guide is a placement region around the cells of one or more units, the
unit of each cell taken from the synthesized netlist by the rule of the unit
picture. The boxes, in um from the core's lower left corner, were lanes 0
and 2 at 88 to 143 and 143 to 198 in x and 0 to 55 in y, lanes 1 and 3 over
the same x at 94 to 149 in y, the reciprocal at 123 to 163 by 55 to 94, and
the crossbar in two boxes beside it in the same band, each box 44% to 56%
full.

========================================================  ============  ======================
Run                                                       Placed WNS    Global route
========================================================  ============  ======================
no guides (kept)                                          +80.5 ps      no overflow
lane and reciprocal registers only, spread again          +54.6 ps      not run
the same, registers held while the rest spread            -238.9 ps     not run
every cell of the units, in boxes                         +26.6 ps      210 edges, 224 tracks
the same, then spread again without the boxes             +32.6 ps      29 edges
the same, reciprocal box 48 um wide, density 0.50         +49.5 ps      21 edges
the same, density 0.45                                    +17.9 ps      16 edges
lanes and reciprocal only, crossbar free, spread again    -53.8 ps      26 edges
========================================================  ============  ======================

With the registers alone in boxes, their logic was placed outside them and
pulled the reciprocal west, toward the host's read view in the packet
controller. With every cell in boxes the arrangement is exactly the planned
one, but the crossbar's operand and result buses to the four lanes must
cross the box edges, and global routing overflows along them, worst at the
reciprocal box's edges and between lanes 1 and 3::

    [INFO GRT-9010] 210 gcell edges exceed the adjusted capacity by 224 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (142.5, 110.6) (144.8, 112.9) um: 114% of what detailed routing can fill; 6.8% of the die is above 100%.

Spreading again from the guided places, and lower target densities, took
the overflow down to 16 edges but not to none, and cost 31 to 63 ps of
placed slack against the run without guides. The global route stage stops
on any edge over its adjusted capacity, so none of the guided runs could go
on to routing.

Kept
----

The first full pass uses no guides. The placer puts lanes 0, 1 and 3 beside
the north factor pair and lane 2 with the reciprocal beside the south pair,
and spreads the crossbar through the middle band east of the factor column.
That placement met timing at every stage and routed without overflow, so the
pairing of two lanes to each factor pair and the central reciprocal stay
open: four well-founded attempts missed them, and the limit is the
crossbar's wiring across the guide boxes. The crossbar connects every lane
to every bank, so the pairing costs nothing in function.

Timing of the named risks at placement (make l4_risk_report, worst path of
each group):

======================  ===========  ==================================================
Group                   Slack        Path
======================  ===========  ==================================================
reciprocal              +89.8 ps     inside the reciprocal, fraction to remainder
broadcast to lanes      +636.4 ps    reciprocal tracking to a lane's operand keep
schedule to lanes       +735.9 ps    schedule memory read to a lane's op register
schedule to crossbar    +737.1 ps    schedule memory read to the crossbar's op register
into curve search       +283.8 ps    write bus capture to the breakpoint address
curve search out        +185.2 ps    curve bounds to a sequencer non-convergence count
======================  ===========  ==================================================

The worst path of the design at placement is inside a lane's FMA, from the
aligned addend of stage 2 to the leading-zero count of stage 3 (+80.5 ps),
as in release 1.0. No named risk is short at placement, so the derivative
patch holds no timing change.
