Whole sign-off
==============

``make signoff`` rebuilds what has changed up to the GDS, runs every check
of the sign-off command in both modes (func and shift) and at the SS, TT and
FF corners, and then the project's own checks of the routed design.
``SIGNOFF_ARGS=--record`` also writes the run's main figures to
runs/signoff.csv, which later runs compare with. Nine whole runs were
made to the release, and a release run (``signoff run
signoff/xfmr_engine.toml --release``) followed the ninth. A tenth repeated
the ninth on a new machine after the release.

The deciding run is the ninth, from a clean clone of commit ce14e92 with
an empty HOME. It rebuilt the design from synthesis to the GDS, with synth.v
and final.def byte for byte those of the eighth run, and ended::

    PASS  slack        36 of 36 items passed, 347 s
    PASS  crossings    8 of 8 items passed, 366 s
    PASS  rtl          6 of 6 items passed, 432 s
    PASS  sdc          21 of 21 items passed, 824 s
    PASS  ir           2 of 2 items passed, 940 s
    PASS  drc          3 of 3 items passed, 993 s
    PASS  faults       5 of 5 items passed, 141 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xfmr_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The run took 25.5 minutes on 8 cores, the scan and reset simulations
included, and its 18 recorded figures lay within 2% of runs/signoff.csv.

The tenth run, on a new machine, rebuilt everything from a clean clone of
commit 4daa737, which changes only the hand-off checks and documents since
ce14e92, and ended in ``SIGNOFF PASS xfmr_engine: 29 passed; not
applicable: lock, frozen, antenna, rebuilt, levels`` after 23.1 minutes on
8 cores. The lock check found no locked files beside that clone, so it
compared nothing there; run alone in the project's own checkout on the same
day (``--only lock``), it passed 2 of 2. Every figure that the run printed
equals the ninth's (setup slack 0.069652 ns, hold slack 0.009104 ns, 102.8
mW, 11,901 um2 of cells, 570,460 um of wire, 484 excepted endpoints), the
record check passed 18 of 18, and the project's own checks passed.

=============================  ==============================================
Figure                         Value (ninth run, commit ce14e92)
=============================  ==============================================
setup slack, func              +69.7 ps (SS), +379.4 ps (TT), +420.9 ps (FF)
setup slack, shift             +4.21 ns (SS)
hold slack, func and shift     +27.6 ps (SS), +15.4 ps (TT), +9.1 ps (FF)
clock skew                     25.9 ps
clock latency                  253 ps (clk_core, SS)
clock pin slew                 26.0 ps
port skew                      13.3 ps
placed cells                   76,759, 11,901 um2
die                            216.864 x 144.720 um (31,384.6 um2, the goal
                               31,384.0 to 31,385.0 passes)
core                           212.544 x 140.400 um, utilization 56.6%
wire length                    570 mm, 830,972 vias, none on M1
router violations              0
DRC                            0 (52,006 markers of stock rules not judged)
static IR drop                 2.25% on VDD (14.2 mV), 2.27% on VSS (14.3 mV)
power                          102.8 mW, of which 86.5 mW in the memories
coverage                       99.0% of lines, 98.3% of branches
mutants                        28 of 30, and 19 of 20 in control logic
faults                         5 of 5 planted faults caught
=============================  ==============================================

Against the third run, at which this closure started, setup slack rose from
+55.7 ps to +69.7 ps and hold slack from +6.8 ps to +9.1 ps (FF), the IR drop
and power stayed the same, and the clock skew grew from 21.9 ps to 25.9 ps
and the port skew from 7.1 ps to 13.3 ps, both inside the clocks check.
Utilization rose from 56.0% to 56.6%, because hold is now also repaired in
shift mode.

The project's checks passed on the routed netlist and DEF: no banned cell
among 478,544 instances, 2,676 of 76,759 logic instances SLVT (3.5%),
check_floorplan with no failure (utilization within 55% to 57%), the scan
shift simulation of all 16 chains, and the reset check in four states on the
RTL and on the routed netlist.

Not run or not judged: antenna (the kit has no antenna rules), levels and
frozen (nothing configured), rebuilt (no committed view), and DRC inside the
memories, which have no layout and stand as black boxes. The DRC deck ran on
66 of the die's 330 windows, so the other 264 were not checked. Paths through
the memories rest on their typical-only timing views and are estimates.

