Global and detailed routing
===========================

Signals are routed on M2 to M7 and clocks on M4 to M7. The global route
stage stops on any gcell edge over its adjusted capacity, and the detailed
route stage stops on any violation that the router's checker finds afresh on
the final wires. These runs decided the layer adjustments, a strip kept free
of M5 at each memory pin edge, and a repair on extracted wires after routing.

Overflow at global route
------------------------

The first global route, with an adjustment of 0.25 on every layer, ended
with overflow on M6 alone, all of it at the pin edges of the factor banks::

    M6              458008        145326           31.73%             1 /  0 / 26
    [INFO GRT-9010] 26 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.

The congestion markers sit on the gcells that straddle the west edge of the
west factor column and the east edge of the east column, over the lower
banks most. Nets that cross the factor block from east to west can only use
M6 there: the banks obstruct M1 to M4, M5 and M7 run north to south, and
signals stay below M8. The M6 straps and the macro grid's feeds take part of
those tracks, so M6 is the only layer short at the block.

A band of 3 um kept free of cells beside the factor banks' pin edges was
tried first, to give the pin wires room to fan out. It moved the crowding
8 um outward and made it worse (30 edges). The band was taken out again. The
adjustments were then set from the congestion map: the horizontal layers that
carry the crossing, M4 and M6, were eased to 0.15 and 0.10, and the others
kept 0.25 (M1 0.5).

=============================================  ===================
Run                                            Overflow (edges)
=============================================  ===================
0.25 on M2 to M7                               26 (M6)
the same, cells kept 3 um off the pin edges    30 (27 on M6)
M6 0.15                                        9 (M4 2, M6 7)
M4 0.15, M6 0.10 (kept)                        0
M4 0.10, M6 0.05                               1
M2 and M7 0.30                                 1
hold margin 10 ps at the clock tree stage      2
=============================================  ===================

The margin is thin. A hold margin of 10 ps at the clock tree stage added 600
buffers and brought back two overflowing edges, so the clock tree stage
keeps 5 ps, and the 10 ps margin is applied at global route, where the
buffers are routed incrementally. The congestion report is in
build/flow/reports/congestion.rpt and stays empty for the kept settings.

Violations at detailed route
----------------------------

The first detailed route with the kept adjustments did not close::

    [WARNING DRT-9910] 872 violations are left after 5 rounds; this layout does not close.
    37 at ( 96.28 38.93 ) - ( 96.48 40.45 ): more nets than tracks

830 of the 872 lay on the west pin edge of the west factor banks (x = 96.38
um), mostly shorts and spacing faults on M4 and M5. That edge stands on the
0.048 um grid, so one M5 track runs over the column of pins, and the router
reached many pins from that one track. The east edge of the east column is
off that grid, its pins are reached along their M4 tracks, and it had 34
faults. The global route stage therefore puts an M5 obstruction of 0.1 um on
either side of every memory pin edge, which the detailed route stage removes
once the wires are done. The next route closed with no violation and no
antenna fault.

Hold after routing
------------------

Hold was met with 10 ps at global route, but the extracted wires took it to
-0.1 ps at FF, on the scan input of a lane register straight from its port::

    [INFO RCX-0910] Routed: setup slack 30.274, total 0.000, hold slack -0.104, pins at or over limits 0.
    [INFO RCX-0911] Round 1 kept: setup slack 30.507, total 0.000, hold slack 9.520, pins at or over limits 0.

The detailed route stage now repairs setup and hold on the extracted wires
with a margin of 5 ps, and routes the changes again. One round added 394 hold
buffers, and the router again ended with no violation.

Routing at the frozen outline
-----------------------------

At the frozen outline (212.544 x 140.4 um) with the reinforced power grid
(runs/ir_drop.rst), global routing no longer closed. Each trial ended with one
or two edges over the adjusted capacity, always on M6 over the factor banks or
at their pin edges::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    comment: capacity:8 usage:9 congestion:1
    bbox = (115.7100, 63.8400) - (116.2800, 64.4100) on Layer -

The nets on the overflowing edges were logic nets crossing the block from
east to west, not the banks' own pin nets. A picture of the failing routed
trial showed M6 filled on nearly every track over the east banks. The factor
block stood 71 um high in the middle of the core, and M6 was the only
horizontal layer over it. The M6 adjustment of 0.10 cut each gcell of 8.9
tracks to 8. The trial with no M6 adjustment routed globally but left seven
violations at the east pin edge after detailed routing, and further router
calls from those wires did not remove them.

The factor block was then split into its two pairs with a channel of 16 um
between them (FACTOR_GAP), in which the crossing nets get M2, M4 and M6 and
the cells beside the banks' pin edges have room. With the channel and no M6
adjustment, M6 over the macros carries no cell pins, so nothing needs to be
held back there.

=================================================  ================  ==========
Trial                                              Overflow (edges)  Router
                                                                     violations
=================================================  ================  ==========
first grid, kept settings                          2 (M2, M6)
new grid, kept settings                            2 (M6)
M6 0.05                                            2
M6 0.05, M2 0.20                                   2
every stack gap 8 um                               1
factor block 0.288 um west                         1
M6 0                                               0                 7
M6 straps over the macros 0.16 um wide             1
factor gap 12 um                                   1
factor gap 16 um                                   1
factor gap 16 um, M6 0 (kept)                      0                 0
=================================================  ================  ==========

The kept trial reached the routed database with +32.2 ps of setup slack at
SS and +7.5 ps of hold at FF on extracted wires, and detailed routing took
20 seconds, against several minutes for the trials that did not close.

Routing margin over the factor banks
------------------------------------

