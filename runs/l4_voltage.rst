Release 2.4: VOLTAGE packets written whole
==========================================

Release 2.4 is release 2.3.1's function laid out again from its RTL, with
a VOLTAGE packet written into its voltage set only once it is whole
(doc/plan.rst, Release 2.4). Every layout stage and sign-off ran on cores 0
to 7 with 8 threads, and the benches and mutants on cores 8 to 14.

==================================  ====================================================
Target                              What it gives
==================================  ====================================================
``make l4_voltage_src``             release 2.3's sources with release 2.3.1's patches
                                    and l4_voltage's, and the cases of the patched model
``make l4_voltage_gds``             synthesis and release 2.3's stages to the GDS
``make l4_voltage_signoff``         whole sign-off and the project's own checks
``make l4_voltage_three_bench``     the release's bench with the lane count set to 3
``make l4_voltage_mutants``         the mutants of the lines that l4_voltage/rtl.patch
                                    adds
``make l4_voltage_handoff``         hand-off views and the spare list
``make l4_voltage_picture``         runs/l4_voltage_layout.png
==================================  ====================================================

The fault
---------

Release 2.3.1's decoder chose the target set when it read a VOLTAGE header,
wrote each payload flit into it as the flit arrived, and handed the packet
to sched_seq after the third write, while sched_seq started an idle slot
whenever a packet was ready and a strobe pending. The two tests written
from the specification for the fix (tb/README.rst, voltage_races and
voltage_reset) fail on release 2.3.1's RTL at four and at three lanes, at
every one of seven link phases tried::

    BENCH FAIL slot 1, strobe 5 cycles after the second VOLTAGE packet is sent:
      NORTON packet with tag 83 carries the currents of tags 84 84 84 84 84 84
      (terminals 0 to 5), expected those of tag 83 or 84 throughout
    BENCH FAIL slot 3, link reset 1 link cycles after the second VOLTAGE packet
      is sent: NORTON packet with tag 149 carries the currents of tags
      150 150 149 149 149 149 (terminals 0 to 5), expected those of tag 149
      throughout

A run restricted to the restart sweep failed the same way (tag 52 with the
currents of tag 53). The existing tests could not see the fault, since their
schedules do not read the voltages.

The mend holds the three payload flits in the decoder's reply buffer and
writes them only once the packet is whole, into the set that the slot does
not use after the cycle of the first write, and sched_seq holds the slot's
start from the next cycle to the cycle of the handover. The next word is
issued in the cycle in which the last one is answered, so a packet whose
flits arrive together is handed over 13 cycles after its header is read,
as before. With release 2.4's RTL the 12 runs pass at four and three lanes,
and at 1.25 and 1.111 ns; voltage_races gives ``AAAAAAAAABBBBBBBBBBBBBB``
in each sweep, and exactly 11 strobes start the first step on B, counted in
link cycles, as a handover 10 cycles after the last flit gives. The
restart sweep prints its own count (11) without checking it, because the
specification gives the handover time only with the history bank's port
free, and a restart meets the end of the running step.

Mutants of the patch
--------------------

The first run of ``make l4_voltage_mutants L4_VOLTAGE_MUTANT_RUNS=voltage_``
(the two runs that hold the voltage tests) gave 108 mutants, 90 caught, 16
surviving and 2 not built. Five of the survivors needed better tests: a
first write one cycle late (pkt_ctrl.sv line 459), which the sweep's
core-cycle figures allowed either way, and two mutants of slot 0 alone,
which no voltage test used. The bench now counts the strobes of the first
step on B in link cycles and sweeps slots 0 and 1, and the run gives 108
mutants, 95 caught. The 13 others are set aside in flow/l4_voltage.mk, each
with its reason: the default of a signal mutated to its own value, a state
that the enumeration can't take, a word offset that is 0 where it is used,
two assignments in the flush branch whose targets are loaded again before
they are read, host_live kept through a flush when every host write is
answered within three cycles, and the reset value of send_index, which the
decoder clears after the reset before any use.

Layout
------

Synthesis gave 76,719 cells and 15,995 um2 against release 2.3's 76,383
cells and 15,979 um2. Three layout runs were made:

=====  ======================================  ======================================================
Run    Settings                                Outcome
=====  ======================================  ======================================================
1      release 2.3's                           global route stopped: one M6 gcell edge over factor bank
                                               3 (120.84 to 121.41, 123.12 to 123.69 um) a track over
                                               the adjusted capacity (usage 8 of 7); tightest 104%
2      routability target of global            global route stopped: two M6 edges at the same column
       placement 0.85, in place of 0.9         (usage 2 of 1 and 3 of 2, at 126.54 and 127.11 um)
3      release 2.3's, with 10% of M6 in        no overflow before or after the repair (tightest 111%
       reserve in place of 20% (kept)          at 118.6, 124.3 um); detailed routing 0 violations;
                                               flow timing +35.2 ps setup at SS and +5.8 ps hold at FF
                                               on clk_core; 56.7% routed, 13,645 um2 of cells
=====  ======================================  ======================================================

