Closure of the four-lane tile with gated memory clocks
======================================================

Release 2.2 lays out release 2.0's tile with the level's RTL patch (commit
d645941), which puts a clock gate in front of each of the 19 memory clock
pins. The die (226.8 x 151.2 um), the pins (from l4_900/release_2.0_pins.txt),
the clocks and the constraints are release 2.0's. The level's settings and
targets stand in flow/l4_lp.mk, its own scripts in flow/l4_lp_*.tcl and its
build folder is build/l4_lp/flow. Every run below but the register gating trials is on the patch of commit
d645941, on 8 threads pinned to cores 0 to 7. Runs A to C were uncommitted
flow work, and run D is the flow of commit fc19fa9.

You rebuild and judge the level with these targets:

============================  ====================================================
Target                        What it gives
============================  ====================================================
``make l4_lp_gds``            synthesis to the final GDS
``make l4_lp_groups``         worst setup path of each group at SS, with one group
                              for each memory gate's enable pin
                              (``L4_LP_GROUP_STAGE``, default ``placed``)
``make l4_lp_clock_report``   memory clock pins against the registers after the
                              tree and on the final database, one corner a
                              session (``L4_LP_CLOCK_STAGES``, default
                              ``cts final``)
``make l4_lp_signoff``        whole sign-off and the project's own checks
``make l4_lp_picture``        runs/l4_lp_layout.png
``make l4_lp_handoff``        hand-off views in build/handoff_l4_lp
============================  ====================================================

The clock report fails unless every memory pin arrives inside the spread of
the flip-flops' arrivals of clk_core at SS and at FF, and every memory pin and
gate clock pin has less than 60 ps of slew at TT. It also counts the hold
buffers against release 2.0's same stage in build/l4/flow.

Runs
----

Four runs decided the level. The tree column names the tree script's version
(described below), and the last column gives the clock report after the tree.

============================  =========  ==========  ===============  ===============
Run                           Density    Tree        Global route     Tree, clock
                                                                      report
============================  =========  ==========  ===============  ===============
A                             0.50       first,      3 edges over,    17 memories
                                         greedy      108%             early, 2 slews
B                             0.48       greedy      1 edge over,     11 gate slews
                                                     104%             over 60 ps
C                             0.48       kept        1 edge over,     PASS
                                                     105%
D (kept)                      0.48,      kept        no overflow,     PASS
                              aim 90%                96%
============================  =========  ==========  ===============  ===============

Memory clock tree
-----------------

flow/l4_lp_cts.tcl finds the gates from the memory pins, through buffers back
to the clock gate cell, and stops unless it finds exactly 19, each in front of
one pin. It takes their clock pins off clk_core before the tree is built, and
afterwards hangs each gate where release 2.0's memory buffer stood, beside the
leaf buffer nearest the memory pin and fed from that buffer's input net. The
gate drives a kept BUFx12 beside it, whose wire to the memory has the rule of
double width and spacing.

In the first run (run A, density 0.50) the tree script fed every late gate
from one level further up with the gate and its buffer beside the upper
buffer. The memories then came before the registers and the upper buffer's
long wire slowed the memory pins (clock report after the tree, placement
estimate)::

    l4_lp_clock_report: cts at slow, wires from placement estimate, late rising arrival of clk_core in ps
    l4_lp_clock_report: registers 15029, arrival 261.9 to 297.6, mean 274.7
    l4_lp_clock_report: FAIL u_lane_xbar.g_bank\[0\].u_bank.u_macro/wclk arrives at 243.6 ps, before the registers' 261.9 to 297.6 ps
    l4_lp_clock_report: FAIL, 17 failures
    l4_lp_clock_report: cts at typical, wires from placement estimate, late rising arrival of clk_core in ps
    l4_lp_clock_report: FAIL u_hist_update.g_bank\[0\].u_bank.u_macro/rclk has 83.3 ps of slew, not under 60 ps

A breakdown of one history bank's clock at SS showed the cause. From the
leaf buffer's input net the gate takes 26 ps and the memory buffer with its
wide wire and the 25 fF pin another 42 to 48 ps, while a leaf buffer and its
wire take about 50 ps, so a memory fed there lands about 20 ps after the
registers. Fed one level further up, it saves the upper buffer's 52 ps and
about 10 ps of wire, and comes before most of the registers. The upper nets
are also sensitive to load. On the tree of run B, eight gates (2.1 fF each)
on the history banks' upper net delayed the registers below it by 17 ps, and
the greedy version of the rule, which fed the latest memory's gate from
further up and measured again, hung eleven gates on that net::

    l4_lp_clock_report: registers 15029, arrival 280.3 to 319.9, mean 291.7
    l4_lp_clock_report: FAIL u_hist_update.g_bank\[0\].u_bank.u_write_clock_gate.u_icg/CLK has 75.5 ps of slew, not under 60 ps

