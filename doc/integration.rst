Transformer engine integration guide
====================================

The transformer engine (``xfmr_engine``) is a hard ASAP7 block, and the chip
places 16 copies of it. Each copy is a rectangle of 216.864 x 144.720 um with
its link port on the west edge, its clocks, resets, strobe and test pins on
the south edge, and its VDD and VSS pins as straps on M8 and M9 over the
whole core. The block routes its signals on M2 to M7. It needs two
clocks (clk_core at 800 MHz and clk_link at 1.0 GHz, asynchronous to each
other) and draws 102.8 mW. It holds 76,759 placed cells (11,901 um2) and 11
SRAM macros that have timing views but no layout, at 56.6% utilization of the
core.

The figures in this guide belong to the layout of commit 6fd368b,
``build/flow/final.def``, release 1.0 (tag ``v1.0``). Its deciding whole
sign-off, the ninth, ran ``make signoff`` in a clean clone of commit ce14e92,
which has the same flow inputs and rebuilt ``final.def`` byte for byte. It
ended in SIGNOFF PASS with 30 checks passed, the release run on the same
clone passed too, and the project's own checks of the routed design passed.
Each table names the run that made its figures. The port timing
session named below is a timing session on ``build/flow/final.odb`` with the
SPEF that ``make clock_report`` extracted from it, at SS, TT and FF, with the
constraints of each mode. In that session the block's own budgets are applied
and the worst path of each port group is reported.

Release 1.1
-----------

Release 1.1 adds a count of step overruns to the registers, as a functional
ECO on the release 1.0 layout. Its ports, outline, pins, abstract, supplies,
clocks and budgets are those of release 1.0, so the rest of this guide holds
for both releases, and only the following changes.

============  =====================================================================
Register      Change in version 2
============  =====================================================================
ID (0x00)     bits 23:16 read version 2
FLAGS (0x03)  bit 4, overrun, is set by any step overrun in any slot, and is
              cleared by writing 1 to it
OVERRUN       0x28 + s, read-only, bits 15:0 count the step overruns of slot s;
              a write is dropped and counted as a dropped write
============  =====================================================================

A step overrun is a strobe edge that finds its slot enabled, still running the
step before and with no strobe pending, so the step that the strobe asks for
starts late (interface specification, Step overruns). Software that polls
FLAGS bit 4 learns that a real-time deadline was missed, and OVERRUN says in
which slot. Addresses 0x2C to 0xFF hold no register.

The ECO adds 402 cells to the release 1.0 layout and moves none: 77,161 placed
cells (11,955 um2) at 56.7% utilization, and 102.9 mW. Setup, hold, IR drop
and clock latency are those of release 1.0 within 2 ps (runs/eco.rst).
``make eco_handoff`` writes the views of release 1.1 into
``build/handoff_eco`` from the ECO's final database, and checks that its
abstract equals that of release 1.0 byte for byte, so a chip floorplan made
with release 1.0 takes release 1.1 unchanged. Its models read back as those
of release 1.0 do, within 0.8 ps of flat timing on the link ports and
step_strobe.

Release 2.0
-----------

Release 2.0 is a four-lane derivative with release 1.1's function, and a
chip uses it in place of release 1.x, never beside it. Its cell is also
named xfmr_engine, its ports, pin edges, supplies, clocks, modes and budgets
are those of release 1.x, and its ID register reads 0x58464D45_00020404
(LANES = 4). At four lanes the tile serves four slots of four solves in an
unscaled 2 us step, with strobes 1,600 cycles apart.

What differs from release 1.x is the outline, the pin positions along each
edge, the timing models and budgets, the power and the lane count. The rest
of this guide describes release 1.x, and the table below gives the
derivative's own figures. Its views are built by ``make l4_handoff`` from
the derivative's signed-off database (build/l4/flow) into
``build/handoff_l4``, with the same file names and read-back checks as
release 1.0's, and the target fails unless the abstract measures the
derivative's die.

==========================  ==========================================
Item                        Release 2.0
==========================  ==========================================
die                         226.800 x 151.200 um (3:2), origin at (0, 0)
core                        222.480 x 146.880 um, 2.16 um inside the die
mirrored copies             MY: 226.800 - x, MX: 151.200 - y
link pins (M4, west edge)   link_rx_flit 38.988 to 45.036 um,
                            link_tx_flit 45.324 to 64.236 um,
                            link_rx_credit 38.892, link_rx_valid 45.132,
                            link_tx_credit 45.228, link_tx_valid 48.780,
                            clk_link 57.612
south pins (M5)             rst_link_n 12.204, test_mode 14.316,
                            rst_core_n 37.548, clk_core 84.876,
                            step_strobe 86.316, scan_en 129.324,
                            scan_out 50.028 to 51.468, scan_in spread
                            from 0.780 to 225.996
supply straps               VDD and VSS, 1.6 um wide at 10.8 um pitch,
                            21 on M9 and 14 on M8 a rail
clk_core insertion (mean)   SS 252.6, TT 192.0, FF 155.4 ps
clk_link insertion (mean)   SS 140.7, TT 103.3, FF 82.5 ps
models against flat timing  within 2.2 ps on the link ports and
                            step_strobe at SS and FF
hand-off budgets            the link outputs lose the common clock path
                            credit, at most 7.9 ps at SS and 4.2 ps at FF
power                       106.4 mW in the sign-off workload (release
                            1.1: 102.9 mW)
ID register                 0x58464D45_00020404 (LANES = 4)
==========================  ==========================================

The pin positions above are the centres in the R0 view, from the abstract
(``xfmr_engine.lef``). The bits of each flit bus are not in order, so you
connect them from the abstract's pins, not from the release 1.x tables. The
insertion delays are the mean arrival at the registers that the hand-off
budgets use (``make l4_handoff``, work/latency files). A chip floorplan made
for release 1.x must be redone for release 2.0, because both the outline and
the pin positions differ, and a chip uses one release or the other.

Release 2.1
-----------

Release 2.1 is a speed grade of release 2.0 that runs clk_core at 900 MHz
(1.111 ns). It is synthesized and laid out again from release 2.0's RTL at
the shorter period, on the same die. Its cell is also named xfmr_engine, and
its footprint, pins, supplies, clk_link and modes are those of release 2.0.
The Release 2.0 table therefore holds for it, except for the insertion
delays, the models' accuracy, the hand-off budgets' clock path credit and
the power. The software interface is also that of release 2.0. The ID
register reads the same value, and the latencies in clk_core cycles and the
schedules are unchanged. Note that software cannot tell the grades apart
from the ID register.

A chip uses one grade for all its tiles, because both grades deliver a cell
named xfmr_engine. A chip floorplan made for release 2.0 takes release 2.1
unchanged, but your chip timing must be redone with the models of release
2.1, whose clk_core budgets are shorter.

The constraints differ from release 2.0's only in clk_core. The port budgets
outside the tile are those of release 2.0, and the share left inside the
tile shrinks with the period:

