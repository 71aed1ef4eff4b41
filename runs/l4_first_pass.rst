First full pass of the four-lane derivative
===========================================

The first full pass took the derivative's sources (release 1.1 with
DEFAULT_LANES = 4) through synthesis, the release flow's layout stages on
the provisional core of 222.912 x 149.04 um, the scan swap and 16 chains,
clock trees, routing, fill and the GDS, and then through a whole sign-off
of xfmr_engine_l4 in both modes with the project's own checks
(``make l4_signoff``).

Synthesis
---------

=================  ============  =============  ===================================
Synthesis          Instances     Flip-flops     Area (cells and macros)
=================  ============  =============  ===================================
release 1.1        65,191        14,809         14,496.3 um2
release 2.0        75,515        16,285         15,866.1 um2
trial, four lanes  75,699        16,220         15,860 um2 (10,991 of cells)
=================  ============  =============  ===================================

The fourth lane adds 10,324 instances, 1,476 flip-flops and 1,370 um2 of
cells, close to the trial synthesis at four lanes, which came before the
overrun counters and the later RTL changes. The clock of 1.25 ns is met by
synthesis's own estimate.

Placement and routing
---------------------

======================================  ========================================
Figure                                  Value
======================================  ========================================
placed, worst setup at SS               +80.5 ps (clk_core, inside lane 3's FMA),
                                        +248.8 ps (clk_link)
named risks at placement                +89.8 ps or more (Floorplan of the
                                        four-lane derivative)
global route                            no overflow
detailed route                          0 violations, 0 antenna violations
routed, flow's own timing               +36.7 ps setup at SS, +6.8 ps hold at FF
routed utilization                      55.5% (13,559 um2 of cells and taps,
                                        4,869 um2 of macros)
======================================  ========================================

Sign-off
--------

The first whole run, from commit fa238d7 (the same design, with only a
comment of the package different), had no recorded figures to compare with,
so it failed on the record check alone, with 28 checks passed. The run that
counts is the second, on commit f9aa178, with ``SIGNOFF_ARGS=--record``,
which wrote the derivative's 15 main figures to runs/signoff.csv under
xfmr_engine_l4, apart from the figures of releases 1.0 and 1.1::

    PASS  equiv        6 of 6 items passed, 220 s
    PASS  slack        36 of 36 items passed, 582 s
    PASS  gatesim      24 of 24 items passed, 1240 s
    PASS  ir           2 of 2 items passed, 1322 s
    PASS  drc          3 of 3 items passed, 1449 s
    PASS  mutants      2 of 2 items passed, 1533 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xfmr_engine_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    count_banned: build/l4/flow/final.v: 553861 instances, 0 banned, other masters: fakeram_256x64 2, fakeregfile_64x64 4, fakeregfile_128x64 4, fakeram_256x128 1
    slvt_share: build/l4/flow/final.v: 3025 of 86794 logic instances are SLVT, 3.5% (limit 25.0%)
    check_floorplan: 0 failures
    scan_sim: PASS, 16 chains
    xcheck: PASS

The run took 29.5 minutes on 8 cores, with the scan and reset simulations.
The two xcheck lines are the reset check on the derivative's RTL and on its
final netlist, with the reset testbench of the derivative's patch.

=============================  ==============================================
Figure                         Value (commit f9aa178)
=============================  ==============================================
setup slack, func              +45.4 ps (SS), +366.6 ps (TT), +412.1 ps (FF)
setup slack, shift             +4.12 ns (SS)
hold slack, func and shift     +26.6 ps (SS), +12.6 ps (TT), +5.5 ps (FF)
clock skew                     27.3 ps
clock latency                  244.8 ps (clk_core, SS)
clock pin slew                 26.9 ps
port skew                      15.7 ps
placed cells                   86,794, 13,436 um2
die                            227.232 x 153.360 um (34,848.3 um2)
core                           222.912 x 149.040 um, utilization 55.5%
wire length                    696 mm, 961,954 vias
router violations              0
DRC                            0 (on 74 of the die's 368 windows; 61,773
                               markers of stock rules not judged)
static IR drop                 2.21% on VDD (14.0 mV), 2.26% on VSS (14.3 mV)
power                          106.0 mW, of which 86.6 mW in the memories
testbench                      12 runs pass on the RTL, and on synth.v and
                               the final netlist from three random starts
                               and from all ones (gatesim, 24 items)
throughput                     81.22 cycles a solve (goal at most 96), lanes
                               4 (goal exactly 4)
coverage                       99.0% of lines, 98.3% of branches
mutants                        28 of 30, and 19 of 20 in control logic
scan chains                    14 of 1,072 or 1,073 on clk_core, 2 of 632
                               or 633 on clk_link; all 16 shift
SLVT share                     3.5% of logic instances
=============================  ==============================================

The three surviving mutants are those of releases 1.0 and 1.1 (the
design review's known weaknesses W1 to W3). Nothing in the run called for an
RTL change, so the derivative's RTL is frozen as it stands at f9aa178.

Not run or not judged: the sign-off command's DRC deck covered 74 of 368
windows, the memories have no layout and their paths rest on typical-only
timing views (estimates), no fault was planted in this run, and no hand-off
view of the derivative was written.
