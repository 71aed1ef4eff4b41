# xfmr_engine

xfmr_engine is one tile of a real-time power-system simulator chip: a
duality-derived saturable-core transformer solver for hardware-in-the-loop
testing of grid equipment. In each 2 us time step it takes the winding
terminal voltages of up to four three-phase transformers from a 64-bit
credit-based link, updates each model's branch histories, factors and solves
its nodal matrix (up to 16 nodes) by sparse LU on a stored elimination
schedule, checks every saturable branch against its piecewise-linear curve,
re-solves up to three times, and returns a Norton equivalent for each winding
terminal. It is built in ASAP7 at 800 MHz (core) and 1 GHz (link) with three
FP32 fused multiply-add lanes, 11 SRAM macros and only the yield-approved
cells. Release 2.0 is a four-lane derivative of the same tile, with its own
outline, for the full workload in an unscaled 2 us step, and release 2.1 is
a 900 MHz speed grade of release 2.0 on the same die and pins. Release 2.2
is release 2.0's tile with gated memory clocks, which draws 72.7 mW instead of
106.4 mW in the sign-off workload, with the same function, die and pins, and
release 2.3 is release 2.2's tile with 50 spare-cell islands in its base
layers, for later fixes in the metal and via layers alone. Release 2.3.1 is
the first such fix: a not-converged bit in FLAGS and identity version 3,
built from 13 spare cells of release 2.3 on the M2 to M4 and V1 to V3 masks.
Release 2.4 is release 2.3.1's function laid out again from its RTL, with a
VOLTAGE packet written into its voltage set only once it is whole. Releases
1.0 to 2.3.1 carry the fault that this mends: a step that started while a
VOLTAGE packet of its slot was being written, or a link reset that cut such
a packet short, could run on voltages of another packet or of two, under
the wrong tag.

![xfmr_engine release 2.4, cells coloured by unit and the spare islands ringed](runs/l4_voltage_layout.png)

The picture shows the layout of release 2.4, the newest release: release
2.3's four-lane tile and islands, laid out again with the mended RTL
(`make l4_voltage_picture`, from its final DEF), with the 50 spare islands
ringed. Each standard cell is coloured by its unit, and the memories are
outlined with their instance names. The link pins are on the west edge.
Synthesis flattened the design, so a logic cell without a unit in its name
takes the unit of most of the cells that it drives (scripts/cell_units.py).
Clock, scan and repair buffers are grey. runs/l4_sp_eco_layout.png shows
release 2.3.1 with the spares of its fix ringed, runs/eco_layout.png release
1.1 with its ECO cells ringed, runs/layout.png release 1.0, and
runs/layout_routed.png release 1.0's routing without M1 to M3.

## Status

Every release before 2.4 (1.0, 1.1, 2.0, 2.1, 2.2, 2.3 and 2.3.1) carries
the VOLTAGE fault that release 2.4 mends.

### Release 2.4, VOLTAGE packets written whole