==================================  =======================  =======================
Item                                Release 2.1              Release 2.0
==================================  =======================  =======================
clk_core period                     1.111 ns (900 MHz)       1.25 ns (800 MHz)
clk_core setup uncertainty          33.3 ps (3%)             37.5 ps (3%)
step_strobe                         625 ps outside,          625 ps outside,
                                    452.7 ps inside          587.5 ps inside
scan ports on clk_core, func mode   444.4 ps outside (40%)   500 ps outside (40%)
link ports on clk_link              450 ps outside,          the same
                                    520 ps inside
shift mode                          10 ns, 300 ps setup      the same
                                    uncertainty
==================================  =======================  =======================

The six Liberty models are written from the grade's own layout and
constraints. The functional ones time clk_core at 1.111 ns, and the shift
ones use release 2.0's shift constraints.

The following figures come from the grade's sign-off run and hand-off
(runs/l4_900_closure.rst, layout of commit b1eb453):

==================================  =======================  =======================
Figure                              Release 2.1              Release 2.0
==================================  =======================  =======================
setup slack of clk_core, SS         +57.1 ps                 +64.1 ps
hold slack, FF                      +7.9 ps                  +8.3 ps
clk_core insertion (mean)           SS 274.4, TT 206.3,      SS 252.6, TT 192.0,
                                    FF 167.2 ps              FF 155.4 ps
clk_link insertion (mean)           SS 141.3, TT 103.7,      SS 140.7, TT 103.3,
                                    FF 82.8 ps               FF 82.5 ps
power in the sign-off workload      113.8 mW (2.14 mW        106.4 mW (2.04 mW
                                    leakage)                 leakage)
static IR drop, VDD / VSS           2.16% / 2.07%            2.03% / 1.95%
SLVT share of logic instances       6.9%                     4.6%
models against flat timing          within 1.9 ps            within 2.2 ps
==================================  =======================  =======================

The power is higher because the sign-off workload runs at the grade's
period, so the same work takes 11% less time. As in release 2.0, the
hand-off budgets take up to 7.9 ps of common clock path credit from the
link outputs at SS.

Release 2.1 is signed off: its release run, from a clean clone of commit
761a4e9, ended in SIGNOFF PASS with the release bars, and its hand-off views
passed their checks (runs/release.rst, Release 2.1).

Power by component
~~~~~~~~~~~~~~~~~~

The sign-off measures the power of the final netlist with its extracted
parasitics, in mode func at the SS corner (0.63 V, 100 C), with the activity
of the testbench's workload run on that netlist (``+test=workload``, the
workload case in steps of 1,600 clk_core cycles; 20.3 us for the grade and
22.8 us for release 2.0), with clk_core at the sign-off's
period as the simulator applied it (1.112 ns for the grade, 1.25 ns for
release 2.0) and clk_link at 1 ns. Glitches are not counted. The
memories' part is what their typical-only Liberty views give (the same view
at every corner) plus 4 mW for each of the 11 memories (44 mW), which the
sign-off adds by its configuration and which appears only in the total, in
the memories' part and in the workload energy. The internal, switching and
leakage parts sum the Liberty power of every instance; clock network,
sequential, combinational and memories sum to the total. These figures come
from the whole sign-offs of commit 761a4e9 (``make l4_900_signoff`` and
``make l4_signoff``), written by scripts/power_table.py from their
report.json:

.. Generated by scripts/power_table.py from the report.json of the two whole
   sign-offs of commit 761a4e9; run it again to rebuild this table.

===================================  ==================  ==================
Figure                               Release 2.1 (PASS)  Release 2.0 (PASS)
===================================  ==================  ==================
total power (mW)                                  113.8               106.4
internal (mW)                                     59.97               53.61
switching (mW)                                     7.66                6.78
leakage (mW)                                       2.14                2.04
clock network (mW)                                 5.51                5.17
sequential (mW)                                   10.42                9.39
combinational (mW)                                 6.16                5.29
memories (mW)                                     91.68               86.57
pads (mW)                                          0.00                0.00
workload (ns)                                     20290               22787
workload energy (nJ)                             2308.5              2425.1
internal + switching + leakage (mW)               69.77               62.43
total less that sum (mW)                          44.00               44.00
===================================  ==================  ==================

The grade's power is higher because the same workload takes 11% less time.
Its energy for the workload is lower, because the 44 mW added for the
memories is a constant power and the workload ends sooner. Since the
memories' figures rest on typical views and a fixed figure, a chip's power
budget should take the memories from their own data when they are known.

``make l4_900_handoff`` builds the views from the grade's signed-off
database (build/l4_900/flow) into ``build/handoff_l4_900``, with the same
file names and read-back checks as release 2.0's. Its func.sdc and
shift.sdc are written from the grade's own constraints. Before it writes
a model, the target checks the following and fails if any check misses:

=============  ============================================================
Check          Passes when
=============  ============================================================
die            the abstract measures 226.8 x 151.2 um
pins           every pin of the abstract has release 2.0's name, layer and
               place, and no pin is added or missing
constraints    clk_core in the delivered func.sdc has a period of 1.111 ns
database       the final DEF differs from release 2.0's, and a timing
               session on the database with the grade's constraints and
               its own SPEF gives clk_core no negative setup slack at SS
=============  ============================================================

Release 2.2
-----------

Release 2.2 is release 2.0's tile with its power recovered. It has release
2.0's function cycle for cycle at every port, the same ID register value,
latencies and schedules, the same die, pins, supplies, clocks, modes and
timing budgets, and the cell name xfmr_engine. A chip floorplan, chip timing
budgets and software made for release 2.0 take release 2.2 unchanged. Its
delivered func.sdc and shift.sdc give release 2.0's clocks and budgets, and
clk_core runs at 1.25 ns.

Each memory clock pin has its own clock gate inside the tile, which passes
clk_core only in cycles in which that port reads or writes, and in a few
more. The gates take their test enable from scan_en, so in scan shift every
memory sees clk_core in every cycle, as in release 2.0. Nothing of this is
visible at the ports. The memories' clock pins arrive inside the spread of
the registers' clock arrivals at SS and FF, as checked by the level's clock
report after routing.

The following figures come from the level's whole sign-off at commit
cc1a0c8 (runs/l4_lp_closure.rst):

==================================  =======================  =======================
Figure                              Release 2.2              Release 2.0
==================================  =======================  =======================
setup slack of clk_core, SS         +72.4 ps                 +64.1 ps
hold slack, FF                      +8.4 ps                  +8.3 ps
clk_core insertion at registers     SS 275.1, TT 206.4,      SS 252.6, TT 192.0,
(mean)                              FF 167.6 ps              FF 155.4 ps
power in the sign-off workload      72.7 mW (2.02 mW         106.4 mW (2.04 mW
                                    leakage)                 leakage)
static IR drop                      1.26%                    2.03%
SLVT share of logic instances       4.6%                     4.6%
==================================  =======================  =======================