The nets over the edges belong to factor bank 3's write data and to a
buffered lane-register net, all of them crossing the pair of banks 2 and 3
from west to east. Bank 3's pins face east, and M6 is the only horizontal
signal layer over the pair, where its power straps leave one or two tracks
in some gcell rows. The release's placement put all of bank 3's write,
address and clock-gate logic west of the pair, where release 2.3's put half
of it east of the bank:

=========================================  ==============  ===============
Nets of bank 3 with a pin west of the      Release 2.3     Release 2.4
pair (after the tree)                      (run D)         (runs 1 and 3)
=========================================  ==============  ===============
write data                                 64 of 128       128 of 128
read data                                  71 of 128       68 of 128
read and write addresses                   12 of 20        21 of 21
all                                        180             272
=========================================  ==============  ===============

Spreading cells, as run 2 did, can't move this demand, which lies over the
macro. Global routes of run 2's tree database tried the reserve: 15% on M6
left the same two edges, and 10% routed without overflow (tightest 112%
over bank 3). A reserve of 0 on M6 with 20% given back outside the banks as
region adjustments left 90 edges over, since the router cuts a region's
capacity much further than the layer's, so that form was dropped. Run 3
keeps 10% on M6 and routes clean. The reserve applies to M6 over the whole
die, where only the factor banks need it. The tree, the reserve of the
other layers and every other setting are release 2.3's.

Run 3 was built again from the committed scripts to the same final DEF (MD5
d96bb5c8ca50da0bc33ece89eb28d832). A clock report that remade its stages at
3 threads gave the same DEF as well.

Project checks of the routed design
-----------------------------------

The clock report (``make l4_voltage_clock_report``) passes after the tree and
on the final database at SS, TT and FF: the 19 memory clock pins arrive
inside the registers' spread, with slews up to 33.7 ps at TT, and the final
database holds 4,149 hold buffers against release 2.3's 5,030 (2,354 against
3,144 after the tree). The spare report passes (58 passed, 0 failed) with
island 34's first flip-flop, the not-converged flag, taken as used from
l4_voltage/used_spares.txt; it passes on the islands' stage (56 passed) and
fails on its three damaged inputs: a DEF without spares, a gate input cut
from its tie, and the islands' stage judged without the used spare
(``u_spares.u_island_34.u_flop_a D is on net _073458_ ... not on
u_island_34's u_tie_lo``). The hand-off (``make l4_voltage_handoff``) passes
with the spare list marked used or free, and refuses release 2.3's database
(``make l4_voltage_handoff_fault``).

Sign-off
--------

``make l4_voltage_signoff SIGNOFF_ARGS=--record`` on the layout of commit
7f0b985 (release 2.4's sources and the final bench) ended::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 59 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xfmr_engine_l4_sp-voltage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=======================================  ===================  ===================
Figure (report.json)                     Release 2.4          Release 2.3.1
=======================================  ===================  ===================
power in the workload, SS                72.83 mW             72.97 mW
leakage                                  2.03 mW              1.99 mW
setup slack, SS (func; shift)            +49.0 ps; +4,241 ps  +50.4 ps
hold slack, FF, TT and SS                +3.4, +15.6, +27.4   +7.6, +10.4, +14.5
                                         ps                   ps
clk_core latency at SS, skew             263.1 ps, 23.5 ps    248.3 ps, 16.8 ps
static IR drop                           1.26%                1.26%
routed utilization (cells as the         56.7%, 13,524 um2    56.9%, 13,604 um2
sign-off counts them)
synthesized cells                        76,708               76,372 (release
                                                              2.3)
lines, branches covered                  99.0%, 98.3%         99.0%, 98.4%
mutants caught (all, control)            28 of 30, 19 of 20   28 of 30, 19 of 20
router violations, DRC                   0, 0                 0, 0
workload: cycles a solve, worst NORTON   81.22, 1,312         81.22, 1,312
latency
=======================================  ===================  ===================

The mutant check's survivors are W1 to W3 (doc/design_review.rst, Known
weaknesses), as in every four-lane release. The two faults were caught: the
version 2 identity in the reset check and the schedule memory's gate enable
held low in the release's sources. After the command, the project's own
checks passed on the same layout: banned cells 0, SLVT share 4.6% (4,044 of
87,394 logic instances), the floorplan check (0 failures, 56.7%), the scan
shift through 16 chains, the reset check on the RTL and the final netlist,
the spare report (58 passed) and release 2.2's gating check on the RTL (12
runs, 0 missed pulses) and the netlist.

The bench at three lanes (``make l4_voltage_three_bench``) passed 16 of 16
items at 99.16 cycles a solve, with the workload's worst NORTON latency at
1,599 cycles against 2,134. The model tests on release 2.4's sources
(``python3 -m pytest -q tests/model`` in build/l4_voltage/src) gave 61
passed and 1 failed: test_step_overruns_tell_the_slots_apart, which expects
three-lane overrun counts and has failed on the four-lane sources since
release 2.0. The change leaves the curve search, the crossbar and the lanes,
which hold the restamp path, as they were: l4_voltage/rtl.patch touches
pkt_ctrl, sched_seq and the top's wiring only.
