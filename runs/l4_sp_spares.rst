Spare cells of the spare-cell tile
==================================

``make l4_sp_spares`` runs the spare report (scripts/l4_sp_spares.py) on the
level's final DEF and routed netlist, with the island table
(l4_sp/islands.txt), the regions (l4_sp/regions.txt) and the islands' stage
DEF (spares.def) as its reference. ``make l4_sp_spares_floorplan`` runs it on
the islands' stage DEF alone, before the stitch, and CI runs that form.
``make l4_sp_spares_fault`` runs it on two damaged inputs, each of which it
must fail and name. The ``_as_built`` forms of the three targets judge the
files as they stand and remake no stage.

The report fails unless

- every island of the table stands whole in the DEF, two rows high at its
  table corner;
- every gate input and flip-flop D pin of a spare is on its own island's
  tie net, and no spare gate output has a load;
- every spare flip-flop is clocked from its table clock's port through
  buffers and inverters only (never a clock gate), takes SE from scan_en,
  and stands in a scan chain (on the islands' stage, with SI on its own QN);
- every point of every cell row, sampled at 1 um, reaches the nearest spare
  of each master, and the nearest spare flip-flop of each clock of its
  region, within its region's bound (Manhattan distance);
- on the routed design, every spare is FIXED with the master, place and
  orientation of the islands' stage, and the DEF's nets of the spares agree
  with the routed netlist.

Runs
----

All on commit 36d5a1b, whose flow synthesizes the level with its whole
constraints, layout on 8 threads pinned to cores 0 to 7, reports run on
cores 8 to 14. The final DEF has MD5 a6abb2cdcc7aaa55ae094fc08e3ee408.

==========================================  ================================  ==========================
Target                                      Input                             Verdict
==========================================  ================================  ==========================
``make l4_sp_spares_as_built``              final.def, final.v, spares.def    57 passed, 0 failed
``make l4_sp_spares_floorplan_as_built``    spares.def                        55 passed, 0 failed
``make l4_sp_spares_fault_as_built``        release 2.2's final.def (MD5      FAIL, "no spare cell
                                            204aac98...)                      (u_spares.*)"
\                                           spares.def with                   FAIL, "u_spares.u_island_00
                                            u_spares.u_island_00.u_nand_a A   .u_nand_a A is on no net"
                                            cut from its tie
\                                                                             target: PASS
==========================================  ================================  ==========================

The same three targets gave the same verdicts on the spares-alone layout
(release 2.2's synthesis settings, runs/l4_sp_closure.rst), whose reach
figures equal those below, since the islands and rows are the same.

Spares by master and region
---------------------------

From the final DEF::

    l4_sp_spares: master                    cells  area_um2
    l4_sp_spares: AO21x1_ASAP7_75t_R           50     4.374
    l4_sp_spares: AOI22x1_ASAP7_75t_R          50     7.290
    l4_sp_spares: BUFx2_ASAP7_75t_R            50     3.645
    l4_sp_spares: INVx1_ASAP7_75t_R           100     4.374
    l4_sp_spares: NAND2x1_ASAP7_75t_R         100     8.748
    l4_sp_spares: NOR2x1_ASAP7_75t_R          100     8.748
    l4_sp_spares: OAI22x1_ASAP7_75t_R          50     7.290
    l4_sp_spares: SDFHx1_ASAP7_75t_R          100    36.450
    l4_sp_spares: TIEHIx1_ASAP7_75t_R          50     2.187
    l4_sp_spares: TIELOx1_ASAP7_75t_R          50     2.187
    l4_sp_spares: XOR2x1_ASAP7_75t_R           50     8.748
    l4_sp_spares: region                    cells  area_um2
    l4_sp_spares: west                        210    26.331
    l4_sp_spares: control                     235    29.670
    l4_sp_spares: lanes                       305    38.039
    l4_sp_spares: total                       750    94.041
    l4_sp_spares: PASS 50 of the table's 50 islands found whole in the DEF, 50 in the DEF
    l4_sp_spares: PASS 1300 of 1300 gate inputs and flip-flop D pins on their own island's tie nets
    l4_sp_spares: PASS 550 of 550 spare gate outputs without a load
    l4_sp_spares: PASS 100 of 100 spare flip-flops clocked from the table's clock port through at most 6 buffers and inverters, never a clock gate
    l4_sp_spares: PASS 100 of 100 spare flip-flops with SE from scan_en
    l4_sp_spares: PASS 100 of 100 spare flip-flops in a chain (0 after a scan_in port, 0 before a scan_out port)
    l4_sp_spares: PASS 750 of 750 spare cells FIXED with the same master, place and orientation in both
    l4_sp_spares: PASS 1192 of 1192 nets of the spare cells and their traces agree with the netlist

The history region holds no island of its own: its rows are reached from
islands in the west and control regions.

Reach
-----

97,131 row points on 1,150 rows (west 17,786, history 1,610, control
17,343, lanes 60,392). The farthest point from a spare of any master, and
from a spare flip-flop of each clock, by region, in um:

=======  =====  =============================  ========================  ===========================
Region   Bound  Farthest, any master           clk_core flip-flop        clk_link flip-flop
=======  =====  =============================  ========================  ===========================
west     20     19.82 (ties, at 57.16, 48.47)  19.06 (57.16, 79.52)      18.66 (2.16, 86.81)
history  30     25.78 (BUFx2, at 26.95,        23.57 (26.95, 91.94)      none on the table
                148.91)
control  20     19.94 (ties, at 99.95,         18.14 (83.95, 148.91)     none on the table
                127.85)
lanes    30     29.88 (ties, at 223.82,        27.77 (223.82, 20.12)     none on the table
                20.39)
=======  =====  =============================  ========================  ===========================

The control region's worst point lies on its east edge beside the crossbar,
the lanes' in the south-east corner beside the schedule memory. The plan's
figures were about 45 to 50 islands and about 90 um2; the table has 50
islands and 94.0 um2.
