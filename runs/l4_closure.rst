Closure of the four-lane derivative
===================================

The derivative's frozen RTL (commit f9aa178) is laid out on the outline
derived at the die, core 222.48 x 146.88 um and die 226.8 x 151.2 um
(doc/plan.rst, Release 2.0). Only the outline and the placement density
differ from the first derivation's layout. Both settings stand in
flow/l4.mk, which only the derivative's targets read, so the stage stamps
of releases 1.0 and 1.1 are unchanged.

Global routing overflow
-----------------------

The first run on the die outline, at the release flow's placement density
of 0.55, stopped in global routing::

    M4              770396        278835           36.19%             1 /  0 /  1
    [INFO GRT-9011] Tightest area (103.7, 84.4) (106.0, 86.6) um: 107% of what detailed routing can fill; 0.2% of the die is above 100%.
    global_route: FAIL, 1 gcell edges over the adjusted capacity

The core is 1.5% lower than the first derivation's, so every horizontal
layer has 1.5% fewer tracks for the same nets, and M4 carries the most
horizontal wire. The placement picture showed the lanes packed into
clusters at the target density with empty gaps between them, and the
overflowing edge (153.9, 76.4 um) lay inside one such cluster east of the
centre, where lanes 2 and 3 and the crossbar meet. Lowering the target
density lets the placer spread the clusters over the gaps. Both trials
ran the flow again from global placement:

==============================  ===============  ===============  ===============
Figure at global route          density 0.55     density 0.52     density 0.50
==============================  ===============  ===============  ===============
edges over adjusted capacity    1 (M4)           3                0
tightest place                  107%             106%             98%
setup at SS, after the tree     +34.8 ps         +34.8 ps         +49.4 ps
setup at SS, global route       not reached      not reached      +47.8 ps
==============================  ===============  ===============  ===============

The derivative is therefore placed at 0.50 (commit e0360fe), and the next
run routed with no overflow and no router violation. No other class failed.

The project's floorplan check of the routed design passed::

    check_floorplan: pass  core aspect 1.515 against 1.50
    check_floorplan: pass  die aspect 1.5000 (226.80 x 151.20 um) against 1.5 within 0.5%
    check_floorplan: pass  utilization 56.4% (cells 13569 um2, macros 4869 um2, core 222.48 x 146.88 um), routed, within 55.0% to 57.0%

On the first derivation's layout the same check fails, as it must::

    check_floorplan: FAIL  die aspect 1.4761 (226.37 x 153.36 um) against 1.5 within 0.5%

On the final layouts of releases 1.0 and 1.1 (rebuilt in this checkout with
final DEFs equal byte for byte to those of 1060004) it passes with
``die aspect 1.4985 (216.86 x 144.72 um)``.

Before the aspect line was added, the sign-off targets piped the floorplan check
into tail, whose exit status hid a failing check. The targets now keep the
check's log and count its own status.

Sign-off
--------

The whole sign-off of the layout from commit e0360fe
(``make l4_signoff SIGNOFF_ARGS=--record``) took 25.2 minutes on 8 cores and
ended::

    PASS  routing      6 of 6 items passed, 1131 s
    PASS  gatesim      24 of 24 items passed, 1141 s
    PASS  ir           2 of 2 items passed, 1147 s
    PASS  drc          3 of 3 items passed, 1223 s
    PASS  mutants      2 of 2 items passed, 1312 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 10 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xfmr_engine_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    count_banned: build/l4/flow/final.v: 533688 instances, 0 banned, other masters: fakeram_256x64 2, fakeregfile_64x64 4, fakeregfile_128x64 4, fakeram_256x128 1
    slvt_share: build/l4/flow/final.v: 3982 of 86595 logic instances are SLVT, 4.6% (limit 25.0%)
    check_floorplan: 0 failures
    scan_sim: PASS, 16 chains
    xcheck: PASS

The goals check holds the locked die area (34,292 um2, from 34,291.7 to
34,292.7). The record check is not applicable in a run that writes the
record, and the release run compares it.

Before and after
----------------

=====================================  ========================  ========================
Figure                                 First derivation          Die outline
                                       (commit 89a514a)          (commit e0360fe)
=====================================  ========================  ========================
core                                   222.048 x 149.040 um      222.480 x 146.880 um
die, aspect                            226.368 x 153.360 um,     226.800 x 151.200 um,
                                       1.476                     1.500
die area                               34,715.8 um2              34,292.2 um2
placement density                      0.55                      0.50
placed, worst setup at SS              +65.5 ps                  +80.7 ps
named risks at placement               +109.1 ps or more         +81.3 ps or more
                                                                 (reciprocal)
global route                           no overflow               no overflow (tightest
                                                                 98%)
setup slack, func, SS / TT / FF        +61.1 / +386.0 / +427.1   +64.1 / +369.2 / +414.1
                                       ps                        ps
setup slack, shift, SS                 +4.18 ns                  +4.21 ns
hold slack, SS / TT / FF               +27.4 / +14.9 / +9.3 ps   +21.1 / +12.1 / +8.3 ps
clock skew, latency (clk_core, SS)     31.0 ps, 257.0 ps         25.5 ps, 235.3 ps
routed utilization                     55.8%                     56.4%
placed cells                           87,140, 13,466 um2        86,595, 13,448 um2
wire length, vias                      699 mm, 966,036           703 mm, 942,089
static IR drop, VDD / VSS              2.21% / 2.26%             2.03% / 1.95%
power                                  106.3 mW                  106.4 mW
SLVT share                             4.3%                      4.6%
=====================================  ========================  ========================

The setup figures are the sign-off command's, with OCV and uncertainty, in
both modes; the placed figure and the named risks come from the flow's
report at placement (``make l4_report``, ``make l4_risk_report``). At the
routed design the reciprocal keeps +56.4 ps and every other named risk
+152.3 ps or more.

Not run or not judged: the DRC deck covered 74 of the die's 368 windows,
and the memories' paths rest on typical-only timing views (estimates).

The layout picture (runs/l4_layout.png) is drawn from this layout.