Ways of hanging the gates were then compared on run B's tree database in
scratch sessions, with the same measure as the clock report (placement
estimate, registers 279.0 to 300.3 ps at SS before any gate was moved up):

==========================================================  ===============  ==========  ==========
Hanging of the 19 gates                                     Memories at SS   Inside, SS  Inside, FF
==========================================================  ===============  ==========  ==========
beside the leaf buffer, as synthesized                      304 to 322 ps    0           4
beside the leaf buffer, gate and buffer in SLVT             293 to 310 ps    11          11
the same with a BUFx24 as the memory buffer                 294 to 311 ps    10          7
one level up, gate beside the upper buffer (registers to    259 to 302 ps    11          11
322.1 ps)
SLVT, each gate one level up through its own BUFx2          277 to 297 ps    16          19
==========================================================  ===============  ==========  ==========

The kept script combines the second and last rows. Gate and memory buffer
take the SLVT flavour, which takes about 11 ps off the path. A gate whose
memory still arrives after the registers' spread at SS or FF is fed from one
level further up through a BUFx2 of its own beside the upper buffer, so that
the upper net gains 0.5 fF and no wire, and the gate and its memory buffer
stay beside the leaf buffer. The check runs again until no further memory is
late, once before the setup repair and once after it, since the setup repair
resizes tree buffers, and the hold repair comes last. In run D it fed the
eight history bank gates from further up before the setup repair, and the
conductance memory's and factor bank 2's three gates after it. The other
eight stay on their leaf buffers' input nets.

Global routing
--------------

Run A stopped in global routing on three vertical edges west of the centre,
between the lanes and the crossbar, each one track over::

    comment: capacity:28 usage:29 congestion:1
    bbox = (103.7400, 67.2600) - (104.3100, 67.8300) on Layer -
    [INFO GRT-9011] Tightest area (103.7, 75.2) (106.0, 77.5) um: 108% of what detailed routing can fill

Release 2.1 mended its overflow with density 0.48, and runs B and C took that
value. The placer raised it to 0.4943, just above the least density that the
cells allow (0.4935 by its log), so the density cannot spread the lanes any
further, and one M4 edge east of the centre stayed a track over (run C,
capacity 24, usage 25 at (167.0, 60.4), tightest 105%). The placer's own routing estimate
had left the top 1% of its gcells at 104% of capacity. The level's global
placement (flow/l4_lp_global_place.tcl) therefore aims the routability
swelling at 90% of capacity. In run D global routing had no overflow, with
the tightest place at 96%, and the detailed route had no violation. The
worst setup path at placement went from +59.7 ps (run A) to +28.4 ps, and the
tree and repairs made that up, with +51.1 ps at global route and +63.8 ps on
the final database.

Memory clocks of run D
----------------------

``make l4_lp_clock_report`` on the final database with its extraction gives
the late rising arrival of clk_core in ps:

==========  ======================  ======================  ==========  ============
Corner      Registers, mean         Memories, mean          Memories    Memory slew
                                                            inside
==========  ======================  ======================  ==========  ============
SS          262.1 to 290.0, 275.1   266.9 to 285.5, 277.8   19 of 19    37.8 ps
TT          197.3 to 217.7, 206.4   200.1 to 216.5, 209.1   19 of 19    31.9 ps
FF          158.4 to 178.5, 167.6   162.6 to 178.2, 170.8   19 of 19    29.0 ps
==========  ======================  ======================  ==========  ============

After the tree (placement estimate) the memories lay at 282.3 to 296.2 ps
against 272.9 to 304.7 ps at SS and at 173.9 to 183.7 ps against 163.9 to
189.1 ps at FF, with 34.0 ps of slew at TT. The hold buffers were 2,709
against release 2.0's 2,680 after the tree, and 4,570 against 4,750 on the
final database::

    l4_lp_clock_report: hold buffers 4570, against 4750 in build/l4/flow/final.v (-180)

