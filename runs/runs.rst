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
   first whole sign-off, uncommitted, sign-off, "+40.0 (SS)", 0, "+9.4 (FF)", 0, 0, "11,765", signoff