The insertion figures of release 2.2 are the level's clock report (late
rising arrival at the registers, extracted wires); release 2.0's are from
its hand-off.

Power on both bases
~~~~~~~~~~~~~~~~~~~

The sign-off's power figure is taken over the whole workload run, 18,229
clk_core cycles, of which reset, link start-up, configuration and draining
take about 5,400 and the eight time steps 12,800. In release 2.0 the idle
cycles cost the memories as much as busy ones, and in release 2.2 almost
nothing, so a chip that runs steps back to back draws more than the
whole-run figure. The table gives both releases over the whole run and over
whole time steps only, from the clock edge that takes the first step strobe
to one step after the eighth, on the same netlists, parasitics and activity
(Power of the four-lane tile by memory, unit and register):

==================================  ===================  ===================
Power at SS, mode func              Release 2.2          Release 2.0
==================================  ===================  ===================
whole run, 22,786.9 ns              72.7 mW              106.4 mW
whole time steps, 16,000 ns         78.2 mW              109.0 mW
of which memories' Liberty power,   12.1 mW              42.7 mW
whole time steps
of which memories' fixed power      44.0 mW              44.0 mW
energy over whole time steps        1,250.6 nJ           1,744.5 nJ
==================================  ===================  ===================

Use the figure over time steps for a chip's power budget.

Power by component
~~~~~~~~~~~~~~~~~~

.. Generated by scripts/power_table.py from the report.json of the whole
   sign-offs of release 2.2 (commit cc1a0c8) and release 2.0 (commit
   d7fe671, release 2.0's final DEF); run it again to rebuild this table.

===================================  ==================  ==================
Figure                               Release 2.2 (PASS)  Release 2.0 (PASS)
===================================  ==================  ==================
total power (mW)                                   72.7               106.4
internal (mW)                                     20.06               53.61
switching (mW)                                     6.61                6.78
leakage (mW)                                       2.02                2.04
clock network (mW)                                 4.78                5.17
sequential (mW)                                    9.39                9.39
combinational (mW)                                 5.37                5.29
memories (mW)                                     53.15               86.57
pads (mW)                                          0.00                0.00
workload (ns)                                     22787               22787
workload energy (nJ)                             1656.4              2425.1
internal + switching + leakage (mW)               28.69               62.43
total less that sum (mW)                          44.00               44.00
===================================  ==================  ==================

The memories' part falls from 86.6 to 53.2 mW: 44 mW of it is the fixed
4 mW a memory, and the clock pins now draw power only in the cycles in which
they pulse. The rest of the tile is unchanged within 0.5 mW.

``make l4_lp_handoff`` builds the views from the level's signed-off database
(build/l4_lp/flow) into ``build/handoff_l4_lp``, with the same file names
and read-back checks as release 2.0's. Before it writes a model, the target
checks the following and fails if any check misses:

=============  ============================================================
Check          Passes when
=============  ============================================================
die            the abstract measures 226.8 x 151.2 um
pins           every pin of the abstract has release 2.0's name, layer and
               place, and no pin is added or missing
database       the final DEF differs from release 2.0's
memory gates   the database holds 19 memory clock gates, one in front of
               each memory clock pin
=============  ============================================================

Release 2.3
-----------

Release 2.3 is release 2.2's tile with spare cells in its base layers. Its
function is release 2.2's cycle for cycle at every port, with the same ID
register value, latencies and schedules, and it has the same die, pins,
supplies, clocks, modes, timing budgets and cell name. A chip floorplan,
chip timing budgets and software made for release 2.0 or 2.2 take release
2.3 unchanged; its delivered func.sdc and shift.sdc are release 2.2's, and
clk_core runs at 1.25 ns.

The tile holds 50 spare-cell islands of 15 approved RVT cells each, 750
cells and 94.0 um2 in all, fixed in place before global placement and
kept through every repair. An island has two scan flip-flops
(SDFHx1), two inverters, a BUFx2, two NAND2, two NOR2, an AOI22, an
OAI22, an XOR2, an AO21, and a tie-low and a tie-high cell. Every gate
input is on one of the island's tie nets, and no gate output has a load.
The spare flip-flops take D from the tie-low net, run on a free clock
(clk_core, and in the 14 islands of the west band, where the link port
and the packet control lie, one on clk_core and one on clk_link) and
stand in the scan chains like every other flip-flop, so the tile has 16
chains of 1,079 to 1,080 (clk_core) and 639 to 640 (clk_link) flip-flops
in place of release 2.2's 1,073 to 1,074 and 632 to 633. Every point of
the cell rows has a spare of each kind within 20 um in the west band and
the control regions and within 30 um elsewhere (runs/l4_sp_spares.rst).

Spare list
~~~~~~~~~~

``make l4_sp_handoff`` writes ``xfmr_engine_spares.txt`` beside the views,
and lists it in the manifest. It has one line for each spare cell:
instance, master, x and y in um (lower left corner, DEF coordinates),
orientation, island, region, and the tie net or nets that its inputs are
on. The list is written from the signed-off final DEF, and the target
fails if the DEF holds no spare.

A metal-only fix uses the list in this way. Pick the spares nearest the
logic to be changed, of the kinds the fix needs. For each spare gate,
take each input that the fix uses off its tie net and onto the fix's
net, and connect its output, which has no load, to the loads the fix
gives it; inputs that the fix does not use stay tied. For a spare
flip-flop, move only D from the tie net to the fix's net and take its
output to the fix's loads; its clock, scan input, scan enable and the
next flip-flop's scan input stay as they are, so the chains and their
lengths do not change. Choose a flip-flop on the clock of the logic that
it joins: in the west band each island has one of each clock. Since the
change is in routing and vias only, the base layers of the tile stay as
signed off. The fix itself, its equivalence and its sign-off belong to
the release that makes it.

Figures
~~~~~~~

The following figures come from the level's whole sign-off with --record
on the layout of commit 36d5a1b and its closure runs
(runs/l4_sp_closure.rst):

==================================  =======================  =======================
Figure                              Release 2.3              Release 2.2
==================================  =======================  =======================
setup slack of clk_core, SS         +50.4 ps                 +72.4 ps
hold slack, FF                      +7.6 ps                  +8.4 ps
clk_core latency at registers, SS;  248.3 ps; 16.8 ps        255.7 ps; 23.9 ps
skew
power in the sign-off workload      72.97 mW (1.99 mW        72.69 mW (2.02 mW
                                    leakage)                 leakage)
static IR drop                      1.26%                    1.26%
SLVT share of logic instances       4.3%                     4.6%
routed utilization                  56.9%                    56.6%
scan chains (clk_core; clk_link)    14 of 1,079 to 1,080; 2  14 of 1,073 to 1,074; 2
                                    of 639 to 640            of 632 to 633
==================================  =======================  =======================

Release 2.3's synthesis read the level's whole constraints, common.sdc
included, which releases 2.1 and 2.2 did not; layout and sign-off read
the same files as release 2.2's.

``make l4_sp_handoff`` builds release 2.2's views and the spare list from
the level's database (build/l4_sp/flow) into ``build/handoff_l4_sp``.
Before it writes a view, it checks the die (226.8 x 151.2 um), the pins
against release 2.0's, that the final DEF is neither release 2.0's nor
release 2.2's, the 19 memory clock gates, and that the spare list can be
written, and it fails if any check misses; ``make l4_sp_handoff_fault``
shows it refusing release 2.2's database.

Release 2.3.1
-------------

Release 2.3.1 is a metal-only fix of release 2.3. It changes two register
bits and nothing else at the ports: FLAGS bit 5, not converged, and the
identity's version, which reads 3 (0x58464D45_00030404). The interface
specification gives the bit's cases. A host that watches convergence can
poll FLAGS alone and read the four SLOT_STATUS registers only when bit 5 is
set. Software that reads the version can tell the revision; software made
for version 2 reads bit 5 as reserved and is not affected.

The die, pins, abstract, supplies, clocks, modes, port budgets, latencies,
schedules and cell name are release 2.3's, and so are the base layers and
every cell of the tile: the fix moves pins of 13 spare cells and two other
cells onto new nets and routes 29 nets on M2 to M4. A chip that holds
release 2.3 takes release 2.3.1 in the same place, with the same
floorplan, budgets and delivered SDC files.

=============================  ====================================================
Item                           Release 2.3.1 against release 2.3
=============================  ====================================================
ID                             0x58464D45_00030404 (version 3), was
                               0x58464D45_00020404
FLAGS                          bit 5, not converged, added
GDS layers changed             M2, M3, M4, V1, V2, V3 (xfmr_engine_masks.txt)
GDS layers unchanged           every base layer, M1, M5 to M9, V0 and V4 to V9,
                               pins and labels
abstract (LEF)                 equal byte for byte
timing models                  rebuilt from the fixed database
pins, budgets, SDC             unchanged
=============================  ====================================================

A chip team that has made release 2.3's masks re-makes the six masks of
the list and keeps the rest. ``make l4_sp_eco_handoff`` builds release
2.3's views from the fixed database into ``build/handoff_l4_sp_eco``, and
adds three files to the manifest:

==============================  =====================================================
File                            Contents
==============================  =====================================================
``xfmr_engine_edits.txt``       the edit table: spare instance, pin, the net it
                                leaves and the net it joins, one line an edit
``xfmr_engine_spares.txt``      the spare list, each spare marked used or free
``xfmr_engine_masks.txt``       the GDS layers whose merged shapes differ from
                                release 2.3's GDS, with the count of changed shapes
==============================  =====================================================

The target fails if either GDS cannot be read, if no layer differs, if the
final DEF is release 2.0's, 2.2's or 2.3's, or if the abstract differs from
release 2.3's; ``make l4_sp_eco_handoff_fault`` shows it refusing release
2.3's database. The free spares still reach every point of the rows within
release 2.3's bounds in 43 of the 49 regions and kinds; around island 34
the control region's NAND2, NOR2, OAI22, XOR2 and AO21 are now up to
28.1 um away, and its inverters 20.1 um (runs/l4_sp_eco.rst).

Release 2.4
-----------

Release 2.4 is release 2.3.1's function laid out again from its RTL, with
one fault mended. Releases 1.0 to 2.3.1 wrote each flit of a VOLTAGE packet
into the voltage set as it arrived, so a step that started while a packet of
its slot was being written could run on the new voltages under the old tag,
and a link reset could leave part of a new packet over a waiting one. In
release 2.4 a packet is written only once it is whole, and the slot does not
start while its packet is written (interface specification, Time steps). A
host whose steps start before the next packet of their slot arrives sees no
difference. The fault needs a packet for a slot whose earlier packet still
waits, arriving within about 13 cycles of that slot's start (on a strobe, or
on the restart after a step overrun), or a link reset during such a packet.

