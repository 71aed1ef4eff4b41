Frozen outline of the four-lane derivative
==========================================

The derivative's RTL is frozen at commit f9aa178, whose first full pass
called for no RTL change (First full pass of the four-lane derivative). Its
routed design held 13,559 um2 of cells and taps and 4,869 um2 of macros, and
at 56% and 3:2 that gives the frozen core of 222.048 x 149.04 um, die
226.368 x 153.36 um (34,715.8 um2), as doc/plan.rst (Release 2.0) derives.
This pass runs the frozen RTL on the frozen outline, from commit 13dfc94,
which changes only the core width in flow/l4.mk (0.864 um narrower).

======================================  ========================  ========================
Figure                                  Provisional core          Frozen core
                                        (commit f9aa178)          (commit 13dfc94)
======================================  ========================  ========================
core                                    222.912 x 149.040 um      222.048 x 149.040 um
placed, worst setup at SS               +80.5 ps                  +65.5 ps
named risks at placement                +89.8 ps or more          +109.1 ps or more
global route                            no overflow               no overflow
detailed route                          0 violations              0 violations
routed utilization (floorplan check)    55.5%                     55.8% (window 55.0% to
                                                                  57.0%)
setup slack, func, SS / TT / FF         +45.4 / +366.6 / +412.1   +61.1 / +386.0 / +427.1
                                        ps                        ps
setup slack, shift, SS                  +4.12 ns                  +4.18 ns
hold slack, SS / TT / FF                +26.6 / +12.6 / +5.5 ps   +27.4 / +14.9 / +9.3 ps
clock skew, latency (clk_core, SS)      27.3 ps, 244.8 ps         31.0 ps, 257.0 ps
clock pin slew                          26.9 ps                   24.5 ps
placed cells                            86,794, 13,436 um2        87,140, 13,466 um2
wire length, vias                       696 mm, 961,954           699 mm, 966,036
static IR drop, VDD / VSS               2.21% / 2.26%             2.21% / 2.26%
power                                   106.0 mW                  106.3 mW
SLVT share                              3.5%                      4.3%
======================================  ========================  ========================

The figures of the frozen-outline pass are from its first whole sign-off
(``make l4_signoff SIGNOFF_ARGS=--record``), which wrote them to
runs/signoff.csv in place of those of the first full pass. The routed
utilization lies inside the floorplan check's window, so the outline holds
the frozen RTL with 0.8 points to spare below 57%.

That run passed 28 checks and failed the faults check, because the
planted fault's command (the reset check of the final netlist) found no
final.v in the sign-off's copy of the project, which leaves out built files
over 1 MB::

    ERROR faults       0 of 1 items passed, 2 s
            error three_lane_identity: the command fails without the fault: make[1]: *** [flow/l4.mk:73: l4_xcheck_as_built] Error 1

The fault now names the netlist in its needs, and ``--only faults`` then
passed 1 of 1: the reset check caught the three-lane identity value on the
derivative's RTL (``xcheck: ID reads 58464d4500020404, expected
58464d4500020403``).

The whole sign-off then ran again on the same layout from commit 89a514a,
whose runs/signoff.csv holds the figures recorded above, and passed every
check, with the project's own checks of the routed design::

    PASS  gatesim      24 of 24 items passed, 1141 s
    PASS  drc          3 of 3 items passed, 1315 s
    PASS  ir           2 of 2 items passed, 1373 s
    PASS  mutants      2 of 2 items passed, 1448 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 10 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xfmr_engine_l4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    count_banned: build/l4/flow/final.v: 549183 instances, 0 banned, other masters: fakeram_256x64 2, fakeregfile_64x64 4, fakeregfile_128x64 4, fakeram_256x128 1
    slvt_share: build/l4/flow/final.v: 3746 of 87140 logic instances are SLVT, 4.3% (limit 25.0%)
    check_floorplan: 0 failures
    scan_sim: PASS, 16 chains
    xcheck: PASS

It took 27.6 minutes on 8 cores, with the scan and reset simulations.

Not run or not judged: the DRC deck covered 74 of the die's 368 windows, and
the memories' paths rest on typical-only timing views (estimates). The locked
limits do not yet hold the derivative's die area as a goal.