Release 2.4 is release 2.3.1's function, FLAGS bit 5 and identity version 3
included, laid out again from its RTL with one fault mended
(doc/design_review.rst, row V1). The decoder holds a VOLTAGE packet's
payload in its reply buffer and writes it only once the packet is whole,
into the set that the slot does not use after the cycle of the first
write, and the slot does not start from the next cycle to the cycle of the
handover (doc/interface.rst, Time steps). A packet whose
flits arrive together is handed over in the same cycle as before, so every
figure of the Throughput section is release 2.3's. The patches stand in
l4_voltage/ and are applied after release 2.3.1's by `make l4_voltage_src`;
its targets (`make l4_voltage_*`) stand in flow/l4_voltage.mk, it builds in
build/l4_voltage with release 2.3's stages, die, pins and islands, and `make
l4_voltage_signoff` judges it with signoff/xfmr_engine_l4_sp_voltage.toml
(name `xfmr_engine_l4_sp-voltage`), which includes the locked
signoff/xfmr_engine_l4_sp.limits.toml unchanged. doc/plan.rst (Release 2.4)
describes it, doc/design_review.rst row V1 gives the fault and its tests,
doc/integration.rst (Release 2.4) says what a chip team re-makes, and
runs/l4_voltage.rst records its runs.

State: the bench's voltage_races and voltage_reset fail on release 2.3.1's
RTL at four and three lanes and pass on release 2.4's, with the 12 runs, at
1.25 and 1.111 ns. Global routing keeps 10% of M6 in reserve where release
2.3 keeps 20%, since M6 is the only horizontal layer over the factor bank
pairs and the release's placement puts all of bank 3's write logic west of
its pair. The whole sign-off with --record ended in **SIGNOFF PASS** (29
passed) on the layout of commit 7f0b985, with setup +49.0 ps at SS, hold +3.4 ps at FF,
**72.83 mW** (goal at most 90) and 56.7% routed. **Release 2.4 is signed
off at commit 32946de**: the release run from a clean clone of that commit,
with the locked files beside it, an empty HOME and an empty build folder,
built the release from its sources to the checkout's final DEF and GDS
(GDS MD5 373002304d8ea1cf915c2d62a167aaa4), ended in SIGNOFF PASS with the
release bars (30 passed), and its hand-off, spare report, clock report,
bench at three lanes and patch mutants passed; releases 1.0, 1.1, 2.0, 2.1,
2.2 and 2.3 rebuilt to final DEFs equal byte for byte to those of their
releases, and release 2.3.1's fix, built at commit 582a532, to its DEF and
GDS (runs/release.rst, Release 2.4). Release 2.3.1's metal-only fix is not
needed by this layout: its edit table, layout scripts,
configuration and make files stay in the tree, outside the build and CI,
and run at commit 582a532.

Open in release 2.4, each with its reason in runs/l4_voltage.rst: the M6
reserve of 10% over the whole die, where the tile needs it only over the
factor banks (the router's region form cut capacity far below the layer's);
the restart sweep's handover figures printed but not checked, since the
specification gives the handover time only with the history bank's port
free; the model test test_step_overruns_tell_the_slots_apart (tests/model),
which expects three-lane overrun counts and fails on the four-lane sources,
outside CI and the sign-off; and release 2.3's open items that concern the
tile as laid out: the history corner's 30 um bound, typical-only memory
views, DRC on sampled windows, mutants W1 to W3, one budget set per corner
in the hand-off SDC and chip LVS with the netlist that has supply pins not
run.

The register write decode is tested at the ports from commit 01936d1 on, in
the bench of every release: config_readback writes every register address
but the writable registers and reads ERRORS after each packet, and `make
holds_fault`, a CI step, shows the bench's first run failing on a HOLDS
decode on address bits 6:0 at releases 1.0 and 2.4
(runs/register_decode.rst). Open: the register read decode is not swept,
and a read mux that compares on address bits 6:0 passes the whole bench.

#### Targets of release 2.4

Figures from the release's whole sign-off with --record on the layout of
commit 7f0b985 (`make l4_voltage_signoff SIGNOFF_ARGS=--record`,
runs/l4_voltage.rst, Sign-off), unless a row names another run.

| Target (requirement) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Function: VOLTAGE packets written whole | each step on one whole packet under its tag; a cut packet leaves the waiting one | voltage_races and voltage_reset pass at four and three lanes (and at 1.111 ns in runs by hand); both fail on release 2.3.1's RTL | release sign-off, bench; make l4_voltage_three_bench | 7f0b985 |
| Function: register write decode | a write to an address without a register counted as dropped, to a read-only register ignored | config_readback's sweep passes; bench 16 of 16, 99.04% lines, 98.25% branches, mutants 28 of 30 and 19 of 20; the bench fails on the HOLDS decode on bits 6:0 at releases 1.0 and 2.4 | function group of the release sign-off (runs/register_decode.rst); make holds_fault | 01936d1, 74161f3 |
| Throughput at four lanes | <= 96 cycles a solve; every NORTON packet within 1,600 cycles | 81.22 cycles a solve, lanes 4; worst NORTON latency 1,312 cycles, as release 2.3 | release sign-off, goals, workload | 7f0b985 |
| Throughput at three lanes | <= 128 cycles a solve; within 2,134 cycles | 99.16 cycles a solve; worst NORTON latency 1,599 cycles, as the three-lane workload of runs/throughput.rst | make l4_voltage_three_bench | 7f0b985 |
| Power at SS in the workload | <= 90 mW (locked goal) | 72.83 mW (release 2.3: 72.97 mW) | release sign-off, power | 7f0b985 |
| Setup at SS, both clocks, both modes, OCV | slack >= 0 at 1.25 ns | +49.0 ps (func), +4,241 ps (shift) | release sign-off | 7f0b985 |
| Hold at SS, TT and FF, both modes | slack >= 0 | +3.4 ps at FF, +15.6 ps at TT, +27.4 ps at SS | release sign-off | 7f0b985 |
| Die and pins | release 2.0's die (locked goal) and pins | 226.8 x 151.2 um; 173 pins equal release 2.0's | release sign-off, goals; make l4_voltage_handoff | 7f0b985 |
| Routed utilization | 55% to 57% | 56.7% (13,645 um2 of cells by the floorplan check) | make l4_voltage_signoff (floorplan) | 7f0b985 |
| Spare islands | release 2.3's places, ties and reach | 750 cells where release 2.3 put them; 58 passed, island 34's first flip-flop used by the RTL; fails on its three damaged inputs | make l4_voltage_spares, l4_voltage_spares_fault_as_built | 7f0b985 |
| Memory clocks in the tree | inside the registers' spread at SS and FF, slew under 60 ps at TT | 19 of 19 after the tree and on the final database, slew up to 33.7 ps at TT; hold buffers 4,149 (release 2.3: 5,030) | make l4_voltage_clock_report | 7f0b985 |
| Scan shift, reset in four states, memory gating | 16 chains; no X; release 2.2's gating check | 16 chains shift; reset check passes on RTL and netlist; gating passes on RTL and netlist | make l4_voltage_signoff | 7f0b985 |
| Clock tree | sign-off clocks check | passes; 23.5 ps skew, 263.1 ps latency on clk_core at SS | release sign-off | 7f0b985 |
| Banned cells, SLVT share | 0; <= 25% | 0; 4.6% | make l4_voltage_signoff | 7f0b985 |
| Static IR drop, SRAMs at 4 mW | <= 3% per rail | 1.26% | release sign-off | 7f0b985 |
| Routing, DRC, LVS | clean | 0 router violations, DRC (sampled windows) and LVS pass | release sign-off | 7f0b985 |
| Coverage, mutants | 90%, 85% and 70%; the patch's mutants caught or equivalent | 99.0% lines, 98.3% branches; 28 of 30 and 19 of 20 (survivors W1 to W3); patch: 95 of 108 caught, 13 set aside with reasons | release sign-off; make l4_voltage_mutants | 7f0b985 |
| Size | ceiling 100,000 cells | 76,708 synthesized | release sign-off | 7f0b985 |
| Hand-off | release 2.3's views, spare list marked used or free | PASS; refuses release 2.3's database | make l4_voltage_handoff, l4_voltage_handoff_fault | 7f0b985 |
| Sign-off command | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed (record written) | release sign-off | 7f0b985 |
| Release bars, clean clone | SIGNOFF PASS, nothing open | **SIGNOFF PASS** with --release, 30 passed, record 17 of 17, lock judged, faults 3 of 3; final DEF and GDS equal to the checkout's (GDS MD5 373002304d8ea1cf915c2d62a167aaa4); hand-off PASS with the spare list; spare report, clock report, three-lane bench and patch mutants PASS; 1.0, 1.1, 2.0, 2.1, 2.2 and 2.3 DEFs equal byte for byte, 2.3's GDS too; 2.3.1's DEF and GDS equal at commit 582a532 | release run (runs/release.rst, Release 2.4) | 32946de |

### Release 2.3.1, a metal-only fix on the spare-cell tile

Release 2.4 lays release 2.3.1's function out again, so the fix's own
files below (flow/l4_sp_eco*.mk, its layout scripts, edit table and
sign-off configuration) stand outside the build and CI, and its targets run
at commit 582a532. Its RTL, model and bench patches in eco/l4_sp/ are part
of release 2.4's sources.

Release 2.3.1 is the first fix on release 2.3's spares, made as on a tile
whose masks exist. FLAGS bit 5, not converged, is set in the cycle in which
any slot's step is counted as not converged, is sticky and is cleared by
writing 1, and the identity reads version 3 (0x58464D45_00030404);
everything else is release 2.3's cycle for cycle at every port. The change
is mapped by hand onto 13 spare cells of release 2.3's routed database and
routed on M2 to M4 alone: no cell is added, removed, moved or resized. Its
patches (RTL, model, bench) and its edit table stand in eco/l4_sp/, which
`make l4_sp_eco_src` applies to a copy of release 2.3's sources in
build/l4_sp_eco/src; its targets (`make l4_sp_eco_*`) stand in
flow/l4_sp_eco.mk and flow/l4_sp_eco_bench.mk, it builds in build/l4_sp_eco,
and `make l4_sp_eco_signoff` judges it with
signoff/xfmr_engine_l4_sp_eco.toml (name `xfmr_engine_l4_sp-eco`), which
includes the locked signoff/xfmr_engine_l4_sp.limits.toml unchanged and
holds the [frozen] table and the fix's goals. Release 2.3's sources and
database are untouched, and its scripts still build its final DEF and GDS
byte for byte; its spare report, spare list and hand-off took options for
the fix that leave their release 2.3 output as it was. doc/interface.rst gives the bit and the
identity, doc/plan.rst (Release 2.3.1) the mapping, doc/design_review.rst
rows F1 to F4 cover the review of its plan, runs/l4_sp_eco.rst records its
runs, and doc/integration.rst (Release 2.3.1) says what a chip team
re-makes.

State: the table moves 26 spare pins and two existing loads and touches 29
nets; every tapped net stays on M1 to M4 in release 2.3's DEF and keeps its
wiring. The fix changes six masks, M2, M3, M4, V1, V2 and V3 (573 changed
shapes in all), and leaves the base layers, M1 and M5 to M9 equal. The whole
sign-off with --record ended in **SIGNOFF PASS** (30 passed) on the layout of
commit 4534f42, with [frozen] keeping the base layers, placement, pins and
their order, outline, ports, clock tree and the layers V4 to V8 and M5 to M9
(17 of 17), 0 cells added, removed, moved or resized, 29 nets rerouted (goal
at most 69), **72.97 mW** (goal at most 90), setup +50.4 ps at SS and hold
+7.6 ps at FF, as release 2.3. **Release 2.3.1 is signed off at commit 6db6ef0**: the release run from a
clean clone of that commit, with the locked files beside it, an empty HOME
and an empty build folder, built release 2.3 from its sources to its final
DEF and GDS, applied the fix to a DEF and a GDS equal byte for byte to the
checkout's (GDS MD5 9b01974ec46cee01596106af55fd3163), ended in SIGNOFF
PASS with the release bars (31 passed), and its hand-off with the edit
table, spare list and mask list and its spare report passed; releases 1.0,
1.1, 2.0, 2.1, 2.2 and 2.3 rebuilt to final DEFs equal byte for byte to
those of their releases (runs/release.rst, Release 2.3.1). The test exit
is now in the integration notes: test_mode stays 1 for 8 cycles of each
clock after the last shift, with the resets held (4 clk_link cycles
measured).

Open in release 2.3.1, each with its reason in runs/l4_sp_eco.rst: the free
spares around islands 34 and 32 no longer reach the control region's 20 um
for six kinds (farthest 28.1 um, reported by the spare report, not judged);
the union of old and new wiring leaves three loops on tapped nets, within
one net each; no planted fault of the equivalence was kept, since the
checker ended inconclusive on two wrongly connected netlists; the exit from
test was measured on release 2.3's netlist in zero-delay simulation; the
model test test_step_overruns_tell_the_slots_apart (tests/model, from
release 1.1's locked bench patch) expects three-lane overrun counts and
fails on the four-lane sources since release 2.0, outside CI and the
sign-off; and release 2.3's open items, which stand for this release too.
Release 2.3's setup loss against release 2.2 is traced (runs/l4_sp_eco.rst,
Setup loss of release 2.3): the repairs left slower cells in the reciprocal
unit, with no island or wire effect measured.

#### Targets of release 2.3.1

Figures from the fix's whole sign-off with --record on the layout of commit
4534f42 (`make l4_sp_eco_signoff SIGNOFF_ARGS=--record`, runs/l4_sp_eco.rst,
Sign-off), unless a row names another run.

| Target (requirement) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Metal-only: frozen base layers, placement, pins, pin order, outline, ports, clock tree, V4 to V8 and M5 to M9 | unchanged | 17 of 17 items pass | fix sign-off, frozen | 4534f42 |
| ECO goals | 0 cells added, removed, moved, resized; nets rerouted at most 69 (the table's 29 and 40) | 0, 0, 0, 0; 29 | fix sign-off, goals | 4534f42 |
| Masks | M2 to M4 and V1 to V3 | M2 79, V1 65, V2 98, M3 120, V3 143, M4 68 changed shapes; 38 other layers equal | make l4_sp_eco_handoff (mask list) | 4534f42 |
| Power at SS in the workload | <= 90 mW (locked goal) | 72.97 mW (release 2.3: 72.97 mW) | fix sign-off, power | 4534f42 |
| Setup at SS, both clocks, both modes, OCV | slack >= 0 at 1.25 ns | +50.4 ps (func); through the fix's spares at least +246.5 ps at slow | fix sign-off; flow timing (final_spare_paths.txt) | 4534f42 |
| Hold at SS, TT and FF, both modes | slack >= 0 | +7.6 ps at FF, +10.4 ps at TT, +14.5 ps at SS; through the spares at least +40.4 ps at fast | fix sign-off | 4534f42 |
| Function | FLAGS bit 5 and version 3 as specified; release 2.3's figures otherwise | bench 16 of 16 with the bit's tests; 81.22 cycles a solve, lanes 4, last NORTON packet at cycle 1,312; gatesim 24 of 24 | fix sign-off | 4534f42 |
| Equivalence with the patched RTL | proved | equiv and rtl pass; the table's netlist proved before layout | fix sign-off; make l4_sp_eco_equiv_netlist | 4534f42 |
| Coverage, mutants | 90%, 85% and 70%; the patch's mutants caught or equivalent | 99.0% lines, 98.4% branches; 28 of 30 and 19 of 20; patch: 60 caught, 53 equivalent set aside | fix sign-off; make l4_sp_eco_mutants | 4534f42, 459ebd8 |
| Spare report | used spares as the table says; free spares tied, unloaded, kept, in their chains; reach reported | 10 passed, 0 failed; 43 of 49 regions and kinds within release 2.3's reach; fails on a used spare missing from the table | make l4_sp_eco_spares, l4_sp_eco_spares_fault | 4534f42 |
| Scan shift, reset in four states, memory gating | 16 chains, lengths unchanged; no X; release 2.2's gating check | 16 chains pass; reset check passes on RTL and netlist; gating 0 missed pulses on RTL (12 runs) and netlist (2 runs) | make l4_sp_eco_signoff | 4534f42 |
| Hand-off | release 2.3's views, abstract equal, edit table, spare list, mask list | PASS; abstract equal byte for byte; refuses release 2.3's database | make l4_sp_eco_handoff, l4_sp_eco_handoff_fault | 4534f42 |
| Sign-off command | SIGNOFF PASS | **SIGNOFF PASS**, 30 passed (record written) | fix sign-off | 4534f42 |
| Release bars, clean clone | SIGNOFF PASS, nothing open | **SIGNOFF PASS** with --release, 31 passed, record 17 of 17, lock judged, faults 2 of 2; fixed DEF and GDS equal to the checkout's (GDS MD5 9b01974ec46cee01596106af55fd3163); hand-off PASS with the edit table, spare list and mask list, abstract equal to release 2.3's; spare report PASS; 1.0, 1.1, 2.0, 2.1, 2.2 and 2.3 DEFs equal byte for byte, 2.3's GDS too | release run (runs/release.rst, Release 2.3.1) | 6db6ef0 |


### Release 2.3, the power-recovered tile with spare cells

Release 2.3 is release 2.2's tile with 50 spare-cell islands in its base
layers, so that a logic fix of a few gates and flip-flops can later be made
in the metal and via layers alone. Function, die, pins, clocks, modes,
budgets and targets are release 2.2's, and so is the locked power goal (at
most 90 mW at SS in the workload). Its sources are release 2.2's with one
more patch, l4_sp/rtl.patch, applied by `make l4_sp_src` into
build/l4_sp/src, which instantiates the islands (module spare_islands,
generated from the island table l4_sp/islands.txt). Its settings and targets
(`make l4_sp_*`) stand in flow/l4_sp.mk, it reads release 2.2's constraints,
and it builds in build/l4_sp. `make l4_sp_signoff` judges it with
signoff/xfmr_engine_l4_sp.toml, which includes the locked
signoff/xfmr_engine_l4_sp.limits.toml. doc/plan.rst (Release 2.3) describes
it, doc/design_review.rst rows S1 to S5 cover the review of its plan,
runs/l4_sp_spares.rst records the spare report and runs/l4_sp_closure.rst
its closure.

State: 50 islands of 15 approved RVT cells (750 cells, 94.0 um2: two scan
flip-flops, two inverters, a buffer, two NAND2, two NOR2, AOI22, OAI22,
XOR2, AO21 and two tie cells), fixed before global placement on a table
generated from the cell rows, and they reach every row point within 20 um in the
west band and the control regions and within 30 um over the lanes and the
crossbar (farthest points 19.82, 19.94 and 29.88 um; 25.78 um in the
history corner, which takes 30 um). The 100 spare flip-flops (86 on
clk_core, 14 on clk_link in the west band) stand in the 16 scan chains.
Synthesis now reads the level's whole constraints, common.sdc included,
checked line by line; releases 2.1 and 2.2 listed that as open. Release
2.2's gating check passes on the level's RTL and final netlist, once the
check's own shift probe left the link outputs quiet until the held reset had
cleared the shifted data (runs/l4_sp_closure.rst, Project checks of the
routed design). The level
draws **72.97 mW** (goal at most 90; release 2.2 72.69), with setup +50.4 ps
at SS and hold +7.6 ps at FF. The whole sign-off with --record ended in
**SIGNOFF PASS** (29 passed) on the layout of commit 36d5a1b, recorded at
commit 967ad6b, and **release 2.3 is signed off at commit 967ad6b**: the
release run from a clean clone of that commit, with the locked files beside
it, an empty HOME and an empty build folder, built the level from its
sources to the checkout's final DEF and a GDS equal byte for byte to the
checkout's (MD5 a16759697b3b544606bf1aaf19f4cf52), ended in SIGNOFF PASS
with the release bars (30 passed), and its hand-off with the spare list and
its spare report passed; releases 1.0, 1.1, 2.0, 2.1 and 2.2 rebuilt to final
DEFs equal byte for byte to those of their releases (runs/release.rst,
Release 2.3).

Open in release 2.3, each with its reason in doc/integration.rst and
runs/l4_sp_closure.rst: hold buffers 5,030 against release 2.2's 4,570
(+460, inside 57%), whose inverter-ended share was not traced to its loads;
the history corner's 30 um bound, since the plan gives 20 um only to the
control regions and its rows lie in the history banks' pin channels; and
release 2.2's and 2.1's open items, which stand for this level too, apart
from the synthesis constraints, closed here.

![xfmr_engine release 2.3, cells coloured by unit and the spare islands ringed](runs/l4_sp_layout.png)

runs/l4_sp_layout.png shows the level's routed layout with the 50 islands
ringed (`make l4_sp_picture`).

#### Targets of release 2.3

Figures from the level's whole sign-off with --record on the layout of
commit 36d5a1b (`make l4_sp_signoff SIGNOFF_ARGS=--record`,
runs/l4_sp_closure.rst, Sign-off), unless a row names another run.

| Target (requirement) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Power at SS in the workload | <= 90 mW (locked goal) | 72.97 mW (release 2.2: 72.69 mW) | level sign-off, power | 36d5a1b |
| Setup at SS, both clocks, both modes, OCV | slack >= 0 at 1.25 ns | +50.4 ps (func) | level sign-off | 36d5a1b |
| Hold at SS, TT and FF, both modes | slack >= 0 | +7.6 ps at FF, +10.4 ps at TT, +14.5 ps at SS | level sign-off | 36d5a1b |
| Function, cycle for cycle | release 2.2's figures | 81.22 cycles a solve, lanes 4, worst NORTON latency 1,312 cycles, as release 2.2; bench 16 of 16, gatesim 24 of 24 | level sign-off | 36d5a1b |
| Spare islands | 20 um in the control regions, 30 um over lanes and crossbar; plan 45 to 50 islands, about 90 um2 | 50 islands, 750 cells, 94.0 um2; farthest 19.82 um (west), 19.94 um (control), 29.88 um (lanes), 25.78 um (history, 30 um); every input tied, no output loaded, 100 flip-flops clocked and chained, none moved since the islands' stage; fails on release 2.2's DEF and on a cut tie | make l4_sp_spares, l4_sp_spares_floorplan, l4_sp_spares_fault (runs/l4_sp_spares.rst) | 36d5a1b |
| Whole constraints in synthesis | read in full; no overflow, inside 57%, clock report kept | 63 of 63 commands read; no overflow; 56.9%; clock report PASS; the check fails on an unread line | runs D and E, make l4_sp_synth_sdc_fault (runs/l4_sp_closure.rst) | 36d5a1b |
| Memory clocks in the tree | inside the registers' spread at SS and FF, slew under 60 ps at TT | 19 of 19 at SS and FF after the tree and on the final database, slew at most 35.3 ps at TT; hold buffers 5,030 (release 2.2: 4,570) | make l4_sp_clock_report | 36d5a1b |
| Memory clock gating | release 2.2's gating check | passes on the level's RTL (12 runs) and final netlist (2 runs), 0 missed pulses | make l4_sp_gating; release run | 1ce74e2, 967ad6b |
| Die and pins | release 2.0's die (locked goal) and pins | 226.8 x 151.2 um; 173 pins equal release 2.0's | level sign-off, goals; make l4_sp_handoff | 36d5a1b |
| Routed utilization, spares counted | 55% to 57% | 56.9% (13,725 um2 of cells by the floorplan check) | make l4_sp_signoff (floorplan) | 36d5a1b |
| Scan shift, reset in four states | chains within 10%; closes; no X | 14 chains of 1,079 to 1,080 (clk_core), 2 of 639 to 640 (clk_link); 16 chains shift; reset passes on the RTL and the final netlist | make l4_sp_signoff (scan_sim, xcheck) | 36d5a1b |
| Clock tree | sign-off clocks check | passes; 16.8 ps skew, 248.3 ps latency on clk_core at SS | level sign-off | 36d5a1b |
| Banned cells, SLVT share | 0; <= 25% | 0; 4.3% | make l4_sp_signoff | 36d5a1b |
| Static IR drop, SRAMs at 4 mW | <= 3% per rail | 1.26% | level sign-off | 36d5a1b |
| Routing, DRC, LVS | clean | 0 router violations, DRC (sampled windows) and LVS pass | level sign-off | 36d5a1b |
| Coverage, mutants | 90%, 85% and 70% | 99.0% lines, 98.4% branches; 28 of 30 and 19 of 20 (survivors W1 to W3, as release 2.2) | level sign-off | 36d5a1b |
| Size | ceiling 100,000 cells | 76,372 synthesized | level sign-off | 36d5a1b |
| Sign-off command | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed (record written) | level sign-off | 36d5a1b |
| Release bars, clean clone | SIGNOFF PASS, nothing open | **SIGNOFF PASS** with --release, 30 passed, record 17 of 17, lock judged, faults 3 of 3; final DEF and GDS equal to the checkout's (GDS MD5 a16759697b3b544606bf1aaf19f4cf52); hand-off PASS with the spare list, models within 1.9 ps of flat timing; spare report PASS; 1.0, 1.1, 2.0, 2.1 and 2.2 DEFs equal byte for byte | release run (runs/release.rst, Release 2.3) | 967ad6b |

### Release 2.2, the four-lane tile with power recovery

Release 2.2 is release 2.0's tile with its power recovered: the same
function cycle for cycle at every port (ID 0x58464D45_00020404, the same
latencies and schedules), the same die, pins, clocks, budgets and targets,
and a locked power goal of at most 90 mW at SS in the workload. Its sources
are release 2.0's with one more patch, l4_lp/rtl.patch, applied by `make
l4_lp_src` into build/l4_lp/src. The patch puts a clock gate in front of each
of the 19 memory clock pins, enabled from registers that cover the port's
enable, with an assertion for each port. Its constraints stand in
constraints/l4_lp/, its settings and targets (`make l4_lp_*`) in
flow/l4_lp.mk, and it builds in build/l4_lp. `make l4_lp_signoff` judges it
with signoff/xfmr_engine_l4_lp.toml, which includes the locked
signoff/xfmr_engine_l4_lp.limits.toml. doc/plan.rst (Release 2.2) describes
it, doc/design_review.rst rows H1 to H5 cover the review of its plan,
runs/l4_lp_power.rst measures where the power goes, and
runs/l4_lp_closure.rst records its closure.

State: the memory clock gates alone take the workload's power from 106.4 to
**72.7 mW** (goal at most 90), with setup +72.4 ps at SS and hold +8.4 ps at
FF. The level's own tree script hangs each memory gate beside the nearest
leaf buffer, so that every memory clock pin arrives inside the registers'
spread at SS and FF, and hold repair needed 180 buffers fewer than release
2.0. The level's gating check (`make l4_lp_gating`) shows on the RTL and the
final netlist that every memory clock pulses in each cycle of its port
enable, and every clock gate in shift mode; it fails with the schedule
memory's gate enable held low, which the sign-off plants as two faults.
Register clock gating was measured (up to 7.1 mW on the free clocks, by an
upper bound) and a trial of 20 register gates did not close the level's
clock report, so release 2.2 keeps release 2.0's register gates (doc/plan.rst,
Release 2.2). The whole sign-off with --record ended in **SIGNOFF PASS**
(29 passed) at commit cc1a0c8, and **release 2.2 is signed off at commit
cc1a0c8**: the release run from a clean clone of that commit, with the
locked files beside it, an empty HOME and an empty build folder, built the
level from its sources to the final DEF of the closure run and ended in
SIGNOFF PASS with the release bars; its hand-off passed, and releases 1.0,
1.1, 2.0 and 2.1 rebuilt to final DEFs equal byte for byte to those of their
releases (runs/release.rst, Release 2.2).

Open in release 2.2, each with its reason in doc/integration.rst and
doc/plan.rst: register clock gating beyond release 2.0's gates and operand
isolation, not taken (above); synthesis reads the level's constraints, as
the grade's, without common.sdc (tools/README.rst), and their layout and
sign-off read them in full; and release 2.1's open items, which stand for
this level too (below).

![xfmr_engine release 2.2, cells coloured by unit](runs/l4_lp_layout.png)

runs/l4_lp_layout.png shows the level's routed layout (`make l4_lp_picture`).

#### Targets of release 2.2

Figures from the level's whole sign-off at commit cc1a0c8 (`make
l4_lp_signoff SIGNOFF_ARGS=--record`, runs/l4_lp_closure.rst), unless a row
names another run.

| Target (requirement) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Power at SS in the workload | <= 90 mW (locked goal) | 72.7 mW (release 2.0: 106.4 mW); over whole time steps only 78.2 mW (release 2.0: 109.0 mW) | level sign-off, power; make l4_lp_measure_2_2 | cc1a0c8 |
| Setup at SS, both clocks, both modes, OCV | slack >= 0 at 1.25 ns | +72.4 ps (func) | level sign-off | cc1a0c8 |
| Hold at SS, TT and FF, both modes | slack >= 0 | +8.4 ps at FF | level sign-off | cc1a0c8 |
| Function, cycle for cycle | release 2.0's figures | 81.22 cycles a solve, lanes 4, last NORTON packet at cycle 1,312, as release 2.0; bench 16 of 16, gatesim 24 of 24 | level sign-off | cc1a0c8 |
| Memory clock gating | every port enable covered | 0 missed pulses on the RTL (12 runs) and the final netlist (2 runs); 185 gates pass the clock in shift mode; fails with a gate enable held low | make l4_lp_gating, sign-off faults | 1f46589, cc1a0c8 |
| Memory clocks in the tree | inside the registers' spread at SS and FF, slew under 60 ps at TT | 19 of 19 at SS and FF, 31.9 ps at TT; hold buffers 4,570 (release 2.0: 4,750) | make l4_lp_clock_report | fc19fa9 |
| Die and pins | release 2.0's die (locked goal) and pins | 226.8 x 151.2 um; 173 pins equal release 2.0's | level sign-off, goals; make l4_lp_handoff | cc1a0c8 |
| Routed utilization | 55% to 57% | 56.6%; 13,515 um2 of cells, 67 um2 above release 2.0 | level sign-off; scripts/check_floorplan.tcl | cc1a0c8 |
| Scan shift, reset in four states | closes; no X | 16 chains shift; passes on the RTL and the final netlist | make l4_lp_signoff (scan_sim, xcheck) | cc1a0c8 |
| Clock tree | sign-off clocks check | passes; 23.9 ps skew, 255.7 ps latency on clk_core at SS | level sign-off | cc1a0c8 |
| Banned cells, SLVT share | 0; <= 25% | 0; 4.6% | make l4_lp_signoff | cc1a0c8 |
| Static IR drop, SRAMs at 4 mW | <= 3% per rail | 1.26% VDD, 1.21% VSS | level sign-off | cc1a0c8 |
| Routing, DRC, LVS | clean | 0 router violations, DRC (sampled windows) and LVS pass | level sign-off | cc1a0c8 |
| Coverage, mutants | 90%, 85% and 70% | 99.0% lines, 98.4% branches; 28 of 30 and 19 of 20 (survivors W1 to W3, as release 2.0); the patch's own 152 mutants: 149 caught, 3 equivalent set aside | level sign-off; make l4_lp_mutants | cc1a0c8, 1f46589 |
| Size | ceiling 100,000 cells | 75,396 synthesized | level sign-off | cc1a0c8 |
| Sign-off command | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed (record written) | level sign-off | cc1a0c8 |
| Release bars, clean clone | SIGNOFF PASS, nothing open | **SIGNOFF PASS** with --release, 30 passed, record 17 of 17, lock judged, faults 3 of 3; final DEF equal to the closure run's; hand-off PASS, models within 0.6 ps of flat timing; 1.0, 1.1, 2.0 and 2.1 DEFs equal byte for byte | release run (runs/release.rst, Release 2.2) | cc1a0c8 |

### Release 2.1, the 900 MHz grade of the four-lane tile

Release 2.1 runs release 2.0's frozen RTL with clk_core at 1.111 ns
(900 MHz), at the same corners, derates and uncertainty rule (33.3 ps), on
release 2.0's die and pins, with the same identity, latencies and schedules.
Its constraints stand in constraints/l4_900/, its settings and targets
(`make l4_900_*`) in flow/l4_900.mk, and it builds in build/l4_900. `make
l4_900_signoff` judges it with signoff/xfmr_engine_l4_900.toml, which includes
the locked signoff/xfmr_engine_l4_900.limits.toml. doc/plan.rst (Release 2.1)
describes it, doc/design_review.rst rows G1 to G5 cover the review of its
plan, and runs/l4_900_closure.rst records its closure.

State: synthesized at the new period, the first pass met setup at SS in
every group, so no timing class needed a fix and **no RTL change** was made.
The grade places its pins from release 2.0's final DEF (the pin placer had
moved 154 of them) and its cells at density 0.48 (at 0.50 one M4 edge
overflowed by a track). Its first whole sign-off was open on the testbench
alone: the race sweeps aligned their trials on a core cycle that spans whole
link cycles only at 1.25 ns, so at 1.111 ns overrun_races failed on the RTL
and both netlists, and coverage and mutants stopped on that run. The
testbench's align_clocks (eco/bench.patch) now takes its count from the
clocks' periods as applied and checks the phase of every aligned start
(runs/bench_alignment.rst; doc/design_review.rst, row G6). With it the
bench, gate-level, coverage and mutant checks pass for release 1.1 and 2.0
at 1.25 ns and for the grade at 1.111 ns, with the same coverage, mutants
and survivors as before, and tb/pending is empty. With the locked files level with the project's,
**release 2.1 is signed off at commit 761a4e9** (tag `v2.1` where the
checkout keeps tags): the release run from a clean clone of that commit,
with an empty HOME and an empty build folder, built the grade from its
sources and ended in **SIGNOFF PASS with the release bars** (30 passed, the
lock's three items among them, tb/pending empty), with the final DEF of the
closure run. Its hand-off passed, and in the same clone releases 2.0, 1.0
and 1.1 rebuilt to final DEFs equal byte for byte to those of their releases
(runs/release.rst, Release 2.1). At the same commit, in the checkout, the
grade's whole sign-off with --record, release 2.0's and release 1.1's each
ended in SIGNOFF PASS, and no recorded figure moved.
`make l4_900_handoff` builds its
views into build/handoff_l4_900 and fails unless the abstract measures
226.8 x 151.2 um, the pins equal release 2.0's, the delivered func.sdc gives
clk_core 1.111 ns and the database is the grade's. On release 2.0's
database it fails on the DEF and on timing (-77.4 ps at SS) and writes no
model.

In the grade's workload run the latest NORTON packet comes 1,313 cycles
after its strobe, which at 1.111 ns is 1.459 us, so the grade can serve a
time step down to about 1.46 us (1.64 us for release 2.0). This figure is
derived from the measured cycle and the period; the testbench runs
1,600-cycle steps, and no shorter step was simulated.

The earlier release run, from commit bd56964 with the old bench, had ended
in SIGNOFF FAIL on the testbench's four open items of that time; its record
made the candidate b675e5f (tag `v2.1-rc1`; runs/release.rst, Release 2.1
candidate).

Open in release 2.1, each with its reason in doc/integration.rst (Open
items and known weaknesses) and doc/design_review.rst (Known weaknesses):
the lane pairing, which was not tried since no timing class needed it; the
memories' typical-only timing views, on which every path through a memory
and the memories' share of power and IR drop rest; DRC on the die's windows
that the deck's sampling leaves out, and inside the memories, which have no
layout; LVS without a device deck, and chip LVS with the netlist that has
supply pins not run; antenna not judged (the kit has no rules); the three
surviving mutants (W1 to W3), which no input within the interface
specification can catch; one budget set per corner in the hand-off SDC; no
ATPG patterns run; and the alignment check's assumption of clocks of fixed
period.

![xfmr_engine release 2.1, cells coloured by unit](runs/l4_900_layout.png)

runs/l4_900_layout.png shows the grade's routed layout (`make l4_900_picture`).

#### Targets of release 2.1

Figures from the grade's whole sign-off at commit 761a4e9 (`make
l4_900_signoff SIGNOFF_ARGS=--record`, runs/release.rst, Release 2.1),
unless a row names another run. The release run from a clean clone of the
same commit gave the same figures (all 94 of its report but the simulator's
time), and both equal those of the earlier sign-offs of the same layout
(b1eb453) to the last digit.

| Target (requirement) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, both clocks, both modes, OCV | slack >= 0 at 1.111 ns | +57.1 ps (func), +4.27 ns (shift) | grade sign-off | 761a4e9 |
| Hold at SS, TT and FF, both modes | slack >= 0 | +7.9 ps at FF, +24.5 ps at SS | grade sign-off | 761a4e9 |
| Worst path of each group at SS | recorded beside release 2.0 | reciprocal +58.0 ps, lanes +42.8 ps or more, all others +89.9 ps or more; first pass +31.6 ps (reciprocal) | make l4_900_groups | 4cde803, b1eb453 |
| Throughput at four lanes, unscaled | <= 96 cycles a solve; lanes 4 | 81.22 cycles a solve; lanes 4; every NORTON packet within 1,313 of 1,600 cycles | grade sign-off, goals | 761a4e9 |
| Time step the grade can serve | shorter than 2 us | about 1.46 us, derived: 1,313 cycles x 1.111 ns | grade sign-off, bench workload | 761a4e9 |
| Die and pins | release 2.0's die (locked goal) and pins | 226.8 x 151.2 um, 34,292.16 um2; 173 pins equal release 2.0's | grade sign-off, goals; make l4_900_handoff | 761a4e9, cf41975 |
| Die aspect | 1.5 within 0.5% | 1.5000 | scripts/check_floorplan.tcl in make l4_900_signoff | 761a4e9 |
| Routed utilization, area budget | <= 57%; about 188 um2 above release 2.0 | 56.5%; 13,596 um2, 27 um2 above | scripts/check_floorplan.tcl in make l4_900_signoff | 761a4e9 |
| Scan shift, 16 chains, 100 MHz | closes | all 16 chains shift on the final netlist | make l4_900_signoff (scan_sim) | 761a4e9 |
| Reset in four states | no X on control outputs, ID read back | passes on the RTL and the final netlist, ID 0x58464D45_00020404 | make l4_900_signoff (xcheck) | 761a4e9 |
| Clock tree | sign-off clocks check | passes; 22.4 ps skew, 255.8 ps latency on clk_core at SS | grade sign-off | 761a4e9 |
| Banned cells in the routed netlist | 0 | 0 | scripts/count_banned.tcl in make l4_900_signoff | 761a4e9 |
| SLVT share of logic instances | <= 25% | 6.9% (release 2.0: 4.6%) | scripts/slvt_share.tcl in make l4_900_signoff | 761a4e9 |
| Static IR drop, SRAMs at 4 mW | <= 3% per rail | 2.16% VDD, 2.07% VSS | grade sign-off | 761a4e9 |
| Routing, DRC, LVS | clean | 0 router violations, DRC (sampled windows) and LVS pass | grade sign-off | 761a4e9 |
| Power | recorded | 113.8 mW at SS in the workload, of which 2.14 mW leakage and 44 mW added for the memories; by component in doc/integration.rst (Power by component) | grade sign-off | 761a4e9 |
| Size | ceiling 100,000 cells | 75,962 synthesized | grade sign-off, size | 761a4e9 |
| Testbench | every run passes on the RTL and both netlists | 12 runs pass on the RTL (bench 16 of 16) and 24 of 24 gate-level runs, at 1.111 ns (1.112 ns applied), with the mended alignment; the old bench failed overrun_races | grade sign-off; bench, gatesim, coverage and mutants alone (runs/bench_alignment.rst) | 761a4e9 |
| Coverage, mutants | 90%, 85% and 70% | 99.0% lines, 98.3% branches; 28 of 30 and 19 of 20 mutants (survivors W1 to W3, as release 2.0) | grade sign-off | 761a4e9 |
| Own check seen to fail | caught | the three-lane identity in the reset check is caught | grade sign-off, faults | 761a4e9 |
| Hand-off views from the grade's database | size, pins, 1.111 ns, the grade's database | PASS; models within 1.9 ps of flat timing (cf41975, and again in the release run, same figures); fails on release 2.0's database (b1eb453) | make l4_900_handoff | cf41975, 761a4e9 |
| Bench of releases 1.1 and 2.0 with the mended alignment | as before | bench 16 of 16, gatesim 24 of 24, 99.0% / 98.3%, 28 of 30 and 19 of 20 mutants for each; logs at 1.25 ns line for line as before; make eco_mutants 59 of 59; bench and gatesim pass at 1.111 ns too, and the grade's at 1.25 ns | bench, gatesim, coverage and mutants alone; make bench_periods (runs/bench_alignment.rst) | 46dfbbe, 8a14ce9 |
| Sign-off command | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed (record written, not compared); the lock's three items passed; release 2.0 (30 passed) and release 1.1 (31 passed) also SIGNOFF PASS at the same commit | grade sign-off; make l4_signoff; make eco_signoff | 761a4e9 |
| Release bars, clean clone | SIGNOFF PASS, nothing open | **SIGNOFF PASS** with --release, 30 passed, record 17 of 17, lock judged; final DEF equal to the closure run's; hand-off PASS; 2.0, 1.0 and 1.1 DEFs equal byte for byte | release run (runs/release.rst, Release 2.1) | 761a4e9 |

### Release 2.0, the four-lane derivative

Release 2.0 has release 1.1's function with four lanes (ID 0x58464D45_00020404),
its own synthesis, outline and layout, and the cell name xfmr_engine; a chip
uses either release 1.x or release 2.0. Its sources are release 1.1's with the
patches in l4/ (the package's lane count, and the reset check's identity
value taken from the package), applied by `make l4_src` to a copy in
build/l4/src, where the model writes every test case again at four lanes and
checks them. The issue offset stays at 16 words, the best of 0 to 34 at four
lanes (runs/throughput.rst). Its flow targets (`make l4_*`, flow/l4.mk) run
the release flow's stages in build/l4/flow, and `make l4_signoff` judges it
with signoff/xfmr_engine_l4.toml, which includes the locked
signoff/xfmr_engine_l4.limits.toml. doc/plan.rst (Release 2.0) describes it,
and doc/design_review.rst rows E1 to E5 and F1 to F4 cover the reviews of
its plan.

State: the first full pass (commit f9aa178, provisional core) ended in
SIGNOFF PASS and called for no RTL change, so the derivative's RTL is
**frozen at commit f9aa178** (runs/l4_first_pass.rst). Its outline is derived
at the die from that pass: core 222.48 x 146.88 um, **die 226.8 x 151.2 um**
(34,292.16 um2, 3:2), 56.4% utilization (doc/plan.rst, Release 2.0), and the
locked limits hold that die area as a goal. A first derivation that put 3:2
on the core (die 226.368 x 153.36 um, runs/l4_frozen_outline.rst) was
replaced, and the floorplan check now fails any die that is not 3:2 within
0.5%. On the die outline the derivative is placed at a density of 0.50, its
own setting, because at 0.55 one M4 edge overflowed in global routing
(runs/l4_closure.rst). Its whole sign-off there ended in **SIGNOFF PASS**
with 29 checks passed, the die goal met, the planted fault caught, and the
project's own checks passing. `make l4_handoff` builds its views into
build/handoff_l4 under the cell name xfmr_engine and fails unless the
abstract measures 226.8 x 151.2 um (doc/integration.rst, Release 2.0).
Releases 1.0 and 1.1 still rebuild unchanged: `make gds` and `make eco_gds`
give final DEFs equal byte for byte to those of 1060004 (MD5 81ded89d… and
f3123134…), and tb/ and eco/bench.patch are unchanged.

**Release 2.0 is commit 0216ab1** (tag `v2.0` where the checkout keeps
tags), which records its release run. The release run from a clean clone
of commit 09bc807, with an empty HOME,
built the derivative from its sources and passed its whole sign-off with
the release bars (SIGNOFF PASS, 29 passed, record 17 of 17), built its
hand-off views, and rebuilt releases 1.0 and 1.1 to final DEFs equal byte
for byte to those of 1060004 (runs/release.rst, Release 2.0).

Open in release 2.0: the plan's pairing of two lanes to each factor pair
with the reciprocal at the centre was not reached, since every guided
placement tried overflowed global routing (runs/l4_floorplan.rst), so the
placer's own arrangement is kept. The memories' typical-only timing views,
the DRC deck's window sampling (74 of 368 windows) and the three surviving
mutants (W1 to W3) stand as in release 1.x.

![xfmr_engine release 2.0, cells coloured by unit](runs/l4_layout.png)

runs/l4_layout.png shows the derivative's routed layout on the die outline in the style of the
picture above (`make l4_picture`).

#### Targets of release 2.0

Figures from the whole sign-off of the frozen RTL on the die outline
(runs/l4_closure.rst), layout of commit e0360fe, unless a row names another
run. The first derivation's figures are in runs/l4_frozen_outline.rst.

| Target (requirement) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, both clocks, both modes, OCV | slack >= 0 | +64.1 ps (func), +4.21 ns (shift) | die-outline sign-off | e0360fe |
| Hold at SS, TT and FF, both modes | slack >= 0 | +8.3 ps at FF, +21.1 ps at SS | die-outline sign-off | e0360fe |
| Throughput at four lanes, unscaled | <= 96 cycles a solve; lanes 4 | 81.22 cycles a solve; lanes 4; every NORTON packet within 1,312 of 1,600 cycles, strobes 1,600 apart | die-outline sign-off, goals; runs/throughput.rst | e0360fe |
| Issue offset | 0 to 32 words, passes the issue-order run | 16 (gap 49 cycles of 100) | scripts/l4_offsets.py | f9aa178 |
| Every case at four lanes | written again, model case check passes | 12 cases written again, all current | make l4_src | e0360fe |
| Die outline (locked goal) | 34,291.7 to 34,292.7 um2 | 226.8 x 151.2 um, 34,292.16 um2 | die-outline sign-off, goals | e0360fe |
| Die aspect | 1.5 within 0.5% | 1.5000 (first derivation 1.4761, fails) | scripts/check_floorplan.tcl in make l4_signoff | e0360fe |
| Routed utilization | 55% to 57% | 56.4% | scripts/check_floorplan.tcl in make l4_signoff | e0360fe |
| Scan shift, 16 chains, 100 MHz | closes | 14 clk_core chains of 1,072 or 1,073, 2 clk_link chains of 632 or 633; all 16 shift on the final netlist | make l4_signoff (scan_sim) | e0360fe |
| Reset in four states | no X on control outputs, ID read back | passes on the RTL and the final netlist, ID 0x58464D45_00020404 | make l4_signoff (xcheck) | e0360fe |
| Clock tree | sign-off clocks check | passes; 25.5 ps skew, 235.3 ps latency on clk_core at SS | die-outline sign-off | e0360fe |
| Banned cells in the routed netlist | 0 | 0 | scripts/count_banned.tcl in make l4_signoff | e0360fe |
| SLVT share of logic instances | <= 25% | 4.6% | scripts/slvt_share.tcl in make l4_signoff | e0360fe |
| Static IR drop, SRAMs at 4 mW | <= 3% per rail | 2.03% VDD, 1.95% VSS | die-outline sign-off | e0360fe |
| Routing, DRC, LVS | clean | 0 router violations, DRC (74 of 368 windows) and LVS pass | die-outline sign-off | e0360fe |
| Power | recorded | 106.4 mW | die-outline sign-off | e0360fe |
| Size | ceiling 100,000 cells | 75,504 synthesized (16,285 flip-flops) | die-outline sign-off, size | e0360fe |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass on the RTL and on both netlists; 99.0% lines, 98.3% branches; 28 of 30 and 19 of 20 mutants | die-outline sign-off | e0360fe |
| Own check seen to fail | caught | the three-lane identity in the reset check is caught | die-outline sign-off, faults | e0360fe |
| Hand-off views from the derivative's database | abstract 226.8 x 151.2 um, read-back checks pass | PASS; models within 2.2 ps of flat timing; the size check fails on release 1.0's database | make l4_handoff | 918edcb |
| Floorplan from the data flow | two lanes at each factor pair, reciprocal at the centre | not reached: the placer's own arrangement; every guided variant overflowed global routing | runs/l4_floorplan.rst | 75b36e9 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 passed (record written) | die-outline sign-off | e0360fe |
| Release bars, clean clone | SIGNOFF PASS, nothing open | SIGNOFF PASS, 29 passed, record 17 of 17; same final DEF and figures | release run (runs/release.rst) | 09bc807 |

### Releases 1.0 and 1.1

Release 1.1 adds a per-slot count of step overruns (OVERRUN at 0x28 + s),
the overrun flag (FLAGS bit 4) and ID version 2 as a functional ECO on the
signed-off release 1.0 layout. rtl/, tb/, model/ and the flow still rebuild
release 1.0, whose sign-off `make signoff` still runs. The RTL, model and
testbench changes are patches in eco/, the ECO is a sequence of scripted
stages on the release 1.0 database (flow/eco_*.tcl), and `make eco_signoff`
judges it with its own configuration, signoff/xfmr_engine_eco.toml, which
holds the same locked limits, a frozen table from the release 1.0 layout and
the ECO's own goals. runs/eco.rst records the change, doc/plan.rst (Release
1.1) describes it, and doc/design_review.rst rows D1 to D6 cover it.

Release 1.0 is commit 06090c0 (tag `v1.0` where the checkout keeps tags),
signed off by the ninth whole sign-off from a clean clone of ce14e92
(runs/signoff.rst, runs/release.rst).

Release 1.1 is commit 1060004, and it is **signed off**. In a clean clone
of that commit, `make gds` rebuilt release 1.0, `make eco_signoff` built the
ECO on it (its final DEF equal byte for byte to the checkout's) and ended in
SIGNOFF PASS with 30 checks passed and the project's own checks of the ECO
layout passing (the third ECO sign-off, runs/signoff.rst), and the release
run of xfmr_engine-eco passed too (runs/release.rst). The figures of the two
releases are recorded apart in runs/signoff.csv.
After it, `make signoff` in the same clone judged release 1.0 again and
passed as before (the eleventh whole sign-off, 29 passed, lock not
applicable in a clone, record 18 of 18, the same figures).

The RTL was frozen at commit 1a62bc1 (tag `rtl-freeze`). It changed once
since, in 4b274c3, for a failing test: from random start states the RTL
checks fired before the first core reset had reached the registers they
judge, and they now wait for it (design review row C6); the synthesized
netlist did not change. The outline is frozen at a core of 212.544 x
140.400 um (die 216.864 x 144.720 um), derived in doc/plan.rst (Frozen
outline), and the locked limits hold it as a goal on the die area.

#### Targets of release 1.1

Figures from the third ECO sign-off, in a clean clone of commit 1060004,
unless a row names another run.

| Target (requirement) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, both clocks, both modes, OCV | slack >= 0 | +69.7 ps (func), +4.21 ns (shift) | third ECO sign-off | 1060004 |
| Hold at SS, TT and FF, both modes | slack >= 0 | +9.1 ps at FF, +27.6 ps at SS | third ECO sign-off | 1060004 |
| Scan shift, 16 chains, 100 MHz | closes | 14 clk_core chains of 967 or 968, 2 clk_link chains of 632 or 633; all 16 shift on the final netlist | third ECO sign-off, make scan_sim | 1060004 |
| Clock tree, new flip-flops on leaf buffers of their own | sign-off clocks check | passes; 25.8 ps skew, 253.6 ps latency on clk_core at SS | third ECO sign-off | 1060004 |
| Outline, frozen | die 31,384.0 to 31,385.0 um2 | unchanged, 31,384.6 um2; 56.7% routed (limit 57.0%) | third ECO sign-off, goals and frozen; scripts/check_floorplan.tcl | 1060004 |
| Frozen layout of release 1.0 | pins, pin order, outline, placement unchanged | 0 changes | third ECO sign-off, frozen | 1060004 |
| ECO goal: cells moved | 0 | 0 (402 added, 0 removed, 0 resized) | third ECO sign-off, goals | 1060004 |
| ECO goal: nets rerouted | <= 2% of 80,356 | 0.94% (758 nets) | third ECO sign-off, goals | 1060004 |
| Equivalence of the patched netlist, before layout | proved | EQUIVALENT, scan_en at 0, scan_out off both sides | make eco_equiv | 90218a2 |
| Banned cells in the routed netlist | 0 | 0 | scripts/count_banned.tcl in make eco_signoff | 1060004 |
| SLVT share of logic instances | <= 25% | 3.5% | scripts/slvt_share.tcl in make eco_signoff | 1060004 |
| Static IR drop, SRAMs at 4 mW | <= 3% per rail | 2.25% VDD, 2.27% VSS | third ECO sign-off | 1060004 |
| Routing, DRC, LVS | clean | 0 router violations, DRC (66 of 330 windows) and LVS pass | third ECO sign-off | 1060004 |
| Power | recorded | 102.9 mW | third ECO sign-off | 1060004 |
| Throughput, lane cycles per solve | <= 384 | 297.5 | third ECO sign-off, goals | 1060004 |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass on the patched RTL and netlists; 99.0% lines, 98.3% branches; 28 of 30 and 19 of 20 mutants | third ECO sign-off | 1060004 |
| Mutants of the new RTL lines | each caught | 59 of 59 | make eco_mutants | 71fea28 |
| Own check seen to fail | caught | the wrong ECO connection is caught | third ECO sign-off, faults | 1060004 |
| Hand-off abstract | unchanged from release 1.0 | equal byte for byte | make eco_handoff | 653193d |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 passed; release run SIGNOFF PASS | third ECO sign-off, release run | 1060004 |

What changed since release 1.0 is the register map (OVERRUN, FLAGS bit 4,
ID version 2) and the 402 cells of the ECO; the ports, outline, pins,
abstract, budgets and the timing of every port are those of release 1.0.
Open in release 1.1, beside what stays open from release 1.0 below: about
418 clock pins under the net that feeds the three new leaf buffers arrive 4
to 5 ps later than before, inside the clocks check; global routing of the
ECO left 6 gcell edges in the new cluster over their adjusted capacity,
which detailed routing then routed clean; the wrap of a counter from 65,535
to 0 is left to the reference model; and the equivalence checker found no verdict on a
netlist with the planted wrong connection within five minutes, so the
planted fault is caught by the netlist stage's simulation instead
(runs/eco.rst).

#### Targets of release 1.0

| Target (requirement) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, both clocks, both modes, OCV | slack >= 0 | +69.7 ps | ninth whole sign-off | ce14e92 |
| Hold at SS, TT and FF, both modes | slack >= 0 | +9.1 ps at FF, +27.6 ps at SS | ninth whole sign-off | ce14e92 |
| Scan shift, 16 chains, 100 MHz | closes | +4.21 ns setup in shift mode; all 16 chains shift on the final netlist (make scan_sim) | ninth whole sign-off | ce14e92 |
| Scan enable timed in shift | slack >= 0 | +4.20 ns setup, +72.4 ps hold at FF, 172 ps largest slew (runs/scan_enable.rst) | make scan_enable_report | 6fd368b |
| Clock tree | sign-off clocks check | passes; 25.9 ps skew, 253 ps latency on clk_core at SS | ninth whole sign-off | ce14e92 |
| Outline 3:2 at 56% utilization, frozen | die 31,384.0 to 31,385.0 um2 | 216.864 x 144.720 um (31,384.6 um2); 56.6% routed | ninth whole sign-off, goals; scripts/check_floorplan.tcl | ce14e92 |
| Banned cells in the routed netlist | 0 | 0 | scripts/count_banned.tcl in make signoff | ce14e92 |
| SLVT share of logic instances | <= 25% | 3.5% | scripts/slvt_share.tcl in make signoff | ce14e92 |
| Static IR drop, SRAMs at 4 mW | <= 3% per rail | 2.25% VDD, 2.27% VSS | ninth whole sign-off | ce14e92 |
| Routing, DRC, LVS | clean | 0 router violations, DRC (66 of 330 windows) and LVS pass | ninth whole sign-off | ce14e92 |
| Global routing margin | every layer adjusted by >= 0.20 | 0.20 on M2 to M7, no overflow; M6 over the old factor block 25.6% used (50.4% before) | runs/routing.rst | 6fd368b |
| Power | recorded | 102.8 mW | ninth whole sign-off | ce14e92 |
| Throughput, lane cycles per solve | <= 384 (96 cycles at 4 lanes) | 297.5 (99.16 cycles at 3 lanes) | ninth whole sign-off, goals | ce14e92 |
| Size | about 50,000 cells | 66,021 synthesized at 3 lanes (75,699 at 4) | ninth whole sign-off, size; runs/trial_synthesis.rst | ce14e92 |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass, four of them from random starts; 99.0% lines, 98.3% branches; 28 of 30 and 19 of 20 mutants | ninth whole sign-off | ce14e92 |
| Own checks seen to fail | each caught | 5 of 5 planted faults caught | ninth whole sign-off, faults | ce14e92 |
| Hand-off timing models | read back, close to flat timing, each at its own corner | 6 models read back; within 0.8 ps of flat timing on the link and strobe ports; clock-to-output and insertion delays fall from SS to TT to FF in every arc (clk_link insertion 91.6, 69.6, 57.1 ps) | make handoff | ce14e92 (accuracy), d6bc6dc (corner order, same layout) |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 passed; release run SIGNOFF PASS | ninth whole sign-off, release run | ce14e92 |

Paths through the memories rest on their typical-only timing views and are
estimates, as the sign-off command notes. Its DRC deck ran on 66 of the die's
330 windows, and the memories have no layout to check. Signal wires are
routed on M2 to M7, and M1 carries only the cells' own pins and rails.

Known weaknesses: three mutants survive (link_port's transmit discard,
hist_update's host read hit and link_running), which no input that the
interface specification allows reaches; doc/design_review.rst (Known
weaknesses, W1 to W3) gives the reasoning. The clock skew grew from 21.9 ps
to 25.9 ps with the new placement, inside the limits. The hand-off
constraints hold one set of budgets per corner, so a timer that loads several
corners at once gets one corner's budgets.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It ends with a line 'N passed, N failed' and runs, for each release:

| Release | What CI runs |
|---|---|
| 1.0 | the sign-off command's lock, design, bench, coverage and mutant checks; the flow through global placement with its constraint, banned-cell, SLVT and floorplan and scan target checks; the equivalence of that netlist with the RTL; the early sign-off of its constraints and taps |
| 1.1 | the patched sources (`make eco_src`), their lock, design, bench, coverage and mutant checks, and the mutants of the RTL lines that the ECO adds (`make eco_mutants`) |
| 2.0 | the derivative's sources with every case written again and the model's case check (`make l4_src`), and their lock, design, bench, coverage and mutant checks; its flow through global placement (`make l4_global_place`) with its constraint, banned-cell, SLVT and floorplan checks, the die's aspect among them (`make l4_check`), and the early sign-off of its constraints and taps (`make l4_early`) |
| 2.1 | the grade's design description (`make l4_900_src`) and the lock, design, bench, coverage and mutant checks with release 2.0's sources and bench at clk_core 1.111 ns; the grade's flow at 1.111 ns through global placement (`make l4_900_global_place`), with release 2.0's pins, its constraint, banned-cell, SLVT and floorplan checks (`make l4_900_check`) and the early sign-off of its constraints and taps (`make l4_900_early`) |
| 2.2 | the level's sources (`make l4_lp_src`) and the mutants of the lines that its patch adds (`make l4_lp_mutants`); its bench and flow lanes gave way to release 2.3's, which hold its RTL and flow with the islands added |
| 2.3 | the level's sources (`make l4_sp_src`); its bench and flow lanes gave way to release 2.4's, which hold its RTL with release 2.3.1's and 2.4's patches added, and its flow |
| 2.3.1 | nothing: release 2.4 lays out its function again, so its fix's steps are outside the build and CI and run at commit 582a532 |
| 2.4 | the release's sources (`make l4_voltage_src`), their lock, design, bench and coverage checks, the bench at three lanes (`make l4_voltage_three_bench`), release 2.2's gating check on its RTL (`make l4_voltage_gating_rtl`), release 2.2's patch mutants (`make l4_lp_mutants`), the mutants of the release's RTL lines on the two runs that hold its voltage tests (`make l4_voltage_mutants`); its flow through the islands' stage and global placement (`make l4_voltage_global_place`), with the whole constraints' check before the floorplan, its constraint, banned-cell, SLVT and floorplan checks (`make l4_voltage_check`), the early sign-off (`make l4_voltage_early`), the spare report on the islands' stage (`make l4_voltage_spares_floorplan_as_built`) and on its three damaged inputs (`make l4_voltage_spares_fault_as_built`, with release 1.0's global placement as the DEF without spares) |

The five benches and the four flows run side by side, each with a ninth
of the machine's cores, and the four benches with coverage and mutants
also share what the other five lanes leave (2 threads each on 15 cores). CI runs the lock item where the locked files stand
beside the clone; in a clone without them the item is not applicable. CI
judges its nine sign-off runs with scripts/listed_misses.py, which reads
each run's report.json against .ci/listed_misses. That list is **empty**:
the locked files equal the project's, so a run passes only on SIGNOFF PASS
or SIGNOFF PARTIAL with nothing failed, and an OPEN, FAIL or ERROR verdict
fails its step. A row may list a failed item with its exact text and reason;
CI then accepts that item, prints it in its summary, and fails once the item
passes, so that the row is taken out (runs/bench_alignment.rst, The lock
item in CI, for the one row that stood while the locked copy of
eco/bench.patch lacked the alignment fix).
A clone of commit 498d709, with the list empty, ran CI in 9.6 minutes on 15
cores with an empty HOME and the locked files beside it (23 passed, 0
failed; the lock item passed in each of the seven sign-off steps), and one
without them in 8.5 minutes (23 passed, 0 failed). On 7 cores, beside a
whole sign-off, clones of commit 761a4e9 took 21.2 and 20.1 minutes.
On fewer cores CI takes longer (about 19
minutes on 5 cores with five lanes, untimed with seven or nine).
With release 2.2's two lanes added, a clone of commit 312f439 ran CI in
19.4 minutes on 15 cores with an empty HOME and the locked files beside it
(30 passed, 0 failed). Nine lanes on 15 cores get one thread each, where
seven lanes got two, so CI on 15 cores now takes about twice the 9.6
minutes above. A clone of commit cc1a0c8 took 24.7 minutes on 7 cores
beside the release 2.2 sign-off, and one of commit 6502214 22.5 minutes on
7 cores beside a layout run (30 passed, 0 failed, each).
One step was moved from CI to the release run: the sign-off's own mutant
check of release 2.2 runs only in its whole sign-off, and CI runs the
mutants of the lines that its patch adds instead (doc/design_review.rst,
row H5), and so does release 2.3's. Release 2.3's bench and flow lanes
took the place of release 2.2's, whose RTL and flow they hold with the
islands added, so release 2.2's bench, coverage, gating check and flow to
global placement run in CI only as release 2.3's. CI's spare report on a
DEF without spares takes release 1.0's global placement; the report on
release 2.2's final DEF (`make l4_sp_spares_fault`) runs in the release
run. With release 2.3's lanes, a clone of commit f15ca91 ran CI in 22.6
minutes on 15 cores (33 passed, 0 failed), all lanes at one thread; commit
d073376 gives the four benches with coverage and mutants the cores that the
other five lanes leave, and a clone of it ran CI in **15.0 minutes on 15
cores** with an empty HOME and the locked files beside it (33 passed, 0
failed). On 7 cores, where the benches keep one thread, a clone of commit
7d5ca12 took 27.6 minutes beside the level's whole sign-off and one of
commit d073376 27.0 minutes alone (33 passed, 0 failed, each;
runs/release.rst, Release 2.3, CI).
Release 2.3.1's bench lane took the place of release 2.3's, whose RTL it
holds with the fix added, and adds the fix's patch mutants and the edit
table's rules. A clone of commit 69e5d65 ran CI in 22.8 minutes on 7 cores
beside the fix's whole sign-off, and one of commit 6db6ef0 in **11.6
minutes on 15 cores** with an empty HOME and the locked files beside it,
and one of commit 521ba60 in 22.8 minutes on 7 cores alone (37 passed, 0
failed, each;
runs/release.rst, Release 2.3.1, CI).
Release 2.4's bench and flow lanes took the place of release 2.3.1's bench
lane and release 2.3's flow lane, whose RTL and flow they hold, and add the
bench at three lanes and the mutants of release 2.4's patch on the two runs
that hold its voltage tests. A clone of commit 7f0b985 ran CI in 30.3
minutes on 7 cores beside release 2.4's whole sign-off, and one of commit
aa72fc3 in 23.9 minutes on 15 cores, where the lane's two mutant steps at
one thread were its longest. Commit 0103271 gives them the long benches'
share, and a clone of it ran CI in **18.1 minutes on 15 cores** with an
empty HOME and the locked files beside it (36 passed, 0 failed, each;
runs/release.rst, Release 2.4, CI).
Commit 74161f3 adds `make holds_fault` to release 2.4's bench lane, and a
clone of it ran CI in **11.7 minutes on 15 cores** with an empty HOME and
the locked files beside it (37 passed, 0 failed; runs/register_decode.rst).
The whole sign-offs are not part of CI: `make signoff` rebuilds release 1.0
to the GDS and takes about 25 minutes on 8 cores, `make eco_signoff` builds
the ECO on that database and judges release 1.1 in about 27 minutes, and
`make l4_signoff` builds and judges the derivative in about 31 minutes,
and `make l4_900_signoff` builds and judges the 900 MHz grade in about
31 minutes, `make l4_lp_signoff` builds and judges release 2.2 in about
30 minutes, `make l4_sp_signoff` builds and judges release 2.3 in about
40 minutes, `make l4_voltage_signoff` builds and judges release 2.4 in
about 40 minutes, and at commit 582a532 `make l4_sp_eco_signoff` applies
release 2.3.1's fix to release 2.3's database and judges it in about 31
minutes.

Other targets: `make synth`, `make place`, `make route`, `make gds`,
`make signoff`, `make report`, `make check`, `make equiv`, `make early`,
`make clock_report`, `make scan_enable_report`, `make picture`, the ECO's
targets (`make eco_src`, `make eco_synth`, `make eco_equiv`, `make eco_gds`,
`make eco_picture`), the derivative's targets (`make l4_src`, `make l4_synth`,
`make l4_global_place`, `make l4_check`, `make l4_early`, `make l4_place`,
`make l4_risk_report`, `make l4_gds`, `make l4_signoff`, `make l4_picture`),
the grade's targets (`make l4_900_synth`, `make l4_900_global_place`,
`make l4_900_check`, `make l4_900_early`, `make l4_900_groups`,
`make l4_900_gds`, `make l4_900_signoff`, `make l4_900_picture`),
release 2.2's targets (`make l4_lp_src`, `make l4_lp_global_place`,
`make l4_lp_check`, `make l4_lp_early`, `make l4_lp_groups`,
`make l4_lp_clock_report`, `make l4_lp_gating`, `make l4_lp_gating_fault`,
`make l4_lp_mutants`, `make l4_lp_measure_2_0`, `make l4_lp_measure_2_2`,
`make l4_lp_gds`, `make l4_lp_signoff`, `make l4_lp_picture`),
release 2.3's targets (`make l4_sp_src`, `make l4_sp_global_place`,
`make l4_sp_check`, `make l4_sp_early`, `make l4_sp_synth_sdc_check`,
`make l4_sp_synth_sdc_fault`, `make l4_sp_clock_report`, `make l4_sp_spares`,
`make l4_sp_spares_floorplan`, `make l4_sp_spares_fault`, `make l4_sp_gating`,
`make l4_sp_gds`, `make l4_sp_signoff`, `make l4_sp_picture`,
`make l4_sp_handoff_fault`),
release 2.3.1's targets, at commit 582a532 (`make l4_sp_eco_src`,
`make l4_sp_eco_gds`, `make l4_sp_eco_signoff`, `make l4_sp_eco_handoff` and
the others that flow/l4_sp_eco.mk names),
release 2.4's targets (`make l4_voltage_src`, `make l4_voltage_synth`,
`make l4_voltage_global_place`, `make l4_voltage_check`, `make l4_voltage_early`,
`make l4_voltage_gds`, `make l4_voltage_signoff`, `make l4_voltage_clock_report`,
`make l4_voltage_spares`, `make l4_voltage_spares_fault_as_built`,
`make l4_voltage_gating`, `make l4_voltage_mutants`, `make l4_voltage_three_bench`,
`make l4_voltage_picture`, `make l4_voltage_handoff_fault`),
the bench and gate-level runs of every level at the other period
(`make bench_periods`, about 8 minutes), the bench on a planted HOLDS
write decode fault at releases 1.0 and 2.4 (`make holds_fault`, about a
minute),
and for the chip team `make handoff`, `make eco_handoff`, `make l4_handoff`,
`make l4_900_handoff`, `make l4_lp_handoff`, `make l4_sp_handoff` (with the
spare list), `make l4_voltage_handoff` (with the spare list marked used or
free) and
`make approved_list APPROVED_DIR=folder`
(see flow/README.rst and doc/integration.rst). The reference model and the
schedule compiler are Python (`python3 model/report.py`,
`python3 model/make_cases.py --check`, `python3 -m pytest -q tests/model`).

The project needs the ASAP7 kit and OpenROAD flow scripts in `$FLOW_HOME`,
OpenROAD, KLayout, Verilator, Python 3 with numpy, tclsh with tcllib, and
the installed `signoff` command, which is the project's sign-off. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and which one runs each step are in [tools/README.rst](tools/README.rst).

## Where things are

| Folder | Contents |
|---|---|
| doc/ | the plan (plan.rst), the interface specification (interface.rst), the unit connections (units.rst), the design review (design_review.rst), the integration guide for the chip team (integration.rst) |
| eco/ | the patches of release 1.1 to the RTL, the model and the testbench, applied by `make eco_src` to a copy in build/eco/src; in eco/l4_sp/ those of release 2.3.1, which release 2.4's sources apply after release 2.3's, and its edit table (edits.txt), used at commit 582a532 |
| l4/ | the patches of the four-lane derivative (release 2.0), applied after those of eco/ by `make l4_src` to a copy in build/l4/src |
| l4_900/ | release 2.0's pins, which the 900 MHz grade (release 2.1) places and its hand-off compares (generated by `make l4_900_release_pins`) |
| l4_lp/ | the RTL patch of release 2.2 (memory clock gates), applied after those of l4/ by `make l4_lp_src` to a copy in build/l4_lp/src, and its gating check with its fault script |
| l4_sp/ | the RTL patch of release 2.3 (spare-cell islands), applied after release 2.2's by `make l4_sp_src` to a copy in build/l4_sp/src, the island table and the regions of the spare reach (islands.txt, generated by scripts/l4_sp_islands.py; regions.txt) |
| l4_voltage/ | the RTL and testbench patches of release 2.4 (VOLTAGE packets written whole), applied after release 2.3.1's by `make l4_voltage_src` to a copy in build/l4_voltage/src, and the spares that its RTL connects (used_spares.txt) |
| rtl/ | the SystemVerilog RTL, one module per file; rtl/xfmr_pkg.sv holds the parameter set that the compiler also reads |
| models/ | the project's own models of the four SRAM macros |
| model/ | the bit-exact reference model, the schedule compiler, the transformer model and the case generator |
| tb/ | the self-checking testbench (tb/README.rst), and the list of its items that stand open (tb/pending) |
| tests/ | cases/ (generated by model/make_cases.py), model/ (model tests), unit/ (unit benches of the RTL), faults/ (the faults that the sign-off plants to see the project's own checks fail, and the HOLDS write decode fault of `make holds_fault`) |
| constraints/ | func.sdc and shift.sdc, the 900 MHz grade's in constraints/l4_900/, and release 2.2's in constraints/l4_lp/ |
| flow/ | one script per layout stage and per ECO stage, the flow's settings, the derivative's targets (flow/l4.mk), the 900 MHz grade's (flow/l4_900.mk), release 2.2's (flow/l4_lp*.mk), release 2.3's and 2.3.1's (flow/l4_sp*.mk; flow/l4_sp_eco*.mk outside the build, at commit 582a532), release 2.4's (flow/l4_voltage.mk), the bench runs of every level at the other period (flow/bench_periods.mk), and the bench on planted RTL faults (flow/bench_faults.mk) |
| scripts/ | the approved-cell list, the design description of a level with a fault patch, banned-cell, SLVT and floorplan checks, unit attribution, track usage, the hand-off scripts, release 2.3's island generator, spare report, spare list and whole synthesis constraints, and release 2.3.1's edit table, scratch routing, splice, wires and mask list scripts (used at commit 582a532) |
| signoff/ | the locked limits and the sign-off configurations of release 1.0, of the ECO, of the four-lane derivative, of its 900 MHz grade and of releases 2.2, 2.3, 2.3.1 (used at commit 582a532) and 2.4 |
| runs/ | the run table, run records, the sign-off and release records and the layout pictures |
| tools/ | everything that names the four tools |
