Closure of the 900 MHz grade
============================

The grade lays out release 2.0's frozen RTL again with clk_core at
1.111 ns (constraints/l4_900/func.sdc) on release 2.0's die. Its settings
and targets stand in flow/l4_900.mk and its build folder is build/l4_900.
``make l4_900_groups`` reports the worst setup path of each group at SS in
functional mode, with the extracted wires of the final database, the flow's
derates and uncertainty, and port budgets counted from the propagated clock.

First pass at 900 MHz
---------------------

The first pass (commit 4cde803) ran release 2.0's settings at the new period
from synthesis to the final database in 2.5 minutes on 8 threads. The table
sets its routed groups beside release 2.0's routed design, timed by the same
script with release 2.0's constraints:

=====================  =====================  =====================  =====================
Group, setup at SS     Release 2.0, 1.25 ns   First pass, 1.111 ns   Grade, 1.111 ns
                       (e0360fe)              (4cde803)              (b1eb453)
=====================  =====================  =====================  =====================
reciprocal             +57.4 ps               +31.6 ps               +58.0 ps
inside an FMA lane     +63.5 ps (lane 3)      +37.1 ps (lane 3)      +42.8 ps (lane 0)
reciprocal broadcast   +552.2 ps              +419.7 ps              +476.5 ps
schedule to lanes      +675.1 ps              +566.0 ps              +580.2 ps
schedule to crossbar   +720.7 ps              +621.1 ps              +630.8 ps
into curve search      +204.6 ps              +155.0 ps              +178.1 ps
curve search out       +147.2 ps              +106.3 ps              +89.9 ps
step_strobe            +401.9 ps              +250.6 ps              +276.2 ps
link inputs            +358.3 ps              +349.0 ps              +360.3 ps
link outputs           +273.2 ps              +277.1 ps              +292.4 ps
failing endpoints      0                      0                      0
=====================  =====================  =====================  =====================

The plan expected every path to lose about 135 ps and the reciprocal to
fall to about -78 ps. Synthesis at 1.111 ns, however, took SLVT cells and
larger drives on the longest cones (9.7% SLVT in synth.v against 3.4% at
1.25 ns, 15,959 um2 against 15,866 um2), so the reciprocal lost only 26 ps
and no group failed. No class needed a timing fix, so neither threshold
voltage nor drive was changed by hand and no RTL change was called for. The
lane pairing was not tried again, since no path report blames lane-to-bank
wire.

Classes that failed
-------------------

The first pass failed elsewhere, in four classes.

Pins. The grade's hand-off check found 154 of 173 pins away from release
2.0's places (the first was clk_core at x 86.400 um against 84.864 um). The
pin placer follows the netlist, and the grade's netlist differs. The grade
now places every signal pin from a reference written from release 2.0's
final DEF (l4_900/release_2.0_pins.txt) in a pins stage of its own
(flow/l4_900_pins.tcl), and the hand-off's pin check passes on all 173 pins
and 241 shapes.

Routing. With release 2.0's pins, global routing at density 0.50 stopped
on one M4 edge east of the factor banks::

    violation type: Horizontal congestion
    bbox = (153.9000, 88.3500) - (154.4700, 88.9200) on Layer -
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    global_route: FAIL, 1 gcell edges over the adjusted capacity

The edge lies among the lanes east of the centre, 12 um above the edge
that overflowed in release 2.0's closure at 0.55. The grade's synthesis has
0.6% more instances, and with release 2.0's pins its placement differs from
the first pass's. A lower target density lets the placer spread the lanes,
as it did for release 2.0. At density 0.48 (commit b1eb453) global routing
has no overflow and the detailed route no violation. The worst setup path
at SS in the flow's timing went from +31.6 ps to +42.8 ps.

Exceptions. The grade's func.sdc had lost the reasons above its two
set_case_analysis lines, and the exceptions check failed on them. They are
back.

Testbench. The testbench's overrun_races sweep failed at 1.111 ns on the
RTL and both netlists, and the coverage and mutant checks stopped on that
run::

    [30798.508 ns] slot 2: the step's NORTON packet arrives 75 cycles after its strobe; strobes 45 to 77 cycles after it give OOOOOOOOOOOOOOOOOOOPPPPPPPPPPPPPP
    [30798.508 ns] BENCH FAIL slot 2: after overruns at 45 and 46 the next NORTON packet came 138 and 139 cycles after the first strobe

The sweep aligned its steps on a core cycle that is a multiple of 4, which
spans five link cycles at 1.25 ns but not at 1.111 ns, so the packet's
arrival across the asynchronous link moved by one cycle with the phase.
The same bench build passed the sweep at 1.25 ns and 1.0 ns and failed it at
1.111 ns with link phases of 0.0, 0.3 and 0.85 ns. The first whole sign-off
below (layout of b1eb453, the old bench) left the four items open in
tb/pending. Commit 46dfbbe mends align_clocks in eco/bench.patch: it takes
the count from the periods as the simulator applies them (125 core cycles
at 1.111 ns, 4 at 1.25 ns) and checks the phase of every aligned start
(runs/bench_alignment.rst). With it every bench, gate-level, coverage and
mutant run of the grade passes, and the four rows are gone from tb/pending
(commit bb53518).

Sign-off
--------

