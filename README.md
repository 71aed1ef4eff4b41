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

The design is **not signed off**. The first whole sign-off run (`make signoff`,
rebuilt from synthesis to GDS, commit 3c95dc9, runs/signoff.rst) ended in
SIGNOFF FAIL with 24 checks passed and 4 failed: IR drop at the history
banks, the RTL check on 93 sequencer registers, and the functional-mode
budget entries of the scan ports. Each stands in signoff/pending with its
figure and cause.

| Target (requirement) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, both clocks, both modes, OCV | slack >= 0 | +40.0 ps | whole sign-off run | 3c95dc9 |
| Hold at SS, TT and FF | slack >= 0 | +9.4 ps at FF, +26.1 ps at SS | whole sign-off run | 3c95dc9 |
| Scan shift, 16 chains, 100 MHz | closes | timing passes in shift mode; all 16 chains shift on the final netlist (make scan_sim) | whole sign-off run | 3c95dc9 |
| Clock tree | sign-off clocks check | passes; 23.1 ps skew, 238 ps latency on clk_core at SS | whole sign-off run | 3c95dc9 |
| Outline 3:2 at 56% utilization | 56% | core 205.2 x 136.1 um (1.51:1); 59.9% routed | whole sign-off run | 3c95dc9 |
| Banned cells in the routed netlist | 0 | 0 | scripts/count_banned.tcl in make signoff | 3c95dc9 |
| SLVT share of logic instances | <= 25% | 3.4% | scripts/slvt_share.tcl in make signoff | 3c95dc9 |
| Static IR drop, SRAMs at 4 mW | <= 3% per rail | 5.69% VDD, 3.48% VSS (missed, pending) | whole sign-off run | 3c95dc9 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | whole sign-off run | 3c95dc9 |
| Power | recorded | 102.8 mW | whole sign-off run | 3c95dc9 |
| Throughput, lane cycles per solve | <= 384 (96 cycles at 4 lanes) | 297 (99.16 cycles at 3 lanes) | bench, test=workload, runs/throughput.rst | e065160 |
| Size | about 50,000 cells | 65,850 synthesized at 3 lanes (75,699 at 4) | runs/trial_synthesis.rst | e558b09 |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass; 98.9% lines, 98.1% branches; 28 of 30 and 19 of 20 mutants | CI | 3e1e195 |
| Sign-off command | SIGNOFF PASS | SIGNOFF FAIL, 24 passed, 4 failed | whole sign-off run | 3c95dc9 |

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