Release 2.0's final database, measured the same way in a scratch session, has
15 of its 19 memory pins inside the spread at SS (252.5 to 270.0 ps against
236.8 to 267.2 ps) and 15 at FF.

Every gate enable has at least +516 ps of setup slack on the final database
(``make l4_lp_groups L4_LP_GROUP_STAGE=final``), the least on the history
banks' read gates, and at least +623 ps at placement.

Sign-off
--------

The sign-off of parts on run D (``signoff run signoff/xfmr_engine_l4_lp.toml
--only slack,electrical -j 8 --out build/signoff/lp_flow_timing``, 5.3
minutes) passed with +72.4 ps of setup at SS and +8.4 ps of hold at FF. The
power check (``--only power``, ``--out build/signoff/lp_flow_power``, 9.3
minutes) gave ``power_mw=72.69``.

The first whole sign-off (``make l4_lp_signoff THREADS=8``, 26 minutes and
4 more for the project's checks) ended::

    PASS  slack        36 of 36 items passed, 714 s
    PASS  power        4 of 4 items passed, 1052 s
    PASS  clocks       16 of 16 items passed, 1140 s
    PASS  gatesim      24 of 24 items passed, 1297 s
    PASS  routing      6 of 6 items passed, 1464 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 23 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for xfmr_engine_l4_lp: run once with --record, and commit it
    SIGNOFF FAIL xfmr_engine_l4_lp (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    slvt_share: build/l4_lp/flow/final.v: 3996 of 86818 logic instances are SLVT, 4.6% (limit 25.0%)
    check_floorplan: 0 failures
    scan_sim: PASS, 16 chains
    xcheck: PASS

Every check but the record passed. The record item failed because
runs/signoff.csv had no row for the level yet. The same layout (final DEF MD5
204aac98...) was then judged again at commit 1f46589, with the gating check
that judges every clock gate in shift mode, by ``make l4_lp_signoff
THREADS=8 SIGNOFF_ARGS=--record`` (29.8 minutes with the project's checks),
which wrote the level's rows into runs/signoff.csv (commit cc1a0c8)::

    PASS  mutants      2 of 2 items passed, 1448 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 36 s
    SIGNOFF PASS xfmr_engine_l4_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    count_banned: build/l4_lp/flow/final.v: 533290 instances, 0 banned, ...
    slvt_share: build/l4_lp/flow/final.v: 3996 of 86818 logic instances are SLVT, 4.6% (limit 25.0%)
    check_floorplan: 0 failures
    scan_sim: PASS, 16 chains
    xcheck: PASS

The gating check on the final netlist (``make l4_lp_gating_netlist_as_built
L4_LP_GATING_NETLIST=build/l4_lp/flow/final.v``) passed the two runs that it
takes there, and judged all 185 clock gates of the netlist in shift mode::

    gating: 185 clock gates judged in shift mode, 166 of them on registers; 185 passed the clock in all 8 shift cycles
    gating_netlist: PASS, 2 runs, 45739 cycles checked, 19 pins, 0 missed pulses, 4865 extra pulses

``make l4_lp_mutants`` on the patch's lines caught 149 of 152 mutants, none
survived, and three address-bit inversions at the single port of the
schedule and curve memories were set aside as equivalent (the words only
move).

Before and after
----------------

The figures are the sign-off command's, from release 2.0's whole sign-off in
build/signoff/xfmr_engine_l4 and run D's in build/signoff/xfmr_engine_l4_lp.

=====================================  ========================  ========================
Figure                                 Release 2.0               Release 2.2, run D
=====================================  ========================  ========================
setup slack, func, SS / TT / FF        +64.1 / +369.2 / +414.1   +72.4 / +340.5 / +392.6
                                       ps                        ps
setup slack, shift, SS / TT / FF       +4.21 / +4.68 / +4.94 ns  +4.17 / +4.66 / +4.94 ns
hold slack, SS / TT / FF               +21.1 / +12.1 / +8.3 ps   +26.9 / +15.6 / +8.4 ps
clock skew, latency (clk_core, SS)     25.5 ps, 235.3 ps         23.9 ps, 255.7 ps
clock pin slew, port skew              27.2 ps, 13.7 ps          26.0 ps, 13.9 ps
routed utilization                     56.4%                     56.6%
placed cells                           86,595                    86,818
hold buffers (final database)          4,750                     4,570
wire length, vias                      703 mm, 942,089           675 mm, 937,863
static IR drop                         2.03%                     1.26%
power                                  106.4 mW                  72.69 mW
memories                               86.57 mW                  53.15 mW
internal, switching, leakage           53.61, 6.78, 2.04 mW      20.06, 6.61, 2.02 mW
clock network, sequential,             5.17, 9.39, 5.29 mW       4.78, 9.39, 5.37 mW
combinational
workload energy                        2,425 nJ                  1,656 nJ
SLVT share                             4.6%                      4.6%
=====================================  ========================  ========================

The project's floorplan check of the routed design::

    check_floorplan: pass  utilization 56.6% (cells 13636 um2, macros 4869 um2, core 222.48 x 146.88 um), routed, within 55.0% to 57.0%

The cells take 67 um2 more than release 2.0's 13,569 um2, inside the 188 um2
that the die leaves.

Hand-off
--------

On release 2.0's database (``make l4_lp_handoff
L4_LP_HANDOFF_SOURCE=build/l4/flow`` with a scratch hand-off folder) the
size and pin checks pass and the last two fail, so no model is written::

    abstract_size: PASS, xfmr_engine in /tmp/lp/handoff_on_l4/xfmr_engine.lef is 226.8 x 151.2 um, the die of 226.8 x 151.2 um (within 0.001 um)
    block_pins: PASS, the 173 pins of /tmp/lp/handoff_on_l4/xfmr_engine.lef equal l4_900/release_2.0_pins.txt in name, layer and place (241 shapes)
    l4_lp_handoff: FAIL, build/l4/flow/final.def is release 2.0's final DEF (MD5 7b6821930602cde5b9bf554b0450bab1)
    memory_gates: 0 memory clock gates found, not 19
    l4_lp_handoff: FAIL, 2 of 4 checks failed on build/l4/flow, no model written

On run D's database all four pass and ``make l4_lp_handoff`` ends with
``handoff: PASS, views and manifest in build/handoff_l4_lp``. The final DEF
has MD5 204aac985770cbab6aa0c150cbfb32c2.

Register clock gating trial
---------------------------

The measurement of release 2.0 (Power of the four-lane tile by memory, unit
and register) puts an upper bound of 7.14 mW on what gates on the free
registers could save. Two scratch builds tried register gates beside the
memory gates, each in a build folder of its own, from the same commit's
flow:

===========================================  ===================  ==================================
Trial                                        Synthesis            Layout
===========================================  ===================  ==================================
54 gates: link FIFO entries and flit,        69,317 cells,        not laid out
reply words, masks, history FMA              -539 um2 (scratch)
20 gates: reply words, active masks,         72,721 cells,        routed; hold buffers 4,960
history FMA                                  15,704.6 um2         (release 2.0: 4,750); clock report
                                                                  FAIL at TT, gate clock pins at
                                                                  61.2 to 61.4 ps on loaded leaves
the same 20 gates, with common.sdc           71,716 cells,        routed; hold buffers 5,442; clock
written into the level's func.sdc            15,623.1 um2         report FAIL at SS and FF, four
                                                                  memories up to 5 ps late
===========================================  ===================  ==================================

The 20-gate trial would save at most 1.6 mW. Its added gates load leaf nets
of the tree, and three memory gates fed from those leaves went over the
level's 60 ps clock slew at TT::

    l4_lp_clock_report: FAIL u_lane_xbar.g_bank\[3\].u_bank.u_write_clock_gate.u_icg/CLK has 61.4 ps of slew, not under 60 ps

Release 2.2 meets its goal with the memory gates alone, so the register
gates were left out and the layout above is the memory gates' alone. A
further trial, with the constraints of common.sdc written into the level's
func.sdc so that synthesis reads them (tools/README.rst), changed the
synthesized netlist enough that global routing overflowed four gcell edges
on the memory gates' RTL, and was not taken either.

Not run or not judged
---------------------

The memory arrivals that decide the tree are placement estimates. On the
final database the latest memory pin at FF lies 0.3 ps inside the spread,
and the sign-off command does not judge the memories against the registers.
The memories' paths rest on typical-only timing views (estimates). The DRC
deck ran on 74 of the die's 368 windows, and among the markers that it does
not judge are two GATE.ACTIVE.S.4 markers between abutting logic cells, a rule
that release 2.0's windows did not show. The power over whole time steps is in
Power of the four-lane tile by memory, unit and register.

The layout picture (runs/l4_lp_layout.png) is drawn from run D.
