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