The die, pins, abstract size, supplies, clocks, modes, port budgets,
latencies, schedules and cell name are release 2.3's, and so is the
identity (version 3). The layout is new: every mask differs from release
2.3.1's, and the timing models, netlists, parasitics and spare list are
rebuilt. Island 34's first spare flip-flop holds the not-converged flag, as
in release 2.3.1, and the spare list marks it used; the other 749 spares are
free and where release 2.3 placed them. Global routing kept 10% of M6 in
reserve, where the other layers keep 20%, so an ECO that crosses the factor
banks has less M6 margin there. ``make l4_voltage_handoff`` builds the views
into ``build/handoff_l4_voltage`` with the spare list, and fails if the
final DEF is release 2.0's, 2.2's, 2.3's or 2.3.1's (``make
l4_voltage_handoff_fault``).

Outline and orientation
-----------------------

==========================  ==========================================
Item                        Value
==========================  ==========================================
die                         216.864 x 144.720 um, origin at (0, 0)
core                        212.544 x 140.400 um
core offset                 2.16 um on each side
rows and sites              0.27 um rows, 0.054 um sites (asap7sc7p5t)
M4 and M5 tracks            0.048 um pitch, first track at 0.012 um
signal pins                 M4 on the west edge, M5 on the south edge
supply pins                 VDD and VSS straps on M8 and M9
layers used inside          signals M2 to M7, supplies M1 and M2 and M5 to M9
==========================  ==========================================

The die measures a whole number of M4 and M5 pitches (4,518 across, 3,015
up). The abstract obstructs M1 to M7 over the whole die, so your router
reaches the block only at its pins. M8 and M9 hold only the supply straps.
M1 carries only the cells' own pins and rails. Global routing closed with
every layer from M2 to M7 adjusted by 0.20 and no overflow, so an ECO inside
the tile has that margin on every layer (run record Global and detailed
routing, section Routing margin over the factor banks).

You may place a copy in R0, MY, MX or R180. Never rotate it by 90 degrees,
because the west pins are on M4 (horizontal) and the south pins on M5
(vertical), and the supply straps would then run against the direction of
their layers. With (x, y) the position of a pin in the R0 view, the pins fall
as follows:

===========  ==========  ==================  ===================================
Orientation  Link pins   Clock, reset, test  Pin position from the copy's origin
===========  ==========  ==================  ===================================
R0           west edge   south edge          (x, y)
MY           east edge   south edge          (216.864 - x, y)
MX           west edge   north edge          (x, 144.720 - y)
R180         east edge   north edge          (216.864 - x, 144.720 - y)
===========  ==========  ==================  ===================================

The centre line of each pin lies on a track of the block, 0.012 um plus a
whole number of 0.048 um pitches from its origin. A mirrored copy therefore
puts the mirrored coordinate 0.024 um off the tracks of an R0 copy placed on
the same grid. Place R0 copies with their origin on a multiple of 0.048 um,
and shift a copy by 0.024 um in each direction in which it is mirrored (x for
MY, y for MX, both for R180). Its pins then fall on the same M4 and M5 tracks
as those of the R0 copies.

Pin map
-------