Runs
----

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
third                           1a62bc1    PASS, 28 passed                   (repeated from a clean clone of b4569cb as the
                                                                             fourth, byte for byte)
fifth                           0c39eea    FAIL, 28 passed, 1 failed         crossings: with scan_en free in shift mode,
                                                                             1,064 crossings of shift mode had no entry;
                                                                             the entries now name both modes
sixth, clean clone              b95b5ce    PASS, 30 passed                   (a release run on the same clone passed too)
seventh, clean clone            e02cf6f    FAIL, 29 passed, 1 failed         record: the synchronizer bounds on D pins and
                                                                             the target density of 0.55 had moved the
                                                                             layout, so the wire length (570,458 um, 3.2%
                                                                             over) and the excepted endpoints (484 against
                                                                             616) no longer matched the figures recorded
                                                                             from the fifth run
eighth                          accf49b    PASS, 29 passed                   record written afresh on the same layout
ninth, clean clone              ce14e92    PASS, 30 passed                   (the release run on the same clone: runs/release.rst)
tenth, clean clone              4daa737    PASS, 29 passed                   lock not applicable in a clone without the
                                                                             locked files beside it; passed alone in the
                                                                             checkout
eleventh, clean clone           1060004    PASS, 29 passed                   run after the ECO sign-off and the ECO release
                                                                             run in the same clone; record 18 of 18, the
                                                                             tenth's figures; the project's checks passed
==============================  =========  ================================  ==============================================

The fifth run was the first with the closure's changes: the frozen outline as
a goal on die_area_um2, scan_en timed in shift mode (runs/scan_enable.rst),
hold repaired in both modes, the factor pairs on the core edges
(runs/routing.rst), the random-start reset runs and the declared faults. Its
setup slack was +74.9 ps and its hold slack +8.2 ps at FF. Between the sixth
and the seventh run the constraints came to bound only the synchronizers'
D pins, since the cell-wide false paths of hold also covered their scan
inputs, a path inside one clock that the sign-off asked to be proved, and
placement moved to a target density of 0.55 to keep global routing free of
overflow. The excepted endpoints fell from 616 to 484 with it, since the
first stages' scan inputs and enables are now timed like any other.

ECO sign-offs
-------------

Release 1.1 is judged by the configuration xfmr_engine-eco
(runs/eco.rst). ``make eco_signoff`` builds the ECO on the release 1.0
database and runs the command, then the project's own checks of the ECO
layout: banned cells, SLVT share, the floorplan and scan targets, the scan
shift simulation and the four-state reset check with the patched testbench.

==============================  =========  ================================  ==============================================
Run                             Commit     Verdict                           Failed items and the fix that followed
==============================  =========  ================================  ==============================================
first, checkout                 97badc9    FAIL, 30 passed, 1 failed         record: no row for xfmr_engine-eco yet; the
                                                                             project's reset check failed on ID version 2
                                                                             against the release 1.0 reset testbench, which
                                                                             the bench patch now covers (96ded2e)
second, checkout                653193d    PASS, 30 passed                   the record written (--record); the project's
                                                                             checks passed
third, clean clone              1060004    PASS, 30 passed                   lock not applicable in a clone without the
                                                                             locked files beside it; record 19 of 19; the
                                                                             ECO rebuilt final.def byte for byte; the
                                                                             project's checks passed; 31 minutes
==============================  =========  ================================  ==============================================

The third ECO sign-off ran ``make gds`` and then ``make eco_signoff`` in a
clean clone of commit 1060004 with build/ linked to an empty folder. It
rebuilt release 1.0, built the ECO on it, and ended::

    PASS  equiv        6 of 6 items passed, 255 s
    PASS  frozen       4 of 4 items passed, 338 s
    PASS  slack        36 of 36 items passed, 440 s
    PASS  clocks       16 of 16 items passed, 930 s
    PASS  gatesim      24 of 24 items passed, 1222 s
    PASS  ir           2 of 2 items passed, 1237 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 43 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xfmr_engine-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
    figures: ... cell_area_um2=11955 wire_length_um=5.7657e+05 power_mw=102.89 setup_slack_ns=0.069652
    hold_slack_ns=0.009109 ... nets_rerouted_pct=0.9433
