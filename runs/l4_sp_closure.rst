Closure of the spare-cell tile
==============================

Release 2.3 lays out release 2.2's tile with the level's RTL patch
(l4_sp/rtl.patch), which instantiates 50 spare-cell islands. The die
(226.8 x 151.2 um), the pins (l4_900/release_2.0_pins.txt), the clocks, the
layout constraints (constraints/l4_lp) and the placement density (0.48) are
release 2.2's. The level's settings and targets stand in flow/l4_sp.mk, its
own scripts in flow/l4_sp_*.tcl, and its build folder is build/l4_sp/flow.
The level's layouts ran on 8 threads pinned to cores 0 to 7. The trial of
the whole constraints (run D) ran on cores 8 to 14, where the layout
stages took 7 threads; the level's own build of commit 36d5a1b on cores 0
to 7 then gave the same final DEF (MD5 a6abb2cdcc7aaa55ae094fc08e3ee408).

==============================  ====================================================
Target                          What it gives
==============================  ====================================================
``make l4_sp_gds``              synthesis to the final GDS
``make l4_sp_synth_sdc_check``  the constraints that synthesis read, line by line
``make l4_sp_clock_report``     memory clock pins against the registers after the
                                tree and on the final database, one corner a
                                session, with the hold buffers against release 2.2's
                                build
``make l4_sp_spares``           the spare report (runs/l4_sp_spares.rst)
``make l4_sp_signoff``          whole sign-off and the project's own checks
``make l4_sp_picture``          runs/l4_sp_layout.png
``make l4_sp_handoff``          hand-off views and the spare list in
                                build/handoff_l4_sp
==============================  ====================================================

Stages
------

The level adds one stage and changes three:

- floorplan (flow/l4_sp_floorplan.tcl): release 2.0's floorplan, then
  dont_touch on every spare gate and both tie nets of each island;
- spares (flow/l4_sp_spares.tcl), between the scan swap and global
  placement: places each island as two rows at its table corner, FIXED,
  shifted off tap cells, and checks each spare flip-flop's clock against
  the table;
- global placement (flow/l4_sp_global_place.tcl): release 2.2's, starting
  from the spares stage;
- tree (flow/l4_sp_cts.tcl): release 2.2's, then a feed buffer for each
  memory clock gate at the lowest tree level that puts its pin inside the
  registers' spread (doc/plan.rst, Release 2.3, Clock tree), and, once the
  hold repair is done, dont_touch on the 100 spare flip-flops.

Runs
----

Runs A and B were flow work on the first island table (53 islands,
commit fde8d03), B uncommitted. Run C is the flow of commit dfc40b4 with
release 2.2's synthesis settings, and run D the whole-constraint trial on
it, whose settings commit 36d5a1b made the level's. Run E, below, was the
whole-constraint trial on the first island table.

=====  ==============  ==========  ============  ===============  =================  ==============
Run    Islands,        Synthesis   Tree          Global route     Clock report       Hold buffers
       table           SDC                                                           (final)
=====  ==============  ==========  ============  ===============  =================  ==============
A      53, first       release     release       no overflow      FAIL after the     4,936
                       2.2's       2.2's                          tree (history
                                                                  banks late)
B      53, first       release     feeds, best   1 M6 edge over   not reached        not reached
                       2.2's       level         (59.3-61.6,
                                                 67.3-69.5)
C      50, generated   release     feeds,        no overflow,     PASS at cts and    5,139
                       2.2's       lowest level  tightest 107%    final, SS TT FF
                                   within 0.75
D      50, generated   whole       the same      no overflow,     PASS at cts and    5,030
\                                                tightest 103%    final, SS TT FF
=====  ==============  ==========  ============  ===============  =================  ==============

Run A's tree was release 2.2's script with the spare flip-flops kept after
its hold repair. After the tree the history banks' memory pins came after
the registers' spread at SS, since the leaf buffer that release 2.2's
script feeds each gate from no longer had an arrival inside it. Run B
gave each gate a feed buffer of its own and took the tree level with the
best arrival, which hung the two curve memories' feeds two levels up; their
long wires over the memories west of the centre overflowed one M6 edge.
Run C takes the lowest level whose arrival lies within 0.75 of the half
spread at every corner, which kept the curve memories' feeds lower; the
same place is still the tightest of run C's global route, at 107%, with no
overflow.

Run A's spare report also found row points over the bound, since the
first table sampled every fourth row of a grid over the core rather than
the DEF's own rows, and took no account of the tap cells that the spares
stage then shifted islands off. The
table was generated again from the rows (scripts/l4_sp_islands.py,
doc/plan.rst, Release 2.3, Regions and reach), with 50 islands, and every
later run passes the report (runs/l4_sp_spares.rst).

Constraints in synthesis
------------------------

Each trial ran synthesis through global route, the final DEF and the clock
report in a build folder of its own (``L4_SP=build/l4_sp_sdcN``). Release
2.2's 4,570 hold buffers and 56.6% are the reference.

