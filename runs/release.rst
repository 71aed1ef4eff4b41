Releases
========

Release 1.0
-----------

Release 1.0 of xfmr_engine is the layout of commit 6fd368b, signed off from a
clean clone of commit ce14e92 (whose flow inputs equal 6fd368b's). In that
clone, with an empty HOME, ``make signoff`` rebuilt the design from
synthesis to the GDS and passed (the ninth whole sign-off, runs/signoff.rst),
then ``signoff run signoff/xfmr_engine.toml -j 8 --release`` ran the release
bars, and ``make handoff`` built the hand-off views. The tag ``v1.0`` marks
the commit that adds this record; it changes only documents.

Release run
~~~~~~~~~~~

The release run took 18.6 minutes on 8 cores and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    8 of 8 items passed, 156 s
    PASS  rtl          6 of 6 items passed, 204 s
    PASS  lvs          7 of 7 items passed, 232 s
    PASS  slack        36 of 36 items passed, 344 s
    PASS  sdc          21 of 21 items passed, 628 s
    PASS  ir           2 of 2 items passed, 836 s
    PASS  gatesim      24 of 24 items passed, 840 s
    PASS  drc          3 of 3 items passed, 879 s
    PASS  mutants      2 of 2 items passed, 969 s
    PASS  faults       5 of 5 items passed, 140 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xfmr_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

signoff/pending is empty, as a release requires. Its figures equal those of
the ninth whole sign-off: setup +69.7 ps at SS, hold +9.1 ps at FF, IR drop
2.25% on VDD and 2.27% on VSS, 102.8 mW, 76,759 placed cells.

Not judged at the release either: antenna (the kit has no rules), levels,
frozen and rebuilt (nothing configured), DRC inside the memories, which
have no layout, and 264 of the die's 330 DRC windows, since the deck ran on
66 of them. Paths through the memories rest on typical-only views.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` in the same clone took 61 s and ended
``handoff: PASS, views and manifest in build/handoff``. It wrote the GDS, the
abstract, six Liberty models (func and shift at SS, TT and FF), the two
netlists, the SPEF, func.sdc and shift.sdc, the database, the approved list
and the manifest, and read each view back. The models differ from flat
timing of the link ports and step_strobe by at most 0.8 ps::

    corner   group         ports setup                     hold
    slow     link inputs      66 +0.5 at link_rx_flit[32]  -0.6 at link_rx_flit[10]
    slow     link outputs     66 -0.8 at link_tx_flit[52]  +0.4 at link_rx_credit
    slow     step_strobe       1 +0.2 at step_strobe       -0.3 at step_strobe
    fast     link inputs      66 +0.4 at link_rx_flit[10]  -0.5 at link_rx_flit[10]
    fast     link outputs     66 -0.6 at link_rx_credit    +0.3 at link_tx_valid
    fast     step_strobe       1 +0.1 at step_strobe       -0.2 at step_strobe

The manifest names commit 6fd368b for the signed-off copies, the last commit
that changed the flow's sources. Not checked: LVS at the chip with the
netlist that carries the supply pins, and reading the GDS and the netlists
back in other tools.

After the release
~~~~~~~~~~~~~~~~~

On a new machine, the checkout of the release rebuilt the layout from the
committed files (``make gds``, 2 minutes 8 s on 8 threads) and ``make handoff``
built every view again in 62 s. The model accuracy table came out equal, to
the last digit, to the one above. The commit that added the corner order
check of the models (d6bc6dc) then passed it on that build::

    handoff_corner_order: PASS, func: 82 outputs and 2 clock insertion arcs fall from SS to TT to FF; closest 0.62 FF/SS at clk_link (insertion) SS 91.64 TT 69.62 FF 57.07 ps
    handoff_corner_order: PASS, shift: 80 outputs and 2 clock insertion arcs fall from SS to TT to FF; closest 0.62 FF/SS at clk_link (insertion) SS 91.64 TT 69.62 FF 57.07 ps

and ``make handoff_fault`` saw it fail with the SS model of func given as
its FF model (84 arcs out of order).

Release 1.1
-----------

Release 1.1 adds the step overrun counters, the overrun flag and ID version 2
as a functional ECO on the release 1.0 layout (runs/eco.rst). It is the
layout that the ECO stages of commit 1060004 build on the release 1.0
database. In a clean clone of that commit, with build/ linked to an empty
folder, ``make gds`` rebuilt release 1.0, ``make eco_signoff`` built the ECO
and passed (the third ECO sign-off, runs/signoff.rst), and then
``signoff run signoff/xfmr_engine_eco.toml -j 8 --release`` ran the release
bars.

Release run
~~~~~~~~~~~

The release run took 23.2 minutes on 8 cores and ended::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed, 1233 s
    PASS  mutants      2 of 2 items passed, 1339 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 43 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xfmr_engine-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

Its figures equal those of the ECO sign-offs: setup +69.7 ps at SS, hold
+9.1 ps at FF, 102.9 mW, 11,955 um2 of cells, 576,570 um of wire, 0.94% of
the release 1.0 nets rerouted and no cell moved. The lock check is not
applicable in a clone without the locked files beside it; in the checkout it
passed. Not judged either: antenna (the kit has no rules), levels and
rebuilt (nothing configured), DRC inside the memories and on 264 of the
die's 330 windows, and paths through the memories beyond their typical-only
views.

Hand-off views
~~~~~~~~~~~~~~

``make eco_handoff`` in the checkout of commit 653193d built the release
1.0 views again (``build/handoff``), then every view of release 1.1 from the
ECO's final database into ``build/handoff_eco``, read each back, and
compared the two abstracts::

    handoff_place_check: PASS, xfmr_engine 216.864 x 144.72 um placed, 173 ports (171 signals) on their layers and places, M1 M2 M3 M4 M5 M6 M7 closed, 3 pairs routed clean
    handoff: PASS, views and manifest in build/handoff_eco
    eco_abstract_check: PASS, the release 1.1 abstract equals release 1.0's byte for byte

The models of release 1.1 differ from flat timing of the link ports and
step_strobe by at most 0.8 ps, as those of release 1.0 do, and fall from SS
to TT to FF in every arc (clk_link insertion 91.64, 69.62 and 57.07 ps).
The manifest names commit 653193d and marks the written views +changes,
because the work tree then held uncommitted changes. The target took
2 minutes 40 s.

Release 2.0
-----------

Release 2.0 is the four-lane derivative on its die outline (runs/l4_closure.rst).
In a clean clone of commit 09bc807, with build/ linked to an empty folder and
an empty HOME, ``make l4_signoff SIGNOFF_ARGS=--release`` built the
derivative from its sources to the GDS and ran its whole sign-off with the
release bars, ``make l4_handoff`` built its views, and ``make gds`` and
``make eco_gds`` rebuilt releases 1.0 and 1.1. The commit that adds this
record is release 2.0, tagged ``v2.0`` where the checkout keeps tags.

Release run
~~~~~~~~~~~

The derivative's layout and release run took 30.7 minutes on 8 cores and
ended::

    PASS  drc          3 of 3 items passed, 1306 s
    PASS  mutants      2 of 2 items passed, 1402 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 11 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xfmr_engine_l4: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    count_banned: build/l4/flow/final.v: 533688 instances, 0 banned, other masters: fakeram_256x64 2, fakeregfile_64x64 4, fakeregfile_128x64 4, fakeram_256x128 1
    slvt_share: build/l4/flow/final.v: 3982 of 86595 logic instances are SLVT, 4.6% (limit 25.0%)
    check_floorplan: 0 failures
    scan_sim: PASS, 16 chains
    xcheck: PASS

Its final DEF equals the checkout's byte for byte (MD5 7b682193...), and its
figures equal those recorded: setup +64.1 ps at SS, hold +8.3 ps at FF, IR
drop 2.03% on VDD and 1.95% on VSS, 106.4 mW, 86,595 placed cells, 703 mm of
wire, die 226.8 x 151.2 um (the locked goal). The goals check passed the die
area, the lane count and the cycles a solve. signoff/pending is empty.

The lock check is not applicable in a clone without the locked files beside
it; in the checkout it passed (3 of 3, runs/l4_closure.rst). Not judged
either: antenna (the kit has no rules), levels, frozen and rebuilt (nothing
configured), DRC inside the memories, which have no layout, and 294 of the
die's 368 DRC windows, since the deck ran on 74 of them. Paths through the
memories rest on typical-only views.

Hand-off views
~~~~~~~~~~~~~~

``make l4_handoff`` in the same clone took 100 s. It checked the abstract's
size before any model was written, then wrote and read back every view from
build/l4/flow into build/handoff_l4::

    abstract_size: PASS, xfmr_engine in build/handoff_l4/xfmr_engine.lef is 226.8 x 151.2 um, the die of 226.8 x 151.2 um (within 0.001 um)
    handoff_place_check: PASS, xfmr_engine 226.8 x 151.2 um placed, 173 ports (171 signals) on their layers and places, M1 M2 M3 M4 M5 M6 M7 closed, 3 pairs routed clean
    handoff_corner_order: PASS, func: 82 outputs and 2 clock insertion arcs fall from SS to TT to FF; closest 0.64 FF/SS at clk_link (insertion) SS 99.17 TT 76.56 FF 63.17 ps
    handoff_manifest: 17 files in build/handoff_l4/manifest.txt
    handoff: PASS, views and manifest in build/handoff_l4

The six models read back with every port that has a budget (167 in func,
166 in shift), the approved list from the installed libraries equals the
signed-off one, and the folder holds a copy of scripts/approved_cells.tcl.
The models differ from flat timing of the link ports and step_strobe by at
most 2.2 ps, and the hand-off budgets take at most 7.9 ps (SS) and 4.2 ps
(FF) of common clock path credit from the link outputs. The manifest names
commit 918edcb for the signed-off copies and the views, the last commit
that changed their sources, l4/, eco/ and the derivative's make files
among them.

Given release 1.0's database, the same target stops at the size check
(checkout of commit 918edcb, ``make l4_handoff L4_HANDOFF_SOURCE=build/flow``)::

    abstract_size: FAIL, xfmr_engine in build/handoff_l4_on_1.0/xfmr_engine.lef is 216.864 x 144.72 um, not the die of 226.8 x 151.2 um (within 0.001 um)

Releases 1.0 and 1.1 in the same clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gds`` (140 s) and ``make eco_gds`` (120 s) rebuilt both releases with
final DEFs equal byte for byte to those of 1060004 (MD5 81ded89d1c5087bf...
and f3123134d4abdee5...). The bench is unchanged (tb/ and eco/bench.patch,
lock check in the checkout).

Release 2.1 candidate
---------------------

Release 2.1 is the 900 MHz grade of the four-lane tile (runs/l4_900_closure.rst).
Its first release run, with the testbench of that time, made the candidate.
In a clean clone of commit bd56964, with build/ linked to an empty folder
and an empty HOME, ``make l4_900_signoff SIGNOFF_ARGS=--release`` built the
grade from its sources to the GDS and ran its whole sign-off with the
release bars, ``make l4_900_handoff`` built its views, and ``make l4_gds``,
``make gds`` and ``make eco_gds`` rebuilt releases 2.0, 1.0 and 1.1. The
commit that adds this record is the release 2.1 candidate, tagged
``v2.1-rc1`` where the checkout keeps tags. It is not release 2.1, because
the release bars fail on the testbench's open items.

Release run
~~~~~~~~~~~

The grade's layout and release run took 30.6 minutes on 8 cores and ended::

    ERROR coverage     1 of 2 items passed, 125 s
    FAIL  bench        15 of 16 items passed, 116 s
    ERROR mutants      0 of 1 items passed, 654 s
    PASS  slack        36 of 36 items passed, 520 s
    PASS  ir           2 of 2 items passed, 1278 s
    FAIL  gatesim      22 of 24 items passed, 1286 s
    PASS  drc          3 of 3 items passed, 1347 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 14 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL xfmr_engine_l4_900 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels
    count_banned: build/l4_900/flow/final.v: 534628 instances, 0 banned, other masters: fakeram_256x64 2, fakeregfile_64x64 4, fakeregfile_128x64 4, fakeram_256x128 1
    slvt_share: build/l4_900/flow/final.v: 5952 of 86761 logic instances are SLVT, 6.9% (limit 25.0%)
    check_floorplan: 0 failures
    scan_sim: PASS, 16 chains
    xcheck: PASS

The four failing checks are the items in tb/pending: the testbench's
overrun_races sweep at 1.111 ns on the RTL and both netlists, and the
coverage and mutant checks, which stop on that run (design review, Known
weaknesses). Without the release bars the same items are open, as in the
checkout's run (SIGNOFF OPEN). Every other check passed, and the record
check found all 17 figures within 2% of runs/signoff.csv. The final DEF
equals the checkout's byte for byte (MD5 f96dc46d...), and the figures are
those of the closure record: setup +57.1 ps at SS, hold +7.9 ps at FF, IR
drop 2.16% on VDD and 2.07% on VSS, 113.8 mW, 86,761 placed cells, 702 mm
of wire, die 226.8 x 151.2 um (the locked goal).

Not judged: the lock (no locked files beside the clone; in the checkout it
passed 3 of 3), antenna (the kit has no rules), levels, frozen and rebuilt
(nothing configured), DRC inside the memories, which have no layout, and the
die's windows that the deck's sampling left out. Paths through the memories
rest on typical-only views. The grade's coverage and mutants were not
measured (above).

Hand-off views
~~~~~~~~~~~~~~

``make l4_900_handoff`` in the same clone took 113 s. Its checks ran before
any model was written::

    abstract_size: PASS, xfmr_engine in build/handoff_l4_900/xfmr_engine.lef is 226.8 x 151.2 um, the die of 226.8 x 151.2 um (within 0.001 um)
    block_pins: PASS, the 173 pins of build/handoff_l4_900/xfmr_engine.lef equal l4_900/release_2.0_pins.txt in name, layer and place (241 shapes)
    l4_900_handoff: build/l4_900/flow/final.def has MD5 f96dc46d06f062089be6729547fd8bcb, not release 2.0's
    l4_900_handoff_timing: PASS, clk_core (period 1111.0 ps) has a worst setup slack of 42.8 ps at SS in build/l4_900/flow/final.odb with constraints/l4_900/func.sdc and its own SPEF, g_lane[0].u_lane.operand_a[11]$_DFF_P_/QN to g_lane[0].u_lane.u_fma.stage1_sum[23]$_DFFE_PP_/D
    sdc_period: PASS, clk_core in build/handoff_l4_900/func.sdc has a period of 1.111 ns (1111 ps)
    handoff_place_check: PASS, xfmr_engine 226.8 x 151.2 um placed, 173 ports (171 signals) on their layers and places, M1 M2 M3 M4 M5 M6 M7 closed, 3 pairs routed clean
    handoff_manifest: 17 files in build/handoff_l4_900/manifest.txt
    handoff: PASS, views and manifest in build/handoff_l4_900

The models differ from flat timing of the link ports and step_strobe by at
most 1.9 ps, and the corner order check passed in both modes. The manifest
names commit 2aa5529, the last that changed the views' sources, the grade's
constraints, make files and scripts among them. The timing check above is
the flow's own timing of the hand-off session; the sign-off's figure is
+57.1 ps.

Given release 2.0's database, the same target stops before any model
(checkout of commit bd56964, ``make l4_900_handoff
L4_900_HANDOFF_SOURCE=build/l4/flow L4_900_HANDOFF_DIR=build/handoff_l4_900_on_2.0``)::

    l4_900_handoff: FAIL, build/l4/flow/final.def is release 2.0's final DEF (MD5 7b6821930602cde5b9bf554b0450bab1)
    l4_900_handoff_timing: FAIL, clk_core (period 1111.0 ps) has a worst setup slack of -77.4 ps at SS in build/l4/flow/final.odb ...
    l4_900_handoff: FAIL, 2 of 5 checks failed on build/l4/flow, no model written

Releases 2.0, 1.0 and 1.1 in the same clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make l4_gds`` (166 s) rebuilt release 2.0 to a final DEF equal byte for
byte to that of 09bc807's release run (MD5 7b6821930602cde5...), and
``make gds`` (178 s) and ``make eco_gds`` (155 s) rebuilt releases 1.0 and
1.1 to final DEFs equal byte for byte to those of 1060004 (MD5
81ded89d1c5087bf... and f3123134d4abdee5...). The grade's constraints stand
outside ``constraints/*.sdc`` and its pins stage goes through its own script
variable, so no earlier release's stage stamp moved. The testbench is
unchanged (tb/, eco/bench.patch and l4/bench.patch; lock check in the
checkout).

Release 2.1
-----------

Release 2.1 is the 900 MHz grade of the four-lane tile, signed off from a
clean clone of commit 761a4e9, the first commit at which the locked files
equal the project's, eco/bench.patch with the alignment fix among them. The
tag ``v2.1`` marks commit 761a4e9 where the checkout keeps tags. Before the
release run, the whole sign-offs of the grade and of releases 2.0 and 1.1
ran in the checkout at the same commit, one at a time.

Whole sign-offs at commit 761a4e9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each run started with build/ linked to an empty folder and had its own
--out; each took 8 cores, one after the other, while builds and CI ran
beside them on the other 7:

=============================================  ======  =========================================  ===============================  ============
Run                                            Time    Verdict                                    Record                           Final DEF MD5
=============================================  ======  =========================================  ===============================  ============
``make l4_900_signoff SIGNOFF_ARGS=--record``  31.8 m  SIGNOFF PASS, 29 passed                    15 figures written, none moved   f96dc46d...
``make l4_signoff`` (release 2.0)              31.0 m  SIGNOFF PASS, 30 passed                    17 of 17                         7b682193...
``make eco_signoff`` (release 1.1)             25.9 m  SIGNOFF PASS, 31 passed                    19 of 19                         f3123134...
=============================================  ======  =========================================  ===============================  ============

The first two times include the build from synthesis to the GDS; release
1.1's database was built beforehand by ``make gds`` and ``make eco_gds``,
whose final DEFs equal release 1.0's and 1.1's (MD5 81ded89d... and
f3123134...). Not applicable in each: antenna (the kit has no rules),
rebuilt and levels (nothing configured), and frozen for the grade and
release 2.0 (nothing frozen). The --record run writes the record instead of
comparing it, and runs/signoff.csv did not change. The project's own checks
passed after each run (banned cells 0, SLVT share 6.9% and 4.6%, floorplan,
scan shift on 16 chains, reset in four states). The three runs' last lines::

    SIGNOFF PASS xfmr_engine_l4_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS xfmr_engine_l4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS xfmr_engine-eco: 31 passed; not applicable: antenna, rebuilt, levels

Release run
~~~~~~~~~~~

The clone stood beside a copy of the locked files, so the lock was judged;
build/ was linked to an empty folder, HOME was an empty folder, and every
command ran under ``env -i`` with only PATH, FLOW_HOME and PDK_ROOT set.
The commands, in this order, with their times:

==============================================  ======  =======================================
Command                                         Time    Result
==============================================  ======  =======================================
``make l4_900_gds``                             204 s   grade built from its sources to the GDS
``make l4_900_handoff``                         110 s   handoff: PASS
``make l4_gds``                                 190 s   release 2.0 rebuilt
``make gds``                                    167 s   release 1.0 rebuilt
``make eco_gds``                                139 s   release 1.1 rebuilt
``make l4_900_signoff SIGNOFF_ARGS=--release``  1613 s  SIGNOFF PASS, 30 passed, release bars
==============================================  ======  =======================================

The builds and the hand-off ran on 7 cores beside the checkout's sign-offs,
and the release sign-off on 8 cores after them. The release sign-off
ended (report.json: verdict PASS, release true, nothing left unrun)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 155 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  slack        36 of 36 items passed, 580 s
    PASS  gatesim      24 of 24 items passed, 1129 s
    PASS  ir           2 of 2 items passed, 1273 s
    PASS  drc          3 of 3 items passed, 1304 s
    PASS  mutants      2 of 2 items passed, 1408 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 8 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xfmr_engine_l4_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    count_banned: build/l4_900/flow/final.v: 534628 instances, 0 banned, other masters: fakeram_256x64 2, fakeregfile_64x64 4, fakeregfile_128x64 4, fakeram_256x128 1
    slvt_share: build/l4_900/flow/final.v: 5952 of 86761 logic instances are SLVT, 6.9% (limit 25.0%)
    check_floorplan: 0 failures
    scan_sim: PASS, 16 chains
    xcheck: PASS

The lock's items: "0 of 11 locked files are missing or changed", "0
pending rows are not on the locked list" and "0 locked limits files of this
name are not included". The excerpt keeps the checks that failed in the
candidate's run and the last lines; all 30 checks passed.
Every one of the 94 figures of the report equals that of the checkout's
recorded run except rtl_simulation_s, the simulator's time (6.2 s against
7.7 s): setup +57.1 ps at SS, hold +7.9 ps at FF, IR drop 2.16% on VDD,
113.8 mW, 99.0% lines and 98.3% branches, 28 of 30 and 19 of 20 mutants
(survivors W1 to W3), 81.22 cycles a solve at four lanes.

Final DEFs in the clone, against those of each release's run:

============  ================================  =====================
Release       Final DEF MD5                     Equal to
============  ================================  =====================
2.1 (grade)   f96dc46d06f062089be6729547fd8bcb  the closure run (b1eb453)
2.0           7b6821930602cde5b9bf554b0450bab1  release 2.0's run (09bc807)
1.0           81ded89d1c5087bf26fbc17dd1966728  release 1.0 (1060004)
1.1           f3123134d4abdee593fe0543035502b1  release 1.1 (1060004)
============  ================================  =====================

The grade's final GDS differs from the checkout's only in the dates of its
276 library and structure headers: with those dates set to zero in both,
the files have the same MD5 (8d8e19b7...).

Hand-off views
~~~~~~~~~~~~~~

``make l4_900_handoff`` in the clone passed every check before writing its
models, as in the candidate's run: the abstract is 226.8 x 151.2 um, the
173 pins equal release 2.0's (241 shapes), the delivered func.sdc gives
clk_core 1.111 ns, the database is the grade's (MD5 f96dc46d...), the
flow's own timing of the hand-off session gives +42.8 ps at SS, the six
models read back, and the corner order holds in both modes::

    handoff_corner_order: PASS, func: 82 outputs and 2 clock insertion arcs fall from SS to TT to FF; closest 0.64 FF/SS at clk_link (insertion) SS 99.93 TT 77.26 FF 64.16 ps
    handoff_corner_order: PASS, shift: 80 outputs and 2 clock insertion arcs fall from SS to TT to FF; closest 0.64 FF/SS at clk_link (insertion) SS 99.93 TT 77.26 FF 64.16 ps
    handoff: PASS, views and manifest in build/handoff_l4_900

The models differ from flat timing of the link ports and step_strobe by at
most 1.9 ps (model_accuracy.txt), and the hand-off budgets take up to 7.9 ps
of common clock path credit from the link outputs at SS and 4.1 ps at FF.
The manifest names commit 46dfbbe for the signed-off files and the views,
the last commit that changed their sources.

Power by component
~~~~~~~~~~~~~~~~~~

From the report.json of the grade's and release 2.0's whole sign-offs at
commit 761a4e9 (``python3 scripts/power_table.py "grade,
761a4e9=build/signoff/xfmr_engine_l4_900/report.json" "release 2.0,
761a4e9=build/signoff/xfmr_engine_l4/report.json"``; the table is its
output)::

    ===================================  =====================  ===========================
    Figure                               grade, 761a4e9 (PASS)  release 2.0, 761a4e9 (PASS)
    ===================================  =====================  ===========================
    total power (mW)                                     113.8                        106.4
    internal (mW)                                        59.97                        53.61
    switching (mW)                                        7.66                         6.78
    leakage (mW)                                          2.14                         2.04
    clock network (mW)                                    5.51                         5.17
    sequential (mW)                                      10.42                         9.39
    combinational (mW)                                    6.16                         5.29
    memories (mW)                                        91.68                        86.57
    pads (mW)                                             0.00                         0.00
    workload (ns)                                        20290                        22787
    workload energy (nJ)                                2308.5                       2425.1
    internal + switching + leakage (mW)                  69.77                        62.43
    total less that sum (mW)                             44.00                        44.00
    ===================================  =====================  ===========================

    grade, 761a4e9: 113.8 mW on the run test=workload,link_phase_ns=0.3,credit_delay=2,watchdog_us=400, mode func, corner SS
    grade, 761a4e9, note: activity comes from a run without cell delays, so glitch power is left out
    grade, 761a4e9, note: the power of fakeram_256x64, fakeregfile_64x64, fakeregfile_128x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    release 2.0, 761a4e9: 106.4 mW on the run test=workload,link_phase_ns=0.3,credit_delay=2,watchdog_us=400, mode func, corner SS
    release 2.0, 761a4e9, note: activity comes from a run without cell delays, so glitch power is left out
    release 2.0, 761a4e9, note: the power of fakeram_256x64, fakeregfile_64x64, fakeregfile_128x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Both rest on the same basis: mode func at the SS corner, the activity of
the testbench's workload run on the final netlist with its extracted
parasitics (clk_core applied at 1.112 ns for the grade and 1.25 ns for
release 2.0, clk_link at 1 ns), glitches not counted, and the memories taken
at what their typical-only Liberty views give plus 4 mW each, as the
locked limits set (power.macro_mw). The last row is that added power, 44
mW for the 11 memories; it is in the total and the memories' part but not
in the internal, switching and leakage parts, which sum the Liberty power
of every instance. Clock network, sequential, combinational and memories
sum to the total. The release run's figures are equal to the grade's here.
The integration guide gives the same table for the chip team (Release 2.1,
Power by component).

Release 2.2
-----------

Release 2.2 is the four-lane tile with gated memory clocks, signed off from
a clean clone of commit cc1a0c8, the commit that records the level's
sign-off figures in runs/signoff.csv. Before it, the level's whole sign-off
with --record ran in the checkout on the same layout (SIGNOFF PASS, 29
passed; runs/l4_lp_closure.rst).

Release run
~~~~~~~~~~~

The clone stood beside a copy of the locked files, so the lock was judged;
build/ was linked to an empty folder, HOME was an empty folder, and every
command ran under ``env -i`` with only PATH, FLOW_HOME and PDK_ROOT set. The
level's build and its release sign-off ran on 8 cores, and once the level
was built the hand-off and the earlier releases' builds ran on the other 7:

=============================================  ======  ==========================================
Command                                        Time    Result
=============================================  ======  ==========================================
``make l4_lp_gds``                             199 s   level built from its sources to the GDS
``make l4_lp_signoff SIGNOFF_ARGS=--release``  1778 s  SIGNOFF PASS, 30 passed, release bars
``make l4_lp_handoff``                         91 s    handoff: PASS
``make l4_gds``                                194 s   release 2.0 rebuilt
``make l4_900_gds``                            177 s   release 2.1 rebuilt
``make gds``                                   154 s   release 1.0 rebuilt
``make eco_gds``                               150 s   release 1.1 rebuilt
=============================================  ======  ==========================================

The release sign-off ended (report.json: verdict PASS, release true,
nothing left unrun)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 203 s
    PASS  slack        36 of 36 items passed, 659 s
    PASS  power        4 of 4 items passed, 875 s
    PASS  gatesim      24 of 24 items passed, 1219 s
    PASS  mutants      2 of 2 items passed, 1464 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 117 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xfmr_engine_l4_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    count_banned: build/l4_lp/flow/final.v: 533290 instances, 0 banned, other masters: fakeram_256x64 2, fakeregfile_64x64 4, fakeregfile_128x64 4, fakeram_256x128 1
    slvt_share: build/l4_lp/flow/final.v: 3996 of 86818 logic instances are SLVT, 4.6% (limit 25.0%)
    check_floorplan: 0 failures
    scan_sim: PASS, 16 chains
    xcheck: PASS

The lock's items: "0 of 12 locked files are missing or changed", "0 pending
rows are not on the locked list" and "0 locked limits files of this name are
not included". The goals: 81.22 cycles a solve (at most 96), lanes 4, die
34,292 um2, power 72.69 mW (at most 90). The three faults were caught: the
three-lane identity in the reset check, and the schedule memory's gate
enable held low in the RTL and, with the release bars only, in the final
netlist. Every one of the 94 figures of the report equals that of the
checkout's recorded run except rtl_simulation_s, the simulator's time (9.0 s
against 6.8 s).

Final DEFs in the clone, against those of each release's run:

============  ================================  ===================================
Release       Final DEF MD5                     Equal to
============  ================================  ===================================
2.2           204aac985770cbab6aa0c150cbfb32c2  the closure run (fc19fa9)
2.1 (grade)   f96dc46d06f062089be6729547fd8bcb  release 2.1's run (761a4e9)
2.0           7b6821930602cde5b9bf554b0450bab1  release 2.0's run (09bc807)
1.0           81ded89d1c5087bf26fbc17dd1966728  release 1.0 (1060004)
1.1           f3123134d4abdee593fe0543035502b1  release 1.1 (1060004)
============  ================================  ===================================

The level's final GDS in the clone has another MD5 than the checkout's
(aff6c6f1... against 249b6b5e...). A comparison with the headers' dates set
to zero was not run for this release.

Hand-off views
~~~~~~~~~~~~~~

``make l4_lp_handoff`` in the clone passed its four checks before writing
the models: the abstract is 226.8 x 151.2 um, the 173 pins equal release
2.0's, the final DEF is not release 2.0's, and the database holds the 19
memory clock gates. The six models read back and the corner order holds in
both modes::

    handoff_corner_order: PASS, func: 82 outputs and 2 clock insertion arcs fall from SS to TT to FF; closest 0.61 FF/SS at clk_core (insertion) SS 228.81 TT 173.76 FF 140.5 ps
    handoff: PASS, views and manifest in build/handoff_l4_lp

The models differ from flat timing of the link ports and step_strobe by at
most 0.6 ps (model_accuracy.txt). The manifest names commit 1410fc0 for the
signed-off files and the views, the last commit that changed their sources.

Release 2.3
-----------

Release 2.3 is release 2.2's tile with 50 spare-cell islands, signed off
from a clean clone of commit 967ad6b, the commit that records the level's
sign-off figures in runs/signoff.csv. Before it, the level's whole
sign-off with --record ran in the checkout on the same layout (SIGNOFF
PASS, 29 passed; runs/l4_sp_closure.rst, Sign-off).

Release run
~~~~~~~~~~~

The clone stood beside a copy of the locked files, so the lock was judged;
build/ was linked to an empty folder, HOME was an empty folder, and every
command ran under ``env -i`` with only PATH, FLOW_HOME and PDK_ROOT set.
The level's build and its release sign-off ran on cores 0 to 7, and once
the level was built the hand-off, the spare report and the earlier
releases' builds ran on cores 8 to 14:

=============================================  ======  ========================================
Command                                        Time    Result
=============================================  ======  ========================================
``make l4_sp_gds``                             361 s   level built from its sources to the GDS
``make l4_sp_signoff SIGNOFF_ARGS=--release``  2257 s  SIGNOFF PASS, 30 passed, release bars;
                                                       project checks PASS
``make l4_sp_handoff``                         96 s    l4_sp_handoff: PASS, with the spare list
``make l4_sp_spares``                          12 s    57 passed, 0 failed
``make l4_lp_gds``                             194 s   release 2.2 rebuilt
``make l4_sp_spares_fault``                    14 s    PASS, the report failed on both damaged
                                                       inputs
``make l4_sp_handoff_fault``                   5 s     PASS, release 2.2's database refused
``make l4_gds``                                211 s   release 2.0 rebuilt
``make l4_900_gds``                            193 s   release 2.1 rebuilt
``make gds``                                   155 s   release 1.0 rebuilt
``make eco_gds``                               183 s   release 1.1 rebuilt
=============================================  ======  ========================================

The release sign-off ended (report.json: verdict PASS, release true,
nothing left unrun)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  slack        36 of 36 items passed, 681 s
    PASS  power        4 of 4 items passed, 904 s
    PASS  gatesim      24 of 24 items passed, 1521 s
    PASS  mutants      2 of 2 items passed, 1744 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 137 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xfmr_engine_l4_sp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    count_banned: build/l4_sp/flow/final.v: 531592 instances, 0 banned, other masters: fakeram_256x64 2, fakeregfile_64x64 4, fakeregfile_128x64 4, fakeram_256x128 1
    slvt_share: build/l4_sp/flow/final.v: 3785 of 88136 logic instances are SLVT, 4.3% (limit 25.0%)
    check_floorplan: 0 failures
    scan_sim: PASS, 16 chains
    l4_sp_spares: 57 passed, 0 failed
    gating_rtl: PASS, 12 runs, 271463 cycles checked, 19 pins, 0 missed pulses, 13630 extra pulses
    gating_netlist: PASS, 2 runs, 45739 cycles checked, 19 pins, 0 missed pulses, 4865 extra pulses
    xcheck: PASS

The lock's three items passed with the locked files beside the clone. The
goals: 81.22 cycles a solve (at most 96), lanes 4, die 34,292 um2, power
72.97 mW (at most 90). The three faults were caught: the three-lane
identity in the reset check, and the schedule memory's gate enable held
low in the RTL and, with the release bars only, in the final netlist.
Every one of the 94 figures of the report equals that of the checkout's
recorded run except rtl_simulation_s, the simulator's time (8.5 s against
8.6 s).

Final DEFs and GDS in the clone, against those of each release's run:

=============  ================================  ===================================
Release        MD5                               Equal to
=============  ================================  ===================================
2.3, GDS       a16759697b3b544606bf1aaf19f4cf52  the checkout's (commit 36d5a1b's
                                                 flow, runs/l4_sp_closure.rst)
2.3, DEF       a6abb2cdcc7aaa55ae094fc08e3ee408  the checkout's
2.2            204aac985770cbab6aa0c150cbfb32c2  release 2.2's run (cc1a0c8)
2.1 (grade)    f96dc46d06f062089be6729547fd8bcb  release 2.1's run (761a4e9)
2.0            7b6821930602cde5b9bf554b0450bab1  release 2.0's run (09bc807)
1.0            81ded89d1c5087bf26fbc17dd1966728  release 1.0 (1060004)
1.1            f3123134d4abdee593fe0543035502b1  release 1.1 (1060004)
=============  ================================  ===================================

The level writes its GDS without the headers' dates (flow/gds.py with
``timestamps=0``, set by flow/l4_sp.mk), so the clone's GDS equals the
checkout's byte for byte; release 2.2's open item on this is closed for
release 2.3. Earlier levels still write the dates, so their DEFs are
compared and their GDS files are not.

Spare report and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

``make l4_sp_spares`` in the clone passed (57 passed, 0 failed), with the
same figures as runs/l4_sp_spares.rst. ``make l4_sp_spares_fault`` failed
the report on release 2.2's final DEF, which the clone had just rebuilt,
and on the cut tie::

    l4_sp_spares: FAIL no spare cell (u_spares.*) in build/l4_lp/flow/final.def
    l4_sp_spares: FAIL u_spares.u_island_00.u_nand_a A is on no net
    l4_sp_spares_fault: PASS, the report failed on both damaged inputs and named the fault

``make l4_sp_handoff`` passed its five checks before writing the views
(the abstract is 226.8 x 151.2 um, the 173 pins equal release 2.0's, the
final DEF is neither release 2.0's nor release 2.2's, the database holds
the 19 memory clock gates, and the spare list holds 750 cells in 50
islands). The six models read back and the corner order holds in both
modes::

    handoff_corner_order: PASS, func: 82 outputs and 2 clock insertion arcs fall from SS to TT to FF; closest 0.63 FF/SS at clk_core (insertion) SS 222.56 TT 170.79 FF 140.11 ps
    handoff: PASS, views and manifest in build/handoff_l4_sp
    l4_sp_handoff: PASS, views and build/handoff_l4_sp/xfmr_engine_spares.txt in build/handoff_l4_sp

The models differ from flat timing of the link ports and step_strobe by at
most 1.9 ps, and the hand-off constraints lose at most 7.8 ps of common
clock path credit on the link outputs at SS (model_accuracy.txt). The
manifest lists the spare list with its checksum and names commit b87a362
for the signed-off files and the views. ``make l4_sp_handoff_fault``
refused release 2.2's database::

    l4_sp_handoff: FAIL, build/l4_lp/flow/final.def is an earlier release's final DEF (MD5 204aac985770cbab6aa0c150cbfb32c2)
    spare_list: FAIL, no spare cell in build/l4_lp/flow/final.def
    l4_sp_handoff_fault: PASS, release 2.2's database was refused

CI
~~

Release 2.3's bench and flow lanes took the place of release 2.2's in CI
(scripts/ci). Clean clones with the locked files beside them, an empty
HOME and ``env -i`` ran ``.ci/run``:

==========  =====  =====================================  ==============  =====================
Commit      Cores  Beside                                 Time            Result
==========  =====  =====================================  ==============  =====================
7d5ca12     7      the level's whole sign-off on cores    27.6 min        33 passed, 0 failed
                   0 to 7
f15ca91     15     nothing                                22.6 min        33 passed, 0 failed
d073376     15     nothing                                15.0 min        33 passed, 0 failed
d073376     7      nothing                                27.0 min        33 passed, 0 failed
==========  =====  =====================================  ==============  =====================

At f15ca91 every lane ran one thread on 15 cores, and the four benches
with coverage and mutants were the longest steps (1,157 to 1,335 s), each
a lane's main step. Commit d073376 gives those four benches the cores that
the other five lanes leave, 2 threads each on 15 cores and 1 on 7; they
then took 615 to 736 s, and the flow lanes, whose early sign-offs took 705
to 770 s after global placement, end CI.
