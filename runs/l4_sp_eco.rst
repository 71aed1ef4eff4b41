Metal-only fix of the spare-cell tile
=====================================

Release 2.3.1 adds FLAGS bit 5 (not converged) and identity version 3 to
release 2.3 as a metal-only fix on its routed database (doc/plan.rst,
Release 2.3.1). Every stage ran on cores 0 to 7 with 8 threads unless a
line says otherwise.

==================================  ====================================================
Target                              What it gives
==================================  ====================================================
``make l4_sp_eco_src``              release 2.3's sources with the fix's patches, and
                                    the cases of the patched model
``make l4_sp_eco_equiv_netlist``    the equivalence of release 2.3's routed netlist
                                    edited by the table with the patched RTL
``make l4_sp_eco_gds``              the edits, the scratch route, the splice, the fixed
                                    database, DEF, netlist and parasitics, the routing
                                    rules check, and the GDS
``make l4_sp_eco_spares``           the spare report with the edit table
``make l4_sp_eco_signoff``          whole sign-off and the project's own checks
``make l4_sp_eco_handoff``          hand-off views, edit table, spare list and mask list
``make l4_sp_eco_picture``          runs/l4_sp_eco_layout.png
==================================  ====================================================

Mapping
-------

The nets of each term were found in release 2.3's routed netlist
(build/l4_sp/flow/final.v) from the cones of the registers that use them:
the overrun flag's and FLAGS bits 0 to 3's next states gave the write
decode and the reset buffers, the not-converged counters' low bits gave the
four slot events, and the 15 reply words' bit-5 and bit-16 inputs gave the
read value's shared nets. The address selects were found by evaluating every
net within ten gates of the word address register on 1,024 addresses, with
the other inputs drawn at random twice: one net equals the whole address
0x03 (and its inverse), and one the whole address 0x00, so no decode was
built from spares. The table, applied to the netlist by
``scripts/l4_sp_eco_edits.py``, was proved equal to the patched RTL before
any layout run (``make l4_sp_eco_equiv_netlist``: EQUIVALENT, exit 0), and
again after each change of the table.

Routing
-------

The edit stage (flow/l4_sp_eco_edit.tcl) reads release 2.3's final
database, tries the first edit with dont_touch held, which the database
refuses (``[ERROR ODB-0370] Attempt to disconnect term D of dont_touch
instance u_spares.u_island_34.u_flop_a``), lifts dont_touch on the table's
13 instances and 4 nets, applies the 28 edits and sets it again. The
changed nets are then routed in a scratch DEF in which every other net is a
special net, its wiring within 10 um of the changed pins written as special
wiring, so that the router can move none of them. Three routings were
tried:

=====  ===================================================  ============================================
Run    Routing                                              Outcome
=====  ===================================================  ============================================
1      each tapped net held whole, and a branch net from    stopped at once: DRT-0073, no access point
       its nearest old pin to the new pins                  for _127998_/C1, which the held wiring covers
2      tapped nets routed on from their wiring, global      0 violations, but the four tapped nets that
       route on M2 to M4 and then on M2 to M7               reach M5 to M7 (net4894, net5056, _031184_,
                                                            _068297_) routed again whole, losing their
                                                            M5 and upper wiring
3      the table rewritten to tap only nets that stay on    0 violations; every tapped net keeps its
       M1 to M4 (net4915, net4983, _002249_ through the     wiring; 29 nets rerouted
       XOR2, _068296_ through an inverter)
=====  ===================================================  ============================================

In run 3 the router still moved a few pieces of the tapped nets near their
new junctions (net4983 lost 11 of its 45 statements in the scratch route).
The splice (scripts/l4_sp_eco_splice.py) therefore keeps every old
statement of a tapped net and adds only the route's shapes that the old
wiring does not cover; a net that loses a pin takes the route whole. The
union leaves three loops, where a new branch enters a kept wire at a second
point, which the router's check counts apart and which join shapes of one
net only. The spliced wiring is written into the edited database with the
database's wire encoder (scripts/l4_sp_eco_wires.py), so that the fixed
database keeps release 2.3's order of objects and its abstract equals
release 2.3's; the DEF written from it holds the spliced DEF's content
word for word.

From the splice log (excerpt)::

    net                              kind     old  kept removed added  added on
    _002249_                         tapped    10    10       0    57  M1 M2 M3 M4 VIA12 VIA23 VIA34
    net4983                          tapped    45    45       0    25  M1 M2 M3 M4 VIA12 VIA23 VIA34
    _077998_                         whole     12     1      11    15  M1 M2 M3 M4 VIA12 VIA23 VIA34
    u_spares.u_island_34.tie_lo      whole     35     1      34    27  M1 M2 M3 M4 VIA12 VIA23 VIA34
    added wiring: M2 4.2 um, M3 111.2 um, M4 162.6 um, VIA12 50, VIA23 70, VIA34 143