The whole sign-off of the layout from commit b1eb453, with the bench of
commit 46dfbbe and the empty pending list of commit bb53518 (``make
l4_900_signoff SIGNOFF_ARGS=--record``), took about 27 minutes on 8 cores,
side by side with the bench checks of releases 1.1 and 2.0 on 7 more, and
ended::

    FAIL  lock         2 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 121 s
    PASS  bench        16 of 16 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  slack        36 of 36 items passed, 734 s
    PASS  exceptions   3 of 3 items passed, 1185 s
    PASS  gatesim      24 of 24 items passed, 1372 s
    PASS  ir           2 of 2 items passed, 1387 s
    PASS  drc          3 of 3 items passed, 1525 s
    PASS  mutants      2 of 2 items passed, 1628 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 12 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL xfmr_engine_l4_900 (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, record
    count_banned: build/l4_900/flow/final.v: 534628 instances, 0 banned, other masters: fakeram_256x64 2, fakeregfile_64x64 4, fakeregfile_128x64 4, fakeram_256x128 1
    slvt_share: build/l4_900/flow/final.v: 5952 of 86761 logic instances are SLVT, 6.9% (limit 25.0%)
    check_floorplan: 0 failures
    scan_sim: PASS, 16 chains
    xcheck: PASS

The lock item::

    files fail 1 of 11 locked files are missing or changed: eco/bench.patch

Every check but the lock passes, the bench's, coverage and mutants among
them. The lock fails because eco/bench.patch holds the alignment fix and the
locked copy does not yet. The sign-off takes no pending row for the lock:
with one in tb/pending, the run stopped before any check with
``SIGNOFF ERROR: tb/pending: xfmr_engine_l4_900:lock:files: the lock can't
be left open``. So the run ends in SIGNOFF FAIL on the lock alone, not in
SIGNOFF OPEN, and the grade is not signed off until the lock holds the
mended file. The 15 recorded figures are those of the earlier run to the
last digit, so runs/signoff.csv did not change.

Once the lock held the mended file, the same command at commit 761a4e9,
from an empty build folder (31.8 minutes on 8 cores, the build included),
ended ``SIGNOFF PASS xfmr_engine_l4_900: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record``, with the lock's three items passed, the
same final DEF (MD5 f96dc46d...) and the same 15 recorded figures. The
release run from a clean clone of that commit passed too (runs/release.rst,
Release 2.1).

The earlier whole sign-off of the same layout, with the old bench and
the four testbench rows in tb/pending (commit 24a553b), took 27.9 minutes
and ended ``SIGNOFF OPEN xfmr_engine_l4_900 (not signed off): 25 passed;
open: bench, coverage, mutants, gatesim``, with the same figures. The first
pass's own sign-off (layout of 4cde803) had given +43.1 ps setup at SS and
+9.4 ps hold at FF, with the same bench failure and the two missing
reasons.

The project's floorplan check of the routed design::

    check_floorplan: pass  die aspect 1.5000 (226.80 x 151.20 um) against 1.5 within 0.5%
    check_floorplan: pass  utilization 56.5% (cells 13596 um2, macros 4869 um2, core 222.48 x 146.88 um), routed, within 55.0% to 57.0%

Before and after
----------------

=====================================  ========================  ========================
Figure                                 Release 2.0, 1.25 ns      Grade, 1.111 ns
                                       (commit e0360fe)          (commit b1eb453)
=====================================  ========================  ========================
placement density                      0.50                      0.48
setup slack, func, SS / TT / FF        +64.1 / +369.2 / +414.1   +57.1 / +335.5 / +361.1
                                       ps                        ps
setup slack, shift, SS / TT / FF       +4.21 / +4.68 / +4.94 ns  +4.27 / +4.73 / +4.99 ns
hold slack, SS / TT / FF               +21.1 / +12.1 / +8.3 ps   +24.5 / +15.9 / +7.9 ps
clock skew, latency (clk_core, SS)     25.5 ps, 235.3 ps         22.4 ps, 255.8 ps
routed utilization                     56.4%                     56.5%
cells (floorplan check, with taps)     13,569 um2                13,596 um2
placed cells (sign-off)                86,595, 13,448 um2        86,761, 13,475 um2
wire length, vias                      703 mm, 942,089           702 mm, 954,684
static IR drop, VDD / VSS              2.03% / 1.95%             2.16% / 2.07%
power, of which leakage                106.4 mW, 2.04 mW         113.8 mW, 2.14 mW
SLVT share                             4.6%                      6.9%
bench, gate-level runs                 16 of 16, 24 of 24        16 of 16, 24 of 24
coverage, lines / branches             99.008% / 98.333%         99.008% / 98.333%
mutants, all / control                 28 of 30 / 19 of 20       28 of 30 / 19 of 20
=====================================  ========================  ========================

The setup and hold figures are the sign-off command's, with OCV and
uncertainty. The grade's bench, coverage and mutant figures come from its
whole sign-off with the bench of 46dfbbe; release 2.0's from its own
sign-off with the old bench, which its bench check with the new bench
repeats (runs/bench_alignment.rst). The survivors are the same three
(W1 to W3). The area is 27 um2 above release 2.0's, inside the plan's
budget of about 188 um2. The power run takes the workload at the signed-off
period, so the same work runs in 20.3 us against 22.8 us. Its energy is
2,309 nJ against 2,425 nJ, and the power is higher because the time is
shorter.

Not run or not judged: the DRC deck's sampled windows, as for release 2.0,
and the memories' typical-only timing views (estimates).

The layout picture (runs/l4_900_layout.png) is drawn from this layout.