The pin positions come from the PINS section of ``build/flow/final.def``. Each
signal pin is 0.084 um deep from the die edge and 0.024 um wide, and its
position below is its centre in the R0 view. Pins of one group stand 0.096 um
apart, which is every second M4 or M5 track.

West edge
~~~~~~~~~

All west pins are on M4, at x = 0.042 um.

==============  =====  ====  =================================  ===========
Bus             Dir    Pins  Centre y (um)                      Pitch (um)
==============  =====  ====  =================================  ===========
link_tx_flit    out    64    37.356 to 43.596                   0.096
link_tx_credit  in     1     43.692, above the link_tx band     0.096
link_tx_valid   out    1     40.524, inside the link_tx band    0.096
link_rx_credit  out    1     40.428, inside the link_tx band    0.096
link_rx_flit    in     64    14 bits from 43.884 to 45.132,     0.096 in
                             12 bits from 46.476 to 70.476,     the lower
                             38 bits from 70.956 to 74.508      and upper
                                                                bands
link_rx_valid   in     1     43.788, below the lower rx band    0.096
clk_link        in     1     70.860, below the upper rx band    0.096
==============  =====  ====  =================================  ===========

The bits of each flit bus are not in order, so you connect them from these
two tables, which give the centre y in um of bit (row + column):

link_tx_flit

=====  =======  =======  =======  =======  =======  =======  =======  =======
Bits   +0       +1       +2       +3       +4       +5       +6       +7
=====  =======  =======  =======  =======  =======  =======  =======  =======
0       41.100   43.404   40.140   43.500   41.004   42.636   42.828   43.308
8       41.484   41.388   40.620   38.124   42.444   37.932   42.540   41.580
16      37.548   37.644   39.084   38.988   41.868   38.604   39.468   42.348
24      37.452   38.316   39.276   38.412   39.756   40.236   40.332   39.852
32      41.772   42.924   41.292   40.908   42.156   42.732   41.676   38.892
40      40.812   38.508   43.020   38.700   43.212   41.964   39.180   42.252
48      39.372   38.028   37.356   38.796   40.044   42.060   43.596   37.740
56      39.660   39.948   38.220   43.116   40.716   39.564   41.196   37.836
=====  =======  =======  =======  =======  =======  =======  =======  =======

link_rx_flit

=====  =======  =======  =======  =======  =======  =======  =======  =======
Bits   +0       +1       +2       +3       +4       +5       +6       +7
=====  =======  =======  =======  =======  =======  =======  =======  =======
0       45.132   72.492   71.724   50.508   53.004   74.028   73.644   71.052
8       74.124   44.940   46.476   44.268   71.532   44.556   73.452   44.364
16      74.412   44.652   47.436   44.460   72.108   71.148   72.396   72.588
24      72.012   44.844   74.508   72.972   71.340   73.740   51.948   58.380
32      55.308   69.516   73.932   45.036   73.068   64.620   73.260   71.244
40      73.548   72.876   71.436   67.980   74.220   74.316   73.164   72.300
48      72.684   72.204   71.916   70.956   71.820   71.628   44.076   43.884
56      43.980   44.172   72.780   44.748   66.252   73.836   73.356   70.476
=====  =======  =======  =======  =======  =======  =======  =======  =======

South edge
~~~~~~~~~~

All south pins are on M5, at y = 0.042 um.

==============  =====  ====  =================================  ===========
Bus             Dir    Pins  Centre x (um)                      Pitch (um)
==============  =====  ====  =================================  ===========
scan_in         in     16    bits 0 to 3 and 10 to 15 from      0.096
                             0.780 to 1.644, bits 4 to 9 from
                             215.532 to 216.012
test_mode       in     1     36.012
rst_link_n      in     1     37.548
scan_out        out    16    48.492 to 49.932                   0.096
clk_core        in     1     82.092
rst_core_n      in     1     84.780
step_strobe     in     1     92.940
scan_en         in     1     119.340
==============  =====  ====  =================================  ===========

Centre x in um of each scan bit:

==========  =======  =======  =======  =======  =======  =======  =======  =======
Bits        +0       +1       +2       +3       +4       +5       +6       +7
==========  =======  =======  =======  =======  =======  =======  =======  =======
scan_in 0     0.780    1.452    1.548    1.644  215.532  215.628  215.724  215.820
scan_in 8   215.916  216.012    0.876    0.972    1.068    1.164    1.260    1.356
scan_out 0   49.548   49.452   49.260   48.780   48.588   49.068   49.836   48.492
scan_out 8   48.684   49.740   49.164   49.356   48.876   49.932   48.972   49.644
==========  =======  =======  =======  =======  =======  =======  =======  =======

Port loads
~~~~~~~~~~

The sign-off assumed a BUFx4_ASAP7_75t_R driving each input and 10 fF on
each output. The load that each input presents, pin and wire together (fF,
from the port timing session), is:

========================================  ============  ============  ============
Inputs                                    SS            TT            FF
========================================  ============  ============  ============
clk_core                                  2.09 to 2.68  2.28 to 2.86  2.54 to 3.14
clk_link                                  3.15 to 3.74  3.34 to 3.92  3.61 to 4.20
link inputs                               0.54 to 1.19  0.57 to 1.21  0.62 to 1.26
step_strobe, resets, test_mode, scan_en   0.55 to 0.72  0.59 to 0.75  0.63 to 0.80
scan_in 0 to 4, 6, 9, 11 and 13 to 15     0.71 to 0.96  0.74 to 0.99  0.79 to 1.04
scan_in[5]                                4.54 to 4.69  4.57 to 4.72  4.62 to 4.76
scan_in[7]                                4.73 to 4.87  4.76 to 4.90  4.81 to 4.94
scan_in[8]                                6.11 to 6.38  6.17 to 6.44  6.27 to 6.52
scan_in[10]                               7.51 to 7.68  7.55 to 7.72  7.62 to 7.79
scan_in[12]                               7.55 to 7.86  7.64 to 7.95  7.77 to 8.08
========================================  ============  ============  ============

The range runs from the falling to the rising pin capacitance. Each clock pin
drives the BUFx24_ASAP7_75t_L at the root of its tree. Each other input
drives one port buffer (BUFx4_ASAP7_75t_L), except five bits of scan_in.
Hold buffers (BUFx4_ASAP7_75t_R) stand between the pin and the port buffer on
scan_en (three) and on bits 0, 5, 8, 15, 16, 17, 39 and 58 of link_rx_flit
(one each). Bits 5, 7, 8, 10 and 12 of scan_in reach a slew repair buffer
(BUFx2 to BUFx12) through a long wire, which holds most of their load.

Link between two tiles
----------------------

Two tiles whose links face each other stand with their link edges across a
channel, one copy in R0 and the other in MY (or MX and R180), at the same
height. The pins then keep their heights, so each output faces the output of
the same name, and each wire of the channel must jog up or down to reach its
input:

==========================  ==========================
Output of one tile          Input of the other tile
==========================  ==========================
link_tx_flit[i]             link_rx_flit[i]
link_tx_valid               link_rx_valid
link_rx_credit              link_tx_credit
==========================  ==========================