========================  ================  ================  ===============
Figure                    C (release 2.2's  D (whole, kept)   E (whole, first
                          SDC)                                table)
========================  ================  ================  ===============
SDC commands read by      9 of func.sdc's   63 of 63, none    63 of 63, none
synthesis                 10; its source    failed            failed
                          of common.sdc
                          failed (SDC-002)
synthesis: cells, area    75,258, 15,983.0  76,383, 15,978.9  76,306, 15,966
                          um2               um2               um2
synthesis clock estimate  missed by 57 ps   met, 1 ps to      not recorded
                                            spare
global route              no overflow       no overflow       1 M2 edge over
                                                              (25 of 24) at
                                                              (154, 54)
hold buffers after the    3,213 (2,709)     3,144 (2,709)     2,160 (3,047
tree (reference)                                              with release
                                                              2.2's SDC)
hold buffers, final       5,139 (+569)      5,030 (+460)      not reached
(4,570)
routed utilization        56.9%, 13,736     56.9%, 13,725     not reached
                          um2 of cells      um2 of cells
clock report              PASS              PASS              FAIL after the
                                                              tree at TT,
                                                              factor bank 3
                                                              gate CLK slew
                                                              66.9 ps
setup, SS clk_core        +31.7 ps          +39.3 ps          not reached
(flow)
hold, FF (flow)           +9.1 ps clk_core  +8.2 ps clk_link  not reached
========================  ================  ================  ===============

Without common.sdc, synthesis timed no port (SDC-006 on 167 port bits) and
built their logic for area, and it took no derate or uncertainty from
common.sdc. With the whole file it took all 63 commands; 19 of them give
only hold, early or net values, which synthesis reads and does not use.
Run D is the kept run. Run E on the first island table overflowed an M2 edge and failed the clock
report, and its causes lay in the layout flow, not in the constraints: the
same synthesis settings on run C's flow (run D) route without overflow and
keep the clock report. Run D meets the rule of the plan (no overflow, inside
57%, clock report kept), so the level synthesizes with its whole
constraints (``L4_SP_SYNTH_SDC=whole``, the default), and releases 2.1 and
2.2's open item on them is closed for this level. ``L4_SP_SYNTH_SDC=base``
gives run C's settings.

The check of the synthesis log (tools/synth_sdc_check.tcl, run by the
flow before the floorplan) fails on any command of the file that the log
shows with a message or does not show read. ``make l4_sp_synth_sdc_fault``
adds one line that names no port and must see the check fail on it::

    == synthesis constraints ending in: set_input_delay 100 -clock clk_core [get_ports no_such_port]
       122  set_input_delay          FAIL Warning SDC-002: get_ports: nothing is named no_such_port
    synth_sdc_check: FAIL, 1 failures in the 64 commands of build/l4_sp_sdc_fault/synth/func.sdc
    l4_sp_synth_sdc_fault: PASS, the check failed on the line that synthesis did not take

Hold buffers
------------

Run D has 460 more hold buffers than release 2.2 (5,030 against 4,570),
3,144 of them after the tree against 2,709. Counted by the pin at the end
of each buffer chain in the final netlist: flip-flop scan inputs 3,035
against 2,996, flip-flop D pins 161 against 138, and inverter inputs 1,743
against 1,351. The inverters' loads were not traced to the end. The 460
buffers fit: routed utilization is 56.9% with the 94.0 um2 of islands in
it, inside 55% to 57%.

Scan chains
-----------

The stitcher's rule holds: chains cut by count, none inside a synchronizer,
lengths within 10% of each other. With the 100 spare flip-flops the chains
are (run D, scan_stitch log):

=====  ========  ============  ==========
Chain  Clock     Flip-flops    Scan wire
=====  ========  ============  ==========
0      clk_core  1,079         2,059 um
1      clk_core  1,079         1,781 um
2      clk_core  1,080         1,743 um
3      clk_core  1,079         1,767 um
4      clk_core  1,080         2,328 um
5      clk_core  1,079         1,901 um
6      clk_core  1,080         1,949 um
7      clk_core  1,080         1,912 um
8      clk_core  1,080         1,858 um
9      clk_core  1,080         1,777 um
10     clk_core  1,080         2,193 um
11     clk_core  1,080         1,797 um
12     clk_core  1,080         2,034 um
13     clk_core  1,079         1,996 um
14     clk_link  640           1,323 um
15     clk_link  639           1,290 um
=====  ========  ============  ==========

Release 2.2's chains were 1,073 to 1,074 and 632 to 633 flip-flops.

Sign-off
--------

``make l4_sp_signoff SIGNOFF_ARGS=--record`` on run D's layout (the flow of
commit 36d5a1b, 8 threads on cores 0 to 7, 28 minutes for the sign-off
command) ended in SIGNOFF PASS, 29 passed, and wrote the level's 15
figures to runs/signoff.csv::

    PASS  bench        16 of 16 items passed, 143 s
    PASS  coverage     3 of 3 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  rtl          6 of 6 items passed, 457 s
    PASS  lvs          7 of 7 items passed, 558 s
    PASS  slack        36 of 36 items passed, 645 s
    PASS  power        4 of 4 items passed, 993 s
    PASS  clocks       16 of 16 items passed, 1286 s
    PASS  gatesim      24 of 24 items passed, 1401 s
    PASS  drc          3 of 3 items passed, 1566 s
    PASS  mutants      2 of 2 items passed, 1671 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 52 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xfmr_engine_l4_sp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Against release 2.2's recorded sign-off (commit cc1a0c8):