With the factor block in the middle of the core, global routing closed only
with M6 unadjusted and M4 at 0.15, so an ECO of a few hundred cells would
likely overflow there. scripts/track_usage.py reads a routed DEF, sums the
signal wire of each layer over the factor banks and over a fixed window (the
old factor block, x 100.1 to 116.8 um and y 30.8 to 114.0 um), divides it by
the tracks of the layer there, and lists the nets whose wires cross the
window from west to east, each by the unit of most of its cells
(scripts/cell_units.py). Power straps are not counted. On the old layout,
rebuilt from commit 40a1b01 with the same figures as the signed-off one::

    region                                  M2      M3      M4      M5      M6      M7
    banks                                 0.0%    0.0%    0.0%   16.3%   48.9%    5.4%
    window 100.1 30.8 116.8 114.0         6.0%    5.4%   12.2%   18.8%   50.4%    6.0%
    nets crossing the window from west to east: 541

Of the 541 crossing nets, 287 belong to the crossbar (bank read data, the
reciprocal broadcast and the lane result buses), 72 to pkt_ctrl (restamp
and program data), 61 to the sequencer (schedule word fan-out), 60 to the
curve search and 47 to the lanes. Half the M6 tracks over the banks carried
these nets, and the M6 straps and the banks' own feeds took most of the rest.
The banks block M1 to M4, and M5 and M7 run north to south, so the crossing
had no other layer.

The outline is frozen, so the banks were moved inside it. Three placements
were tried, each judged at global route with every layer adjusted by at least
0.20:

==============================================  ==========  =========  =======  ========
Trial                                           Overflow    Core SS    M6 over  Crossing
                                                (edges)     setup      window   nets
                                                            final, ps
==============================================  ==========  =========  =======  ========
pairs 16 um apart at the centre (before),       0           +40.2      50.4%    541
M4 0.15, M6 0
pairs 48 um apart, M4 and M6 0.20               0           +22.9      31.0%    235
pairs on the south and north core edges,        0           +35.3      25.1%    128
M4 and M6 0.20
the same, with shift mode in the repairs        1 (M3)
the same, placement routability driven,         0           +34.8      24.8%    128
M2 to M7 0.20
the same, setup repair margin 15 ps             0           +67.0      25.1%    130
the same, synchronizer bounds on D pins only    1 (M3)
the same, target density 0.55 (kept)            0           +52.7      25.6%    128
the same, target density 0.50                   0           +45.3
==============================================  ==========  =========  =======  ========

With the pairs on the core edges, the band between them keeps M2, M4 and M6
for the crossing nets, and only the pairs' own pin nets and the lanes' short
nets pass over the banks. The trial with shift mode added to the repairs (see
the plan, section Clocks and resets) left one M3 edge over its capacity at
(160.2, 77.5) um, a local cluster of sequencer cells, from a placement in
which the placer had not entered its routability phase. The kept flow asks
for routability-driven placement explicitly and adjusts every layer from M2
to M7 by 0.20, and it routed with no overflow and no router violation. Its
slack in the flow fell by 5.4 ps from the old layout, on the same logic path
in the pivot reciprocal unit, and the sign-off command's timing of that
layout read +49.4 ps against +55.7 ps before. Setup repair therefore aims
15 ps above zero (SETUP_MARGIN), which brought the flow's slack to +67.0 ps
with no overflow, no router violation and 3.8% SLVT cells.

The constraints then bounded the synchronizers' D pins alone (the plan,
section Clocks and resets), which changed timing-driven placement, and one
vertical gcell edge overflowed again at (156.8, 78.1) um. Its 28 nets were
all short nets of the lanes, 26 of them of lane 1's multiplier, the same
crowded spot that had overflowed in the trial with shift mode. A target
density of 0.55 in place of 0.60 spreads those cells: the first routes then
overflowed on 107 gcell edges against 178 at 0.60, the router needed 3
rounds against 4 to 6, and the final routes had no overflow. The flow's
setup slack came out at +52.7 ps, and at 0.50 at +45.3 ps, so 0.55 is kept.

After the move, on the kept layout (commit 6fd368b)::

    region                                  M2      M3      M4      M5      M6      M7
    banks                                 0.0%    0.0%    0.0%   19.0%    8.5%    9.2%
    window 100.1 30.8 116.8 114.0        16.4%   31.9%   32.0%   44.0%   25.6%   31.0%
    nets crossing the window from west to east: 128

Of the 128 crossing nets, 40 belong to the crossbar and 4 to the pivot
reciprocal, 40 to the curve search, 21 to the sequencer, 10 to pkt_ctrl, 7 to
the lanes and 6 to the clock trees. The window now holds
standard cells, so M2 to M5 carry their local wiring too.

Results
-------

Slack in ps of the kept flow at commit 6fd368b, as each stage reports it
(placement estimates at the clock tree stage, global routes at global route,
extracted wires after), in functional mode:

=============  =========  ========  =========  ========  =========  ========
Stage          Core SS    Core FF   Link SS    Link FF   Overflow   Router
               setup      hold      setup      hold                 DRC
=============  =========  ========  =========  ========  =========  ========
clock tree     +46.3      +5.1      +218.7     +5.5
global route   +41.9      +10.0     +228.4     +10.2     0
routed         +52.7      +9.5      +235.3     +10.5                0
final (fill)   +52.7      +9.5      +235.3     +10.5                0
=============  =========  ========  =========  ========  =========  ========

The total negative slack is 0 at every stage. The final design holds 76,759
logic cells (3.5% of them SLVT, none banned) and 5,070 hold buffers, more
than before because hold is now repaired in shift mode too, and no wire lies
on M1. The sign-off command extracts and times the design itself; its
figures are in runs/signoff.rst.