The jog is 22.8 um on average and 36.9 um at most (link_tx_flit[16] to
link_rx_flit[16]). Each tile takes clk_link at its west pin.

Each link port is registered at the boundary in the clk_link domain. Each
link input and output has 450 ps outside the tile, counted from the mean
clk_link arrival at the tile's registers, of the 1,000 ps period less 30 ps of
setup uncertainty. The outside share of one tile holds the channel and the
inside share of the neighbour, so the channel must fit within 450 ps less the
neighbour's inside share. step_strobe is registered in the clk_core domain
with 625 ps outside, counted from the mean clk_core arrival, of the 1,250 ps
period less 37.5 ps. Each inside share below is the budget inside the tile
(520 ps for the link, 587.5 ps for step_strobe) less the slack, and each hold
slack was judged with 0 ps outside (port timing session, functional
constraints):

====================  ===========  ===========  ===========  ==============
Ports                 Inside, SS   Inside, TT   Inside, FF   Hold slack, FF
====================  ===========  ===========  ===========  ==============
link inputs           148.2 ps     99.7 ps      77.4 ps      10.6 ps
link outputs          229.7 ps     151.5 ps     107.3 ps     51.2 ps
step_strobe           235.8 ps     156.1 ps     117.5 ps     32.4 ps
====================  ===========  ===========  ===========  ==============

A link path runs from the output register of one tile to the input register
of the other. At SS the sending tile uses 229.7 ps of it, so the channel, and
any lead of the receiving tile's mean clk_link arrival over the sending
tile's, may take 450 - 229.7 = 220.3 ps within the receiver's budget. The
receiver's 148.2 ps would leave 301.8 ps within the sender's budget, so
220.3 ps is the limit. The path as a whole, 229.7 + 148.2 + 30 ps of
uncertainty, leaves 592.1 ps of the 1,000 ps, so the budget holds a margin
beyond that. For hold the two slacks add up, because each side was judged
with 0 ps outside. A receiving tile whose clk_link arrives later than the
sender's can therefore lag by 10.6 + 51.2 = 61.8 ps at FF, plus the fastest
delay of the channel.

The outputs were timed into 10 fF. The flow platform's wire values (about 0.17
to 0.19 fF per um on M4 and M5) put that at about 50 um of wire with the
neighbour's input pin, which the longest jog already takes 37 um of. Keep the
channel narrow, or time the link at its real load with the timing models. The
inputs were timed from a BUFx4 driver, while the real driver is the
neighbour's output cell (a BUFx2_ASAP7_75t_R on the slowest output), so time
the pair with the models too.

The models and flat timing of the routed netlist, both with the hand-off
constraints in functional mode, differ by at most 0.8 ps on these ports
(``make handoff`` on ``build/flow``, the layout of commit 6fd368b,
``model_accuracy.txt``):

========  ============  ===========  ============
Corner    Ports         Setup (ps)   Hold (ps)
========  ============  ===========  ============
SS        link inputs   +0.5         -0.6
SS        link outputs  -0.8         +0.4
SS        step_strobe   +0.2         -0.3
FF        link inputs   +0.4         -0.5
FF        link outputs  -0.6         +0.3
FF        step_strobe   +0.1         -0.2
========  ============  ===========  ============

A difference is the model's slack less the flat one, so a positive one is
optimistic. No path of these ports passes a memory, so none of these figures
rests on the memories' typical-only views.

Supplies
--------

The VDD and VSS pins are straps on M8 and M9 that cover the core, each 1.6
um wide. Each rail has 20 vertical straps on M9 and 13 horizontal ones on M8,
at a pitch of 10.8 um, and the VSS strap lies 3.2 um before the VDD strap of
its pair. The M9 straps run from y = 2.151 to 142.569 um and the M8 straps from
x = 2.160 to 214.704 um. With k counting from 0, the strap centres are (um):

===========  ===================  ===================  ===================  ===================
Orientation  M9 VDD, k to 19      M9 VSS, k to 19      M8 VDD, k to 12      M8 VSS, k to 12
===========  ===================  ===================  ===================  ===================
R0           x = 7.360 + 10.8k    x = 4.160 + 10.8k    y = 7.360 + 10.8k    y = 4.160 + 10.8k
MY           x = 4.304 + 10.8k    x = 7.504 + 10.8k    as R0                as R0
MX           as R0                as R0                y = 7.760 + 10.8k    y = 10.960 + 10.8k
===========  ===================  ===================  ===================  ===================

A mirrored copy thus puts its VDD straps near the places where an R0 copy has
VSS. R180 takes the MY column for M9 and the MX column for M8.

The grid inside the block is:

==========  ==========  =====================================================
Layer       Direction   Straps
==========  ==========  =====================================================
M1, M2      horizontal  cell rails, 0.018 um
M5          vertical    0.12 um at 4.32 um over the core; over each macro
                        three pairs at 2.16 um (register files) or six pairs
                        at 2.52 um (larger memories) to its M4 supply pins
M6          horizontal  0.288 um at 5.4 um
M7          vertical    0.544 um at 10.8 um
M8          horizontal  1.6 um at 10.8 um, pins
M9          vertical    1.6 um at 10.8 um, pins
==========  ==========  =====================================================

The static IR drop limit is 3% per rail at SS (0.63 V), with each SRAM taken
at 4 mW. The block's drop was computed with each M9 strap as an ideal
source, so your grid must deliver the rest of the limit to the M9 straps:

======  ============================  ========================
Rail    Block drop, M9 straps ideal   Left to the chip grid
======  ============================  ========================
VDD     2.25% (14.2 mV)               0.75% (4.7 mV)
VSS     2.27% (14.3 mV)               0.73% (4.6 mV)
======  ============================  ========================

The drops come from the ninth whole sign-off, and the run record
Static IR drop gives the grid that was chosen and why. At the 102.8 mW of the
same run a tile draws about 163 mA at 0.63 V, and 16 tiles draw about 2.6 A.
Feed each M9 strap along its length, because the block's figure assumes it.

Clocks
------

Each clock has a tree of its own inside the tile, built from BUFx24_ASAP7_75t_L
buffers at the root and BUFx12_ASAP7_75t_L buffers below. The insertion delay
is the late rising arrival at the flip-flop clock pins, counted from the clock
pin with the sign-off's BUFx4 driving it (6 to 8 ps of it at SS), on the
routed and extracted design (``make clock_report`` on ``build/flow``, the
layout of commit 6fd368b). The pin load is from the port timing session.

======  ========  ==========================  ======  ==============  ===========
Corner  Clock     Insertion delay, min /      Skew    Memory clock    Pin load
                  mean / max (ps)             (ps)    pins, mean      (fF)
