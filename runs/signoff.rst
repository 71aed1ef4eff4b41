Whole sign-off
==============

``make signoff SIGNOFF_ARGS=--record`` rebuilds what has changed up to the
GDS, runs every check of the sign-off command in both modes (func and shift)
and at the SS, TT and FF corners, and then the project's own checks of the
routed design. Three whole runs have been made. The third, at commit
1a62bc1, is signed off::

    PASS  rtl          6 of 6 items passed, 380 s
    PASS  electrical   13 of 13 items passed, 405 s
    PASS  slack        36 of 36 items passed, 408 s
    PASS  sdc          21 of 21 items passed, 930 s
    PASS  ir           2 of 2 items passed, 999 s
    PASS  drc          3 of 3 items passed, 1061 s
    SIGNOFF PASS xfmr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 21 minutes on 8 cores, the scan and reset simulations
included. Its figures are recorded in runs/signoff.csv.

A fourth run repeated it from a clean clone of commit b4569cb, with an empty
HOME, from synthesis to the GDS. It rebuilt synth.v and final.def byte for
byte identical to those of the third run, and ended in SIGNOFF PASS with 28
checks passed, its record check included (18 figures within 2% of
runs/signoff.csv), and with every project check passing, in 22 minutes in
all. The lock check had nothing to compare there, since the clone had no
lock folder beside it.

=============================  ==============================================
Figure                         Value (third run, commit 1a62bc1)
=============================  ==============================================
setup slack, func              +55.7 ps (SS), +388.8 ps (TT), +425.9 ps (FF)
setup slack, shift             +5.30 ns (SS)
hold slack, func and shift     +23.4 ps (SS), +12.7 ps (TT), +6.8 ps (FF)
clock skew                     21.9 ps
clock latency                  237 ps (clk_core, SS), 106 ps (clk_link, SS)
clock pin slew                 26.1 ps
port skew                      7.1 ps
placed cells                   75,144, 11,725 um2
core                           212.544 x 140.400 um, utilization 56.0%
wire length                    536 mm, 805,170 vias, none on M1
router violations              0
DRC                            0 (50,730 markers of stock rules not judged)
static IR drop                 2.25% on VDD (14.2 mV), 2.27% on VSS (14.3 mV)
power                          102.7 mW, of which 86.5 mW in the memories
coverage                       98.9% of lines, 98.1% of branches
mutants                        28 of 30, and 19 of 20 in control logic
=============================  ==============================================

The project's checks passed on the routed netlist and DEF: no banned cell
among 478,866 instances, 3,037 of 75,144 logic instances SLVT (4.0%),
check_floorplan with no failure (utilization 56.0% against 56%), the scan
shift simulation of all 16 chains, and the reset check in four states on the
RTL and on the routed netlist.

Not run or not judged: antenna (the kit has no antenna rules), levels, faults
and frozen (nothing configured), and DRC inside the memories, which have no
layout and stand as black boxes. The DRC deck ran on 66 of the die's 330
windows, so the other 264 were not checked. Paths through the memories rest
on their typical-only timing views and are estimates.

Earlier runs
------------

==============================  =========  ================================  ==============================================
Run                             Commit     Verdict                           Failed items and the fix that followed
==============================  =========  ================================  ==============================================
first                           3c95dc9    FAIL, 24 passed, 4 failed         IR drop 5.69% VDD and 3.48% VSS at the history
                                                                             banks (runs/ir_drop.rst); rtl on 93 sequencer
                                                                             registers (runs/rtl_check.rst); the scan
                                                                             ports' functional budgets in the
                                                                             configuration; one pending row for bare ports
second                          02f8534    FAIL, 26 passed, 2 failed         electrical: the reset ports had lost their
                                                                             buffers to the setup repair, and one net read
                                                                             0.36 ns of slew against 0.32 ns; drc: three
                                                                             V0.M1.AUX.3 markers under router M1 wires
third                           1a62bc1    PASS, 28 passed
==============================  =========  ================================  ==============================================

The second run passed the rtl, ir and sdc checks that had failed the first,
with IR drop at 2.27% and setup slack at +45.9 ps, hold at +6.7 ps (FF). Its
project checks were stopped before the scan simulation, since the flow had
already been changed for the third run. For the third, port buffers are kept
through the repairs, design repair on the global routes keeps 20% of slew
and 10% of load margin, and the router's wires start at M2.
