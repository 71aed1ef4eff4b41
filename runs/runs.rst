Runs
====

Each row is a run of the flow or of the testbench that decided something. A
figure that a run did not reach is left empty. Areas are standard cells
without the 4,869 um2 of macros.

.. csv-table::
   :header: Run, Commit, Stage reached, WNS (ps), TNS (ps), Hold (ps), Overflow, DRC, Area (um2), Record

   "trial, 4 lanes", 40514df, synthesis, , , , , , "10,991", trial_synthesis
   "trial, 3 lanes", e065160, synthesis, , , , , , "9,604", trial_synthesis
   first placement, e558b09, detailed placement, "+65.7 core, +266.3 link", 0, "-10.0 link, ideal clocks", , , "10,777", first_placement
   "workload, 4 lanes", 30fc424, RTL simulation, , , , , , , throughput
   "workload, 3 lanes", e065160, RTL simulation, , , , , , , throughput
   routed, sign-off timing, acd68c3, detailed route, "+30.9 setup (SS)", 0, "+6.4 (FF)", 0, 0, , routed_timing
   "clock trees, memory pins on their own buffers", uncommitted, clock tree, "+35.8 core (SS)", 0, "+5.9 (FF)", , , , clock_tree
   "global route, 0.25 on M2 to M7", uncommitted, global route, , , , 26, , , routing
   "global route, cells kept off the factor pin edges", uncommitted, global route, , , , 30, , , routing
   "detailed route, M5 over the pin columns", uncommitted, detailed route, "+18.1 core (SS), global route", 0, , 0, 872, , routing
   "routed, before the repair on extracted wires", uncommitted, final database, "+30.3 core (SS)", 0, "-0.1 (FF)", 0, 0, , routing
   first whole sign-off, 3c95dc9, sign-off, "+40.0 (SS)", 0, "+9.4 (FF)", 0, 0, "11,765", signoff
   "sequencer RTL read alone, for the rtl check", 19ac02b, RTL read, , , , , , , rtl_check
   "power grid trials on the first sign-off database", uncommitted, IR analysis, , , , , , , ir_drop
   "frozen outline, first settings", uncommitted, global route, , , , 2, , , routing
   "frozen outline, no M6 adjustment", uncommitted, detailed route, , , , 0, 7, , routing
   "frozen outline, factor gap 16 um, no M6 adjustment", b317f71, detailed route, "+32.2 core (SS)", 0, "+7.5 (FF)", 0, 0, , routing
   second whole sign-off, 02f8534, sign-off, "+45.9 (SS)", 0, "+6.7 (FF)", 0, 3, "11,666", signoff
   "port buffers kept, slew margin, signals from M2", 1a62bc1, final database, "+40.2 core (SS)", 0, "+7.8 (FF)", 0, 0, , routing
   third whole sign-off, 1a62bc1, sign-off, "+55.7 (SS)", 0, "+6.8 (FF)", 0, 0, "11,725", signoff
   "fourth whole sign-off, clean clone", b4569cb, sign-off, "+55.7 (SS)", 0, "+6.8 (FF)", 0, 0, "11,725", signoff
   "shift-mode timing of scan_en on the 1a62bc1 layout", uncommitted, sign-off timing, , , "-139.9 (SS, shift)", , , , scan_enable
   "factor pairs 48 um apart, M4 and M6 0.20", uncommitted, final database, "+22.9 core (SS)", 0, "+11.2 (FF)", 0, 0, , routing
   "factor pairs on the core edges, M4 and M6 0.20", uncommitted, final database, "+35.3 core (SS)", 0, "+7.3 (FF)", 0, 0, , routing
   "the same, shift mode in the repairs", uncommitted, global route, , , , 1, , , routing
   "the same, routability-driven placement, M2 to M7 0.20", eeb7d26, final database, "+34.8 core (SS)", 0, "+9.3 (FF)", 0, 0, , routing
   "the same, sign-off timing and layout groups", eeb7d26, sign-off, "+49.4 (SS)", 0, "+8.9 (FF)", 0, , "11,808", routing
   "the same, setup repair margin 15 ps", 8c61619, final database, "+67.0 core (SS)", 0, "+9.4 (FF)", 0, 0, , routing
   fifth whole sign-off, 0c39eea, sign-off, "+74.9 (SS)", 0, "+8.2 (FF)", 0, 0, "11,808", signoff
   "crossings check with shift mode listed", b95b5ce, sign-off, , , , , , , signoff
   "sixth whole sign-off, clean clone", b95b5ce, sign-off, "+74.9 (SS)", 0, "+8.2 (FF)", 0, 0, "11,808", signoff
   "release run, clean clone", b95b5ce, sign-off, "+74.9 (SS)", 0, "+8.2 (FF)", 0, 0, "11,808", release
   "synchronizer bounds on D pins only", 6fd368b, global route, , , , 1, , , routing
   "the same, target density 0.50", uncommitted, final database, "+45.3 core (SS)", 0, "+6.5 (FF)", 0, 0, , routing
   "the same, target density 0.55", 6fd368b, final database, "+52.7 core (SS)", 0, "+9.5 (FF)", 0, 0, , routing
   "seventh whole sign-off, clean clone", e02cf6f, sign-off, "+69.7 (SS)", 0, "+9.1 (FF)", 0, 0, "11,901", signoff
   eighth whole sign-off, accf49b, sign-off, "+69.7 (SS)", 0, "+9.1 (FF)", 0, 0, "11,901", signoff
   "ninth whole sign-off, clean clone", ce14e92, sign-off, "+69.7 (SS)", 0, "+9.1 (FF)", 0, 0, "11,901", signoff
   "release run and hand-off views, clean clone", ce14e92, sign-off, "+69.7 (SS)", 0, "+9.1 (FF)", 0, 0, "11,901", release
   "tenth whole sign-off, clean clone on a new machine", 4daa737, sign-off, "+69.7 (SS)", 0, "+9.1 (FF)", 0, 0, "11,901", signoff
   "ECO: reference synthesis of the patched RTL", 90218a2, synthesis, , , , , , "9,627 with memories taken off", eco
   "ECO: netlist patch, equivalence before layout", 90218a2, netlist, , , , , , , eco
   "first ECO sign-off, checkout", 97badc9, sign-off, "+69.7 (SS)", 0, "+9.1 (FF)", 0, 0, "11,955", eco
   "ECO sign-off with the record, checkout", 653193d, sign-off, "+69.7 (SS)", 0, "+9.1 (FF)", 0, 0, "11,955", eco
   "third ECO sign-off, clean clone", 1060004, sign-off, "+69.7 (SS)", 0, "+9.1 (FF)", 0, 0, "11,955", signoff
   "ECO release run, clean clone", 1060004, sign-off, "+69.7 (SS)", 0, "+9.1 (FF)", 0, 0, "11,955", release
   "eleventh whole sign-off, clean clone", 1060004, sign-off, "+69.7 (SS)", 0, "+9.1 (FF)", 0, 0, "11,901", signoff
   "derivative: synthesis at four lanes", fa238d7, synthesis, , , , , , "10,997", l4_first_pass
   "derivative: placement, no guides", fa238d7, detailed placement, "+80.5 core, +248.8 link", 0, , , , "12,283", l4_floorplan
   "derivative: placement, every unit in guide boxes", uncommitted, global route, "+26.6 core", 0, , 210, , , l4_floorplan
   "derivative: guide boxes, then spread again at density 0.45", uncommitted, global route, "+17.9 core", 0, , 16, , , l4_floorplan
   "derivative: first whole sign-off, no record yet", fa238d7, sign-off, "+45.4 (SS)", 0, "+5.5 (FF)", 0, 0, "13,436", l4_first_pass
   "derivative: first full pass, recorded", f9aa178, sign-off, "+45.4 (SS)", 0, "+5.5 (FF)", 0, 0, "13,436", l4_first_pass
   "derivative: frozen outline, first sign-off, recorded", bcae2f6, sign-off, "+61.1 (SS)", 0, "+9.3 (FF)", 0, 0, "13,466", l4_frozen_outline
   "derivative: frozen outline, second sign-off", 89a514a, sign-off, "+61.1 (SS)", 0, "+9.3 (FF)", 0, 0, "13,466", l4_frozen_outline
   "derivative: die outline, density 0.55", uncommitted, global route, "+34.8 core (SS), after the tree", 0, "+5.1 (FF)", 1, , , l4_closure
   "derivative: die outline, density 0.52", uncommitted, global route, "+34.8 core (SS), after the tree", 0, "+5.4 (FF)", 3, , , l4_closure
   "derivative: die outline, density 0.50", e0360fe, detailed route, "+57.4 core (SS), routed", 0, "+8.5 (FF)", 0, 0, "13,448", l4_closure
   "derivative: die outline, whole sign-off, recorded", e0360fe, sign-off, "+64.1 (SS)", 0, "+8.3 (FF)", 0, 0, "13,448", l4_closure
   "derivative: release run and hand-off views, clean clone", 09bc807, sign-off, "+64.1 (SS)", 0, "+8.3 (FF)", 0, 0, "13,448", release
   "900 MHz grade: first pass, release 2.0's settings", 4cde803, final database, "+31.6 core (SS), routed", 0, "+9.6 (FF)", 0, 0, "13,707", l4_900_closure
   "900 MHz grade: first pass, whole sign-off", 4cde803, sign-off, "+43.1 (SS)", 0, "+9.4 (FF)", 0, 0, "13,586", l4_900_closure
   "900 MHz grade: release 2.0's pins, density 0.50", uncommitted, global route, , , , 1, , , l4_900_closure
   "900 MHz grade: release 2.0's pins, density 0.48", b1eb453, final database, "+42.8 core (SS), routed", 0, "+8.7 (FF)", 0, 0, "13,596", l4_900_closure
   "900 MHz grade: whole sign-off, recorded (SIGNOFF OPEN, bench)", b1eb453, sign-off, "+57.1 (SS)", 0, "+7.9 (FF)", 0, 0, "13,475", l4_900_closure
   "bench alignment: releases 1.1 and 2.0 and the grade, bench, gate-level, coverage and mutant checks", 46dfbbe, RTL and netlist simulation, , , , , , , bench_alignment
   "CI with the locked files beside the clone, the lock item as one listed miss", 5aa5aac, "CI, 23 passed", , , , , , , bench_alignment
   "900 MHz grade: whole sign-off with the mended bench, recorded (SIGNOFF FAIL, lock only)", bb53518, sign-off, "+57.1 (SS)", 0, "+7.9 (FF)", 0, 0, "13,475", l4_900_closure
   "CI with the list of misses empty and the locked files beside the clone, on 7 cores beside a sign-off", 761a4e9, "CI, 23 passed", , , , , , , bench_alignment
   "900 MHz grade: whole sign-off with the lock level, recorded", 761a4e9, sign-off, "+57.1 (SS)", 0, "+7.9 (FF)", 0, 0, "13,475", release
   "derivative: whole sign-off at the release 2.1 commit", 761a4e9, sign-off, "+64.1 (SS)", 0, "+8.3 (FF)", 0, 0, "13,448", release
   "ECO: whole sign-off at the release 2.1 commit", 761a4e9, sign-off, "+69.7 (SS)", 0, "+9.1 (FF)", 0, 0, "11,955", release
   "900 MHz grade: release run and hand-off views, clean clone (release 2.1)", 761a4e9, sign-off, "+57.1 (SS)", 0, "+7.9 (FF)", 0, 0, "13,475", release
   "CI with the list of misses empty, locked files beside the clone, 15 cores (9.6 min; 8.5 min without them)", 498d709, "CI, 23 passed", , , , , , , bench_alignment
   "power recovery: release 2.0 measured by memory, unit and register", 1032b8e, power analysis, , , , , , , l4_lp_power
   "power recovery, run A: density 0.50, first tree script", uncommitted, global route, , , , 3, , , l4_lp_closure
   "power recovery, run D: own global placement, kept tree script", fc19fa9, sign-off, "+72.4 (SS)", 0, "+8.4 (FF)", 0, 0, "13,515", l4_lp_closure
   "power recovery: whole sign-off with --record, 72.69 mW", 1f46589, sign-off, "+72.4 (SS)", 0, "+8.4 (FF)", 0, 0, "13,515", l4_lp_closure
   "power recovery, trial: 20 register gates", uncommitted, final database, , , , 0, , , l4_lp_closure
   "power recovery, trial: common constraints in synthesis", uncommitted, global route, , , , 4, , , l4_lp_closure
   "power recovery: release run and hand-off views, clean clone (release 2.2)", cc1a0c8, sign-off, "+72.4 (SS)", 0, "+8.4 (FF)", 0, 0, "13,515", release
   "CI with release 2.2's lanes, locked files beside the clone, 15 cores (19.4 min; 24.7 min on 7 cores beside a sign-off at cc1a0c8)", 312f439, "CI, 30 passed", , , , , , , release
   "spare cells, run A: first island table, release 2.2's tree script", fde8d03, final database, , , , 0, , , l4_sp_closure
   "spare cells, run B: memory feeds at the best tree level", uncommitted, global route, , , , 1, , , l4_sp_closure
   "spare cells, run C: generated islands, lowest feed level, release 2.2's synthesis settings", dfc40b4, final database, "+31.7 core (SS)", 0, "+9.1 (FF)", 0, 0, "13,736", l4_sp_closure
   "spare cells, run D: whole constraints in synthesis (kept)", 36d5a1b, final database, "+39.3 core (SS)", 0, "+8.2 (FF)", 0, 0, "13,725", l4_sp_closure
   "spare cells, run E: whole constraints in synthesis on the first island table", uncommitted, global route, , , , 1, , , l4_sp_closure
   "spare cells: whole sign-off with --record, 72.97 mW", 36d5a1b, sign-off, "+50.4 (SS)", 0, "+7.6 (FF)", 0, 0, "13,604", l4_sp_closure
   "CI with release 2.3's lanes, locked files beside the clone, 7 cores beside a sign-off (27.6 min)", 7d5ca12, "CI, 33 passed", , , , , , , release
   "spare cells: release run and hand-off views, clean clone (release 2.3)", 967ad6b, sign-off, "+50.4 (SS)", 0, "+7.6 (FF)", 0, 0, "13,604", release
   "CI with release 2.3's lanes, locked files beside the clone, 15 cores, every lane at one thread (22.6 min)", f15ca91, "CI, 33 passed", , , , , , , release
   "CI with the long benches at 2 threads, locked files beside the clone, 15 cores (15.0 min)", d073376, "CI, 33 passed", , , , , , , release
   "CI with the long benches at 2 threads, locked files beside the clone, 7 cores (27.0 min)", d073376, "CI, 33 passed", , , , , , , release
   "metal-only fix, routing 1: tapped nets held whole, branch nets from their nearest old pins", uncommitted, scratch route, , , , , , , l4_sp_eco
   "metal-only fix, routing 2: tapped nets routed on from their wiring, four of them reaching M5 to M7", uncommitted, scratch route, , , , , 0, , l4_sp_eco
   "metal-only fix, routing 3: taps on M1 to M4 only, old wiring kept by the splice (kept)", 323e428, final database, "+39.3 core (SS)", 0, "+8.2 (FF)", 0, 0, "13,604", l4_sp_eco
   "metal-only fix: whole sign-off with --record, 29 nets rerouted, 72.97 mW", 4534f42, sign-off, "+50.4 (SS)", 0, "+7.6 (FF)", 0, 0, "13,604", l4_sp_eco
   "CI with the fix's bench lane, locked files beside the clone, 7 cores beside a sign-off (22.8 min)", 69e5d65, "CI, 37 passed", , , , , , , release
   "metal-only fix: release run and hand-off views, clean clone (release 2.3.1)", 6db6ef0, sign-off, "+50.4 (SS)", 0, "+7.6 (FF)", 0, 0, "13,604", release
   "CI with the fix's bench lane, locked files beside the clone, 15 cores (11.6 min)", 6db6ef0, "CI, 37 passed", , , , , , , release
   "CI with the fix's bench lane, locked files beside the clone, 7 cores (22.8 min)", 521ba60, "CI, 37 passed", , , , , , , release
   "release 2.4, run 1: release 2.3's settings", uncommitted, global route, , , , 1, , , l4_voltage
   "release 2.4, run 2: routability target of global placement 0.85", uncommitted, global route, , , , 2, , , l4_voltage
   "release 2.4, run 3: 10% of M6 in reserve (kept)", d433967, final database, "+35.2 core (SS)", 0, "+5.8 (FF)", 0, 0, "13,645", l4_voltage
   "release 2.4: whole sign-off with --record, 72.83 mW", 7f0b985, sign-off, "+49.0 (SS)", 0, "+3.4 (FF)", 0, 0, "13,524", l4_voltage
   "CI with release 2.4's lanes, locked files beside the clone, 7 cores beside a sign-off (30.3 min)", 7f0b985, "CI, 36 passed", , , , , , , release
   "release 2.4: release run and hand-off views, clean clone", 32946de, sign-off, "+49.0 (SS)", 0, "+3.4 (FF)", 0, 0, "13,524", release
   "CI with release 2.4's lanes, locked files beside the clone, 15 cores (23.9 min)", aa72fc3, "CI, 36 passed", , , , , , , release
   "CI with release 2.4's mutant steps at the long benches' share, locked files beside the clone, 15 cores (18.1 min)", 0103271, "CI, 36 passed", , , , , , , release
   "register write sweep in config_readback: release 2.4's bench, coverage and mutants", 01936d1, RTL simulation, , , , , , , register_decode
   "HOLDS write decode on bits 6:0: bench fails at releases 1.0 and 2.4 (make holds_fault)", 74161f3, RTL simulation, , , , , , , register_decode
   "the same with the case file of 58a734d: bench passes on the fault, target fails", uncommitted, RTL simulation, , , , , , , register_decode
   "probe: register read decode on bits 6:0, release 1.0's whole bench passes", uncommitted, RTL simulation, , , , , , , register_decode
   "CI with make holds_fault in release 2.4's bench lane, locked files beside the clone, 15 cores (11.7 min)", 74161f3, "CI, 37 passed", , , , , , , register_decode
