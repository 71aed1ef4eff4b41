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

![Routed xfmr_engine](runs/layout.png)

The picture shows the routed design with fill, built from commit cf91057 (made by
`make picture`, flow/picture.tcl, with the lowest metal layers left out): the
history banks in the north-west corner, the curve memories west of the factor
banks at the centre, the schedule memory on the east edge, and the link pins
on the west edge.

## Status

The design is **not signed off**. The RTL, its testbench, the reference model
and schedule compiler, the constraints of both modes, scan stitching and the
flow through clock trees and detailed routing are in place. The routed design
meets setup and hold in both modes at every corner by the sign-off command's
own extraction, and the router ends clean. Fill, the GDS, the whole sign-off
run (with IR drop, DRC and LVS) and the RTL freeze are the next work, and the
open items stand in signoff/pending.

| Target (requirement) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 1.25 ns, slack >= 0 | +30.9 ps routed, extracted (func and shift) | sign-off slack check, runs/routed_timing.rst | acd68c3 |
| Link clock, setup at SS with OCV | 1.0 ns, slack >= 0 | met, within the +30.9 ps worst setup slack of all clocks | sign-off slack check | acd68c3 |
| Hold at SS and FF | slack >= 0 | +6.4 ps at FF, +21.4 ps at SS, routed | sign-off slack check | acd68c3 |
| Scan shift, 16 chains, 100 MHz | closes | +5,357 ps setup and +6.4 ps hold in shift mode, routed; all 16 chains shift in simulation | sign-off slack check, make scan_sim, runs/scan_chains.rst | acd68c3 |
| Clock tree | skew and slew limits of the sign-off | 22.9 ps skew, 26.2 ps clock-pin slew; clocks check passes | sign-off clocks check | acd68c3 |
| Outline 3:2 at 56% utilization | 56% | core 205.2 x 136.1 um (1.51:1); 57.7% after placement | flow placement, runs/first_placement.rst | e558b09 |
| Banned cells in the netlist | 0 | 0 in the placed netlist (the routed netlist is not yet counted) | scripts/count_banned.tcl | e558b09 |
| SLVT share of logic instances | <= 25% | 5.5% placed | scripts/slvt_share.tcl | e558b09 |
| Static IR drop, SRAMs at 4 mW | <= 3% per rail | not measured | none | |
| Slew, capacitance, fanout, port buffers | sign-off electrical | fails port_buffers on 5 ports (in signoff/pending) | sign-off electrical check | acd68c3 |
| Throughput, lane cycles per solve | <= 384 (96 cycles at 4 lanes) | 297 (99.16 cycles at 3 lanes) | bench, test=workload, runs/throughput.rst | e065160 |
| Size | about 50,000 cells | 65,850 synthesized at 3 lanes (75,699 at 4) | runs/trial_synthesis.rst | e558b09 |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass; 98.9% lines, 98.1% branches; 28 of 30 and 19 of 20 mutants | CI | 3e1e195 |
| Sign-off command | SIGNOFF PASS | no whole run yet | | |

Known weaknesses: from some random start states (Verilator seed 5) an RTL
assertion in norton_out fires before the reset synchronizer has settled; three
mutants survive that no specified input reaches (runs/ and the closing of the
mutant work in the commit log give the reasons); the utilization after
placement is 57.7% against 56%, and the outline is derived again at RTL
freeze.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement with its checks, the equivalence of
that netlist with the RTL, the early sign-off of its constraints and taps,
and the floorplan and scan targets check, and ends with a line
'N passed, N failed'.

Other targets: `make synth`, `make place`, `make report`, `make check`,
`make equiv`, `make early` (see flow/README.rst). The reference model and the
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
| doc/ | the plan (plan.rst), the interface specification (interface.rst), the unit connections (units.rst), the design review (design_review.rst) |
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