======  ========  ==========================  ======  ==============  ===========
SS      clk_core  258.4 / 273.5 / 287.4       29.1    285.2 ps        2.09 to 2.68
SS      clk_link  116.4 / 118.1 / 119.4       3.0                     3.15 to 3.74
TT      clk_core  192.0 / 202.8 / 213.1       21.1    212.1 ps        2.28 to 2.86
TT      clk_link  86.4 / 87.7 / 89.0          2.6                     3.34 to 3.92
FF      clk_core  151.6 / 163.0 / 172.4       20.8    170.8 ps        2.54 to 3.14
FF      clk_link  69.2 / 70.7 / 72.2          2.9                     3.61 to 4.20
======  ========  ==========================  ======  ==============  ===========

The sign-off command, on its extraction and with the latency taken midway
between early and late, read 253 ps of mean latency on clk_core and 109 ps on
clk_link at SS and 25.9 ps of skew (ninth whole sign-off).

All 16 tiles are alike, so you balance your tree to equal arrival at their
clock pins. To clock a tile's registers together with registers outside it,
bring the clock to the tile's pin earlier by the mean insertion delay of the
corner. Between two linked tiles, the clk_link arrivals must stay within the
window of the section Link between two tiles. The receiver may lead the
sender by 220.3 ps at SS less the channel, and lag it by 61.8 ps at FF plus
the fastest channel delay.

Resets
------

rst_core_n and rst_link_n are asynchronous, active low, and synchronized in
the tile by three flip-flops in their own clock domain, so they act only
while their clock runs. The tile times each from its pin to the first stage of
its synchronizer only, within one link period, so your reset tree needs no
timing against the clocks. The rules are given in the interface specification,
section Resets, and come from the design review, rows A5 and B4:

==================================  ============================================
Rule                                Value
==================================  ============================================
minimum low time                    64 ns for each reset, with both clocks
                                    running
power-up                            assert both together
release                             in either order, since each acts in its
                                    own domain and the core side answers a
                                    flush request while rst_core_n is low
release skew of rst_link_n between  at most 16 ns
the two tiles of a link
==================================  ============================================

rst_link_n is shared by the two ends of a link, so you drive both tiles of a
link from one rst_link_n net. Each receiver returns its first credit 32 link
cycles after its reset ends, which covers the 16 ns.

The testbench applies both resets for 64 ns from four random start states,
and the RTL checks wait for the first cycle of core reset (design review, row
C6).

Test
----

The tile has full scan, with 16 chains that shift at 100 MHz in both clock
domains. Chain k runs from scan_in[k] to scan_out[k]. The flip-flops are
SDFHx1, which have only QN, so a chain of odd length inverts.

===================================  ========  =======  ========
Chains                               Clock     Length   Inverts
===================================  ========  =======  ========
0, 1, 2, 4, 5, 6, 7, 8, 9, 11, 12    clk_core  963      yes
3, 10, 13                            clk_core  962      no
14                                   clk_link  632      no
15                                   clk_link  633      yes
===================================  ========  =======  ========

The lengths are release 1.0's; each later release gives its own in its
section above (release 2.3 and 2.3.1: 14 chains of 1,079 to 1,080 and 2
of 639 to 640 flip-flops). They come from the chain report of the layout
(``build/flow/reports/scan_chains.txt``), and the shift simulation of the
ninth whole sign-off passed all bits of the 16 chains on the routed
netlist. The chains hold 14,744 flip-flops, and a load of the longest
(963) takes 9.63 us at 100 MHz.

The test controls are used as follows:

===========  ==================================================================
Port         Use
===========  ==================================================================
test_mode    1 for the whole test and 0 in operation, static in each mode. It
             holds link_tx_valid and link_rx_credit at 0, so that shift sends
             nothing to the neighbour; link_tx_flit follows the shifted data
             while link_tx_valid is 0.
scan_en      1 while the chains shift and 0 for the capture, so it changes
             between the last shift and the capture. It enables all clock
             gates and selects the scan input of all flip-flops.
scan_in      16 chain inputs, each timed in its chain's clock
scan_out     16 chain outputs, each timed in its chain's clock
===========  ==================================================================

After the last shift, keep test_mode at 1 and both resets low, with both
clocks running, for at least 8 cycles of clk_link and 8 cycles of
clk_core. Then drop test_mode, and release the resets only after that. The
shift leaves scan data in the link's reset synchronizer and in the link
port's registers, so a test_mode that falls before the held rst_link_n has
passed the three synchronizer stages lets the tile send the neighbour tile
up to three flits built from that data, and credits that it does not owe.
Release 2.3's final netlist needs 4 cycles of clk_link, over random, all-one,
all-zero and worst-case loads at operating and shift rates, and no
clk_core logic takes part. The margin covers a test_mode fall at the
fourth edge, since test_mode is not timed, and a count that starts an edge
or two early. The fix of release 2.3.1 changes no cell or net of the link
port.

In shift mode both clocks run at 10 ns. scan_in, scan_out and scan_en have
40% of the period (4.0 ns) outside the tile, with a minimum of 0, counted from
the mean clock arrival. The shift constraints time scan_en as a data input of
both clk_core and clk_link, and the functional constraints hold it at 0. Your
scan_en must therefore arrive within 4.0 ns of the mean arrival of each shift
clock and change no earlier than that arrival (0 ps minimum). The port timing
session gives, in shift mode:

===========  ===============  ===============  ===============
Port         Inside, SS       Setup slack, SS  Hold slack, FF
===========  ===============  ===============  ===============
scan_in      255.0 ps         5,445.0 ps       18.4 ps
scan_out     361.9 ps         5,338.1 ps       51.0 ps
scan_en      1,503.9 ps       4,196.1 ps       71.7 ps
===========  ===============  ===============  ===============

The scan_en figures are those of clk_core, the worse of the two clocks for
both setup and hold. The flow repairs hold in shift mode as well, so the tree
from the port to the 14,744 SE pins and the test enables of the 149 clock
gates starts with three hold buffers in front of the port buffer and six
behind it. ``make scan_enable_report`` on ``build/flow`` (the layout of commit
6fd368b) gives the tree's latest arrival at SS as 5,653.8 ps after the clock
edge at the tile's clock pin, which includes the mean clock arrival and your
4 ns. It lies at a register in lane 1's multiply-add unit. The tree's largest
slew is 171.9 ps at SS, against the library's limit of 320 ps.

Timing models
-------------

The Liberty models cover both modes at three corners. Functional mode runs
clk_core at 1.25 ns and clk_link at 1.0 ns, with 3% of each period as setup
uncertainty and 10 ps for hold. Shift mode runs both clocks at 10 ns, with
300 ps and 10 ps.

======  ==============  ===========  =====================================
Corner  Supply          Temperature  Models
======  ==============  ===========  =====================================
SS      0.63 V          100 C        func and shift
TT      0.70 V          25 C         func and shift
FF      0.77 V          0 C          func and shift
======  ==============  ===========  =====================================

Cells and wires carry a derate of 5% early and late. The memories have a
typical view only (0.70 V, 25 C), which all corners use, and their
delays carry 10% instead. Each path through a memory is therefore an
estimate, and so are the hold buffers sized for the memories' 50 ps of hold
and the power and IR figures that include the memories. The memories have no
layout. Their cells are empty in the GDS, and DRC and LVS treat them as black
boxes.

