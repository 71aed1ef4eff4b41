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
cells.

![xfmr_engine with its standard cells coloured by unit](runs/layout.png)

The picture shows the layout of the whole sign-off of commit 0c39eea (the
layout is unchanged since), made by `make picture` from its final DEF and
netlist. Each standard cell is coloured by its unit, and the memories are
outlined with their instance names: the history banks in the north-west
corner, the curve memories west of the centre, the two factor bank pairs on
the south and north core edges, and the schedule memory on the east edge.
The link pins are on the west edge. Synthesis flattened the design, so a
logic cell without a unit in its name takes the unit of most of the cells
that it drives (scripts/cell_units.py). Clock, scan and repair buffers are
grey. The same target draws the routed design without M1 to M3 in
runs/layout_routed.png.

## Status

The design is **signed off**. The third whole sign-off run (`make signoff`,
commit 1a62bc1, runs/signoff.rst) ended in SIGNOFF PASS with 28 checks
passed and none failed, and the project's own checks of the routed design
passed. signoff/pending is empty. A repeat from a clean clone of commit
b4569cb rebuilt the same netlist and layout byte for byte and passed again
(runs/signoff.rst).

The RTL is frozen at commit 1a62bc1, tagged `rtl-freeze`; the RTL last
changed in 19ac02b (runs/rtl_check.rst). The frozen outline is a core of
212.544 x 140.400 um (die 216.864 x 144.720 um), derived in doc/plan.rst
(Frozen outline) from the routed design of commit c1e0d0d at 56% utilization
and 3:2. A later RTL change needs a reason from a report, a review or a
failing test.

| Target (requirement) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, both clocks, both modes, OCV | slack >= 0 | +55.7 ps | third whole sign-off | 1a62bc1 |
| Hold at SS, TT and FF | slack >= 0 | +6.8 ps at FF, +23.4 ps at SS | third whole sign-off | 1a62bc1 |
| Scan shift, 16 chains, 100 MHz | closes | +5.30 ns setup in shift mode; all 16 chains shift on the final netlist (make scan_sim) | third whole sign-off | 1a62bc1 |
| Clock tree | sign-off clocks check | passes; 21.9 ps skew, 237 ps latency on clk_core at SS | third whole sign-off | 1a62bc1 |
| Outline 3:2 at 56% utilization | 56% | core 212.5 x 140.4 um (1.51:1); 56.0% routed | third whole sign-off, scripts/check_floorplan.tcl | 1a62bc1 |
| Banned cells in the routed netlist | 0 | 0 | scripts/count_banned.tcl in make signoff | 1a62bc1 |
| SLVT share of logic instances | <= 25% | 4.0% | scripts/slvt_share.tcl in make signoff | 1a62bc1 |
| Static IR drop, SRAMs at 4 mW | <= 3% per rail | 2.25% VDD, 2.27% VSS | third whole sign-off | 1a62bc1 |
| Routing, DRC, LVS | clean | 0 router violations, DRC (66 of 330 windows) and LVS pass | third whole sign-off | 1a62bc1 |
| Power | recorded | 102.7 mW | third whole sign-off | 1a62bc1 |
| Throughput, lane cycles per solve | <= 384 (96 cycles at 4 lanes) | 297.5 (99.16 cycles at 3 lanes) | third whole sign-off, goals | 1a62bc1 |
| Size | about 50,000 cells | 66,021 synthesized at 3 lanes (75,699 at 4) | third whole sign-off, size; runs/trial_synthesis.rst | 1a62bc1 |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass; 98.9% lines, 98.1% branches; 28 of 30 and 19 of 20 mutants | third whole sign-off | 1a62bc1 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 passed | third whole sign-off | 1a62bc1 |

Paths through the memories rest on their typical-only timing views and are
estimates, as the sign-off command notes. Its DRC deck ran on 66 of the die's
330 windows, and the memories have no layout to check.

Known weaknesses: from some random start states (Verilator seed 5) an RTL
assertion in norton_out fires before the reset synchronizer has settled; three
mutants survive that no specified input reaches (link_port's transmit discard,
hist_update's host read hit and link_running); global routing closes with
little to spare over the factor block, where M6 is the only horizontal layer.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement with its checks, the equivalence of
that netlist with the RTL, the early sign-off of its constraints and taps,
and the floorplan and scan targets check, and ends with a line
'N passed, N failed'. The whole sign-off, `make signoff`, rebuilds the design
to the GDS and takes about half an hour on 8 cores; it is not part of CI.

Other targets: `make synth`, `make place`, `make route`, `make gds`,
`make signoff`, `make report`, `make check`, `make equiv`, `make early`
(see flow/README.rst). The reference model and the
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
| rtl/ | the SystemVerilog RTL, one module per file; rtl/xfmr_pkg.sv holds the parameter set that the compiler also reads |
| models/ | the project's own models of the four SRAM macros |
| model/ | the bit-exact reference model, the schedule compiler, the transformer model and the case generator |
| tb/ | the self-checking testbench (tb/README.rst) |
| tests/ | cases/ (generated by model/make_cases.py), model/ (model tests), unit/ (unit benches of the RTL) |
| constraints/ | func.sdc and shift.sdc |
| flow/ | one script per layout stage and the flow's settings |
| scripts/ | the approved-cell list, banned-cell, SLVT and floorplan checks |
| signoff/ | the locked limits and the sign-off configuration |
| runs/ | the run table, run records and the layout picture |
| tools/ | everything that names the four tools |