=======================================  ===================  ===================
Figure (report.json)                     Release 2.3          Release 2.2
=======================================  ===================  ===================
power in the workload, SS                72.97 mW             72.69 mW
leakage                                  1.99 mW              2.02 mW
setup slack, SS (func; shift)            +50.4 ps; +4,334 ps  +72.4 ps
hold slack, FF (func and shift)          +7.6 ps              +8.4 ps
hold slack, SS and TT                    +14.5 ps, +10.4 ps
clk_core latency at SS, skew             248.3 ps, 16.8 ps    255.7 ps, 23.9 ps
static IR drop                           1.26%                1.26%
routed utilization (cells as the         56.9%, 13,603.7 um2  56.6%
sign-off counts them)
synthesized cells                        76,372               75,396
lines, branches covered                  99.0%, 98.4%         99.0%, 98.4%
mutants caught (all, control)            28 of 30, 19 of 20   28 of 30, 19 of 20
router violations, DRC                   0, 0                 0, 0
=======================================  ===================  ===================

The level draws 0.28 mW more than release 2.2, against the plan's 0.12 mW
for the spare flip-flops' clock pins alone; the difference was not split
further. The setup slack at SS is 22 ps below release 2.2's. The flow's
own final report gave +63.8 ps for release 2.2, +31.7 ps for run C and
+39.3 ps for run D, so the loss came with the islands' layout and not with
the constraints in synthesis, and the slack stays positive in both modes at
every corner. Its path was traced later, for release 2.3.1
(runs/l4_sp_eco.rst, Setup loss of release 2.3): the repairs of placement
and of the tree left slower cells in the reciprocal unit, and no wire or
island effect could be measured on it. The bench passed 16 of 16
runs at 81.22 cycles a solve and 4 lanes, with the workload's worst
NORTON latency at 1,312 cycles, as release 2.2.

Project checks of the routed design
-----------------------------------

After the sign-off command, ``make l4_sp_signoff`` ran the project's own
checks on the same layout: banned cells 0, SLVT share 4.3% (3,785 of
88,136 logic instances), the floorplan check (0 failures, 56.9%), the scan
shift of all 16 chains (PASS), the reset check in four states on the RTL
and the final netlist (PASS), the spare report (57 passed) and release
2.2's gating check on the RTL (PASS, 12 runs). The gating check on the
final netlist failed in its first run, before any cycle was judged::

    [14.600 ns] BENCH FAIL the engine sent a flit while the link was held in reset
    gating_netlist: FAIL, 2 runs, 0 cycles checked, 19 pins, 0 missed pulses, 0 extra pulses

The gating check shifts the chains for 8 cycles of clk_core early in the
first core reset, to see every memory clock and clock gate pulse in shift
mode, and holds test_mode meanwhile so that the link outputs stay quiet.
The shift leaves the chains' data in every flip-flop, the link's reset
synchronizers included, and the check released test_mode with scan_en.
The link then ran from that data for the cycles that its held reset needs
to pass the synchronizers again, past the 8 cycles that the testbench's
link partner allows at the start of a reset, and on this netlist's chain
order it sent a flit. Release 2.2's netlist had passed the same check only
because its chains left no flit to send. The check (l4_lp/gating_check.sv)
now keeps test_mode for 10 more cycles of clk_core after the shift, and
fails if the first core reset ends before then. What it judges is
unchanged. The new guard was seen failing once, on a scratch copy of the
check with the settling set to 100 cycles, on one RTL run::

    gating: FAIL the first core reset ended after 79 edges of clk_core, before the shift and its settling (111)

With the check as committed:

=============================================  ==================================================
Run                                            Result
=============================================  ==================================================
``make l4_sp_gating`` (RTL, 12 runs; final     PASS; PASS, 2 runs, 45,739 cycles, 0 missed pulses
netlist, 2 runs)
``make l4_lp_gating_netlist_as_built`` on      PASS, 2 runs, 45,739 cycles, 0 missed pulses
release 2.2's final netlist
``make l4_lp_gating_fault`` on release 2.2's   PASS: the schedule memory's gate held low was
final netlist                                  found in every run, on the RTL and the netlist
=============================================  ==================================================