(M1 in the last column is the lower layer of a VIA12; no M1 wire was
added.) The router's check of the fixed DEF finds no violation, as it finds
none on release 2.3's. The hand-off's mask list against release 2.3's GDS:

=====  =========  ==============  ==============
Layer  Name       Changed shapes  Changed um2
=====  =========  ==============  ==============
20/0   M2         79              0.2516
21/0   V1         65              0.0211
25/0   V2         98              0.0318
30/0   M3         120             2.3363
35/0   V3         143             0.0618
40/0   M4         68              3.9701
=====  =========  ==============  ==============

The other 38 layers of the two files, M1, V0, V4 to V9, M5 to M9, the base
layers, pins and labels among them, are equal after merging.

Timing
------

The flow's own timing of the fixed database equals release 2.3's at every
corner (+39.3 ps setup and +15.2 ps hold at slow, +8.2 ps hold at fast,
build/l4_sp_eco/reports/final_slack.txt), since no path of the fix is near
the worst ones. Through the spare cells of the table, on the flow's
extraction (final_spare_paths.txt), the least setup slack at slow is
+246.5 ps (island 32's OAI22 and inverter, into reply word 6 bit 5) and
the least hold slack at fast +40.4 ps (from the flag's flip-flop into the
same word).

Sign-off
--------

``make l4_sp_eco_signoff SIGNOFF_ARGS=--record`` on the layout of commit
4534f42 (31 minutes on cores 0 to 7) ends in ``SIGNOFF PASS
xfmr_engine_l4_sp-eco: 30 passed; not applicable: antenna, rebuilt, levels,
record``, and every project check of the target passes: no barred cell,
4.3% SLVT, the floorplan check (0 failures), the routing rules check, the
scan shift through all 16 chains, the reset check in four states on the
patched RTL and the fixed netlist, the spare report (10 passed) and
release 2.2's gating check on the patched RTL (12 runs) and the fixed
netlist (2 runs). From the sign-off's log::

    PASS  frozen       17 of 17 items passed, 393 s
    PASS  equiv        6 of 6 items passed, 361 s
    PASS  rtl          6 of 6 items passed, 544 s
    PASS  slack        36 of 36 items passed, 572 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 37 s
    SIGNOFF PASS xfmr_engine_l4_sp-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

==================================  ===================  ===================
Figure                              Release 2.3.1        Release 2.3
==================================  ===================  ===================
cells added, removed, moved,        0, 0, 0, 0           goal 0 each
resized
nets rerouted                       29                   goal at most 69
setup slack, SS (func)              +50.4 ps             +50.4 ps
hold slack, FF                      +7.6 ps              +7.6 ps
power in the sign-off workload      72.97 mW             72.97 mW
static IR drop                      1.26%                1.26%
wire length                         682,412 um           682,164 um
bench, cycles a solve; lanes        81.22; 4             81.22; 4
coverage, lines; branches           99.0%; 98.4%         passed, figure not
                                                         recorded
mutants caught, all; control        28 of 30; 19 of 20   28 of 30; 19 of 20
==================================  ===================  ===================

The synthesized cell count of the record (76,094) is that of the reference
synthesis of the patched RTL, which only the equivalence reads; the layout
keeps release 2.3's cells.

Setup loss of release 2.3
-------------------------

Release 2.3's sign-off gave +50.4 ps of setup at SS against release 2.2's
+72.4 ps. Timing-only sign-off runs of both releases' layouts
(``--only slack``, on cores 12 to 14) gave the same figures, and path
reports on their own parasitics traced the loss. Both releases are limited
by the same logic, the remainder update of the reciprocal unit, clk_core to
clk_core in the func mode:

=======  ====================================  ====================================  =======
Release  Start point                           End point                             Slack
=======  ====================================  ====================================  =======
2.2      u_lane_xbar.u_recip.                  u_lane_xbar.u_recip.                  +72.4
         stage_fraction[4][8]                  stage_remainder[5][5]
2.3      u_lane_xbar.u_recip.                  u_lane_xbar.u_recip.                  +50.4
         stage_fraction[5][1]                  stage_remainder[6][3]
=======  ====================================  ====================================  =======

Release 2.3's pair is at +80.2 ps in release 2.2, a loss of 29.9 ps on the
same start and end point. Its cells take 35.2 ps more, its wires 2.4 ps
less (routed lengths within 12% of their bounding boxes, the path's load
within 2 fF), and the clock terms favour release 2.3 by 7.7 ps, of which a
larger setup time takes 4.3 ps back. Five RVT cells carry 287 ps of release
2.3's path (three FAx1 carry outputs and the last two gates before D),
against one RVT cell of 69.5 ps in release 2.2's. Timed on each stage's
netlist without wires, release 2.3's synthesis gave the faster reciprocal
unit; global placement's repairs raised release 2.2's unit by 97 ps and
release 2.3's by 35 ps, and the repair after the tree swapped three cells
of release 2.3's path from LVT and SLVT to RVT. Putting those three back to
their synthesis flavours, in memory on release 2.3's layout, lifts the
path to +112 ps and the design to +60 ps; that is a base-layer change,
outside a metal-only fix.

The path passes 0.5 to 6.8 um from island u_island_03 in the lanes region,
and no route of it crosses the island (the nearest comes within 0.4 um).
The islands that the fix uses are more than 60 um away, and the packet
control's worst setup slack rose from +83.3 to +97.3 ps between the
releases. The ten worst endpoints of both releases are the reciprocal
unit's stage_remainder registers. Not determined: why the repairs chose
slower cells, whether the mirrored order of the reciprocal pipeline in
release 2.3, with islands among its stages, or its fresh synthesis started
the divergence, and why only SS lost (release 2.3's slack is the better at
TT and FF).

Spare report
------------

``make l4_sp_eco_spares`` on the fixed DEF and netlist (excerpt)::

    PASS 28 of 28 pins of the edit table on the nets that it names
    PASS 13 of 13 spare cells of the edit table drive loads
    PASS 1274 of 1274 gate inputs and flip-flop D pins on their own island's tie nets
    PASS 538 of 538 spare gate outputs without a load
    PASS 100 of 100 spare flip-flops in a chain (0 after a scan_in port, 0 before a scan_out port)
    free spares: 43 of 49 regions and kinds within release 2.3's reach
    PASS 750 of 750 spare cells FIXED with the same master, place and orientation in both
    PASS 1204 of 1204 nets of the spare cells and their traces agree with the netlist
    10 passed, 0 failed

The reach of the free spares is reported, not judged, since a fix uses
spares up. Six regions and kinds exceed release 2.3's bound, all in the
control region around islands 34 and 32:

========  ====================  =====  ========
Region    Kind                  Bound  Farthest
========  ====================  =====  ========
control   AO21x1                20     28.06
control   NAND2x1               20     27.81
control   NOR2x1                20     27.92
control   OAI22x1               20     28.03
control   XOR2x1                20     28.08
control   INVx1                 20     20.11
========  ====================  =====  ========

``make l4_sp_eco_spares_fault`` leaves island 32's OAI22 out of a copy of
the table, and the report fails on its three moved inputs and its loaded
output. ``make l4_sp_eco_table_fault`` adds a row that moves a spare
flip-flop's scan input, and the table's rules fail on it.

Checks not kept
---------------

A planted fault for the equivalence was tried and not kept: on a copy of
the fixed netlist with island 34's u_nor_a A moved to slot 2's event, and
on one with the flag's D back on its tie net, the equivalence checker ended
INCONCLUSIVE (exit 2, its search for a register relation out of budget
after 738 and 828 s) rather than naming a differing point. The target fails
on both, but the faults of the sign-off configuration are the reset check's
identity and the gating check's schedule memory gate, whose failures name
their cause.

Test exit
---------

The integration notes now give the exit from test: test_mode stays 1, with
both resets low and both clocks running, for 8 cycles of clk_link and 8 of
clk_core after the last shift. The bound was measured on release 2.3's
final netlist in the four-state simulator with a testbench outside the
project: loads of random data (seeds 1 to 4), all ones, all zeros and one
built to set all three flops of the link's reset synchronizer, shifted
into all 16 chains, then both resets held low and test_mode dropped k
clk_link edges after the last shift, at several phases of the two clocks,
at 1.25/1.0 ns and at 10/10 ns; 312 trials in 50 runs. Every load gave
k = 4 as the least edge count at which no output moved from its reset
value (1 where the shift left the synchronizer clear). The three flops of
the synchronizer and the next edge set the count, at which the synchronized
reset clears the link port's valid and credit registers. With the
worst-case load and test_mode dropped early:

==  ===================  ===================  ====================
k   link_tx_valid        link_rx_credit       link_tx_flit changes
==  ===================  ===================  ====================
0   3 cycles high        3 cycles high        4
1   2 cycles             2 cycles             3
2   1 cycle              1 cycle              2
3   quiet                quiet                1, at edge 4
4   quiet                quiet                none
==  ===================  ===================  ====================

The margin to 8 covers a fall of the untimed test_mode at the fourth edge
and a count that starts an edge or two early. No clk_core logic takes part:
tracing forward from test_mode reaches 86 flip-flops, all in the link port
on clk_link, and since clk_core is never faster than clk_link, 8 core
cycles cover 8 link cycles. The testbench's verdict was seen failing on a
run at k = 3. Not run: a timed simulation, the RTL, and the same trials on
the fixed netlist, whose link port is release 2.3's cell for cell.
