ECO: the overrun counters on the release 1.0 layout
===================================================

Release 1.1 adds the step overrun counters, the overrun flag and ID version 2
(interface specification, Step overruns) as a functional ECO on the routed
database of release 1.0. ``make gds`` rebuilds that database unchanged from
rtl/ and the flow, ``make eco_gds`` builds the ECO on it, and
``make eco_signoff`` judges the result with the configuration
xfmr_engine-eco. The figures below come from the first whole ECO sign-off,
run in the checkout on the layout that the ECO stages of commit 97badc9
build (commit 653193d builds the same DEF and GDS), and from the tenth whole
sign-off of release 1.0 (a clean clone of 4daa737, runs/signoff.rst).

Reference synthesis
-------------------

``make eco_synth`` synthesizes the patched RTL whole, onto the approved
cells, as the reference of the ECO's equivalence.

=================  ============  ==========  ============  =========================
Synthesis          Instances     Flip-flops  Area (um2)    Commit
=================  ============  ==========  ============  =========================
release 1.0 RTL    66,032        14,744      14,475.9      ce14e92 (rebuilt on 90218a2)
patched RTL        65,191        14,809      14,496.3      90218a2
=================  ============  ==========  ============  =========================

The areas include the 4,869 um2 of memories. The change costs 65 flip-flops
and 20.4 um2. The whole synthesis of the patched RTL has 841 fewer instances,
because synthesis optimizes the whole design again, and this is why the ECO
does not take its cells from it.

Netlist patch
-------------

The unit overrun_count, synthesized alone with the settings of the whole
synthesis, gives 336 cells. Its inputs and the read value were found in the
release 1.0 netlist by simulating both netlists with the same random
register values, with rare patterns (the FLAGS write, reply words at
addresses 0, 3 and 0x28 to 0x2B) found by a SAT solver. Without those
patterns the flag write matched a wrong net, and the simulation of the
patched netlist caught it. The patch adds 389 cells: 65 flip-flops, 284
gates and 40 inverters. Fifteen read bits carry the read value inverted and
take an AND2 with the inverted new value, bit 10 takes an OR2, and bits 16
and 17 take the version decode of address 0. Of 484 nets touched, 389 are new
and 95 existed: 18 lost their reply-word loads to a splice gate, and 77 only
gained loads.

``make eco_equiv`` proved the patched netlist equal to the patched RTL before
any layout step, with scan_en at 0 and scan_out taken off both sides::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
    replace, with registers free (not paired one to one), assuming inputs held at
    constants: scan_en=0; ...

The netlist stage also simulates the patched netlist against the patched
design on 8,768 patterns (16,771 points compared, 0 differ). With one input
of the new logic moved to another slot's net (the planted fault
eco_wrong_connection), that simulation reports 9 differing points in 20 s.
The equivalence checker on the same faulty netlist had found no verdict after more than five
minutes of its 900 s budget and was stopped, so the fault is planted against
the simulation.

Layout
------

The layout stages add 13 cells to the patch: three BUFx12 leaf buffers and
10 hold buffers. No release 1.0 cell is moved, removed or resized.

==============================  =====================  =====================
Figure                          Release 1.0            ECO
==============================  =====================  =====================
cells placed (sign-off)         76,759                 77,161
cells added, removed, moved     (start)                402, 0, 0
nets rerouted (sign-off)        (start)                758 of 80,356 (0.94%)
nets rerouted (flow count)      (start)                357, 125 of them with
                                                       new pins; 79,999 kept
wire length                     570,458 um             576,570 um
setup, func, SS / TT / FF       +69.7 / +379.4 /       +69.7 / +379.4 /
                                +420.9 ps              +420.9 ps
setup, shift, SS / TT / FF      +4.212 / +4.680 /      +4.211 / +4.678 /
                                +4.940 ns              +4.939 ns
hold, both modes, SS / TT / FF  +27.6 / +15.4 /        +27.6 / +15.4 /
                                +9.1 ps                +9.1 ps
IR drop, VDD / VSS              2.25% / 2.27%          2.25% / 2.27%
power                           102.8 mW               102.9 mW
clock skew, clk_core            25.9 ps                25.8 ps
clock latency                   253.4 ps               253.6 ps
port skew                       13.3 ps                13.2 ps
scan chains, clk_core           14 of 962 or 963       14 of 967 or 968
scan chains, clk_link           2 of 632 or 633        2 of 632 or 633
routed utilization              56.6%                  56.7% (12,062 um2 of
                                                       cells, limit 57.0%)
==============================  =====================  =====================

The sign-off counts a net as rerouted when any of its wires differ, so it
also counts the 232 nets that the router moved aside and the nets whose vias
changed next to new pins. On the new logic's own paths the flow's timing
reads +88.9 ps of setup at SS and +24.6 ps of hold at FF in functional mode,
and +5.7 ps of hold at FF in shift mode.

The three new leaf buffers hang on clknet_4_8__f_clk_core, the net above the
nearest existing leaves. About 418 existing clock pins below that net now
arrive 4 to 5 ps later, and every other pin moved by 0.1 ps or less. The
clock report at SS gives 29.0 ps of skew on the clk_core flip-flops, against
29.1 ps before, and the same 34.9 ps of slew.

What failed on the way
----------------------

- The first routing repair padded 254 release 1.0 endpoints that met hold
  narrowly. The route stage now holds every net that kept its wires, so
  repair buffers only nets that are routed anew (10 buffers).
- New flip-flops first went next to the scan ports, and one inherited a
  -8 ps scan_in hold path. They now go only between two flip-flops of a
  chain.
- Rerouting the clock net that feeds the new leaves from scratch moved
  existing sinks by up to 7 ps. The feeding nets keep their wires, and the
  router adds the branches.
- The sign-off's frozen check failed on an exception for filler, because it
  leaves filler out of the placement anyway. The exception was removed.
- The four-state reset check of the first ECO sign-off failed: the release
  1.0 reset testbench expected ID version 1. The bench patch now gives it
  version 2 (commit 96ded2e).

Not checked
-----------

- Global routing of the ECO leaves 6 gcell edges in the new cluster over the
  adjusted capacity, all with free tracks, and detailed routing is clean.
  The release 1.0 flow would stop on any overflow.
- The wrap of a counter from 65,535 to 0 takes 65,536 steps and is left to
  the reference model.
- The memories have only typical timing views, so paths through them, the
  power and the IR drop are estimates, as for release 1.0.