Hand-off views
--------------

``make handoff`` builds the views from the final database into
``build/handoff`` (make variable HANDOFF_DIR). It only reads ``build/flow`` and
rebuilds no stage of the flow.

=====================================  =========================================
File                                   Contents
=====================================  =========================================
xfmr_engine.gds                        merged and filled layout, as judged by
                                       the sign-off
xfmr_engine.lef                        abstract with the die, each signal pin
                                       with its layer and position, VDD and VSS
                                       on M8 and M9, and obstructions over M1
                                       to M7
xfmr_engine_func_ss.lib and the        Liberty models of func and shift at SS,
other five                             TT and FF, from the routed design and
                                       its SPEF, one session a corner
xfmr_engine.v                          final netlist, for chip timing
xfmr_engine_pg.v                       final netlist with the physical cells
                                       and supply pins, for chip LVS
xfmr_engine.spef                       parasitics of the final layout
func.sdc and shift.sdc                 constraints of each mode, with the port
                                       budgets as plain numbers
xfmr_engine.odb                        final database
approved_cells.txt                     approved cell list of the tile
model_accuracy.txt                     the models against flat timing on the
                                       link ports and step_strobe
manifest.txt                           each file with its SHA-256 checksum
                                       and the commit it came from
=====================================  =========================================

Your timer reads the hand-off SDC files alone, without the sign-off
command's SDC procedure at_mean_arrival. Their budgets count from the clock
pins. The mean clock arrival at the registers is added to each input delay
and taken from each output delay. It differs by about 100 ps between SS and
FF, so each file holds one set of budgets for each corner, and the Tcl
variable handoff_corner (slow, typical or fast, default slow) picks one. Set
it before you read the file, and time one corner a session. The inputs then
give the slacks of the block's own constraints exactly, and the outputs lose
the common clock path credit, at most 6.1 ps at SS (``make handoff``,
``model_accuracy.txt``). Each exception keeps its
reason. The models were written from constraints without a driving cell, so
their arcs hold no driver delay and you apply your own.

Before it writes the manifest, the target reads each view back. A fresh
session of the placer reads the kit's technology LEF and the abstract and
places one copy of the block, and the timer reads each Liberty model against
the SDC of its mode and reports each port that has a budget. The target
fails on a view that cannot be read or a port that is missing.
It also reads the three models of each mode side by side and fails unless,
for every output's clock-to-output arcs and each clock's insertion delay, the
smallest delay falls from SS to TT to FF (``corner_order_func.txt`` and
``corner_order_shift.txt`` in ``build/handoff/work``). A model written while
another corner was loaded can carry that corner's delays, and a fast model
with the slow clock-to-output would hide hold misses at the chip top; the
models are written one corner a session, and this check shows that they
differ. In the ``make handoff`` of the layout of commit 6fd368b, 82 func
outputs and 80 shift outputs (link_tx_valid and link_rx_credit are held low
in shift) and both clocks passed it. The closest pair is clk_link's insertion
delay, 91.6 ps at SS, 69.6 ps at TT and 57.1 ps at FF; link_tx_valid's
clock-to-output starts at 245.1, 169.4 and 130.1 ps.

Flat timing of the chip across several tiles may find hold inside a tile a
few picoseconds worse than the tile's own sign-off. The tile keeps 9.1 ps of
hold slack at FF (the ninth whole sign-off) for that.

``make handoff_fault`` drops one pin from a copy of the abstract and one port
from a copy of a model, and gives the corner order check the SS model of func
in place of its FF model. It passes only if all three checks then fail.

Approved cell list
------------------

The product uses only the yield-approved cells, and your stages use the same
list. To write it into a folder of your choice, run::

    make approved_list APPROVED_DIR=<folder>

It reads the installed ASAP7 libraries of the three flavours (RVT, LVT and
SLVT) and writes ``approved_cells.txt``, ``dont_use_cells.txt`` (for your
dont-use setting), ``physical_cells.txt`` (taps, fillers and decaps) and
``cell_rules.tsv``, which gives each cell's verdict and reason. For yield it
removes:

- logic cells with a drive below x1 (the xp cells)
- AOI and OAI cells with three transistors in series in one network and two
  or more in the other
- flip-flops with an asynchronous set or reset
- latches other than the integrated clock gates

It also bars the cells of the kit's SRAM threshold flavour, which lies outside
the three, and the multi-bit flip-flops, which have no layout. On the
installed kit the script gives 396 approved, 439 barred and 34 physical cells
(``make cells``, which writes ``build/cells``), the same list that the tile
was built with.

Open items and known weaknesses
-------------------------------

==========================================  ===================================================
Item                                        What it means for you
==========================================  ===================================================
memories typical-only, without layout       paths through them are estimates, and the GDS,
                                            DRC and LVS hold them as empty cells
DRC on 66 of the die's 330 windows          your chip DRC is the first check of the other 264
antenna rules                               not checked, since the kit has none
LVS without a device deck                   the GDS's metal and vias were traced to the cells'
                                            pins, and no device was extracted
link input hold of 10.6 ps at FF            a neighbour other than a tile must keep to the
                                            0 ps minimum outside (Link between two tiles)
link outputs timed into 10 fF               a wide channel needs the real load timed
hand-off constraints                        one set of budgets per corner, picked by
                                            handoff_corner, so a session that loads
                                            several corners gets one corner's budgets
no ATPG patterns run                        scan is proven for shift only, by a simulation
                                            without timing, and equivalence was proven with
                                            scan_en at 0
three surviving mutants                     link_port's transmit discard, hist_update's host
                                            read hit and link_running are reached by no
                                            input that the interface specification allows
                                            (design review, Known weaknesses W1 to W3), so
                                            keep the resets and the link within it
release 2.2: register clock gating          the free registers keep release 2.0's clocking,
                                            which costs up to about 7 mW (an upper bound
                                            from the measurement); no operand isolation
release 2.1 and 2.2: synthesis constraints  synthesis of these two levels read their
                                            constraints without the port budgets, derates and
                                            crossing exceptions of common.sdc; their layout
                                            and sign-off read them in full, so the delivered
                                            timing is not affected; release 2.3 synthesizes
                                            with them whole
release 2.3: spare reach in the history     the rows between and beside the history banks
corner                                      have spares within 25.8 um, not 20 um, since
                                            no island stands in the banks' pin channels
release 2.3: spares                         spare cells serve fixes of a few gates and
                                            flip-flops; the metal-only fix itself, its
                                            equivalence and its sign-off are the next
                                            release's
release 2.2: power over time steps          budget 78.2 mW for back-to-back steps, not the
                                            sign-off's 72.7 mW over the whole workload run
==========================================  ===================================================

The link and hand-off figures come from the port timing session and
``make handoff``, and the others from the ninth whole sign-off,
the design review and the status in the README.
