First whole sign-off
====================

``make signoff`` rebuilt the design from synthesis to the GDS and ran every
check of the sign-off command in both modes and at the SS, TT and FF
corners, then the project's own checks of the routed design. The run took
27 minutes on 8 cores, and its figures were recorded in runs/signoff.csv.
The verdict is FAIL, with 24 checks passed and four failed::

    FAIL  electrical   13 of 14 items passed, 417 s
    FAIL  sdc          19 of 21 items passed, 911 s
    FAIL  ir           0 of 2 items passed, 1084 s
    FAIL  rtl          4 of 6 items passed, 1342 s
    SIGNOFF FAIL xfmr_engine (not signed off): 24 passed; failed: rtl, ir, electrical, sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing, clocks, placement, routing, DRC, LVS, power, the bench, the gate
simulation, the crossings and the equivalence with synth.v all passed.

===========================  ==============================================
Figure                       Value
===========================  ==============================================
setup slack, func            +40.0 ps (SS), +344 ps (TT), +397 ps (FF)
hold slack, func and shift   +26.1 ps (SS), +15.4 ps (TT), +9.4 ps (FF)
clock skew                   23.1 ps
clock latency                238 ps (clk_core, SS), 106 ps (clk_link, SS)
clock pin slew               25.3 ps
port skew                    11.6 ps
placed cells                 75,416, 11,765 um2
utilization                  59.9%
wire length                  547 mm, 798,256 vias
router violations            0
DRC                          0 (39,928 markers of stock rules not judged)
power                        102.8 mW, of which 86.5 mW in the memories
===========================  ==============================================

The project's checks all passed on the routed netlist and DEF: no banned
cell among 411,586 instances, 3.4% SLVT, check_floorplan with no failure,
the scan shift simulation of all 16 chains, and the reset check in four
states on the RTL and on the routed netlist.

Failing items
-------------

Each is listed in signoff/pending with its figure and cause.

- electrical: the only failure is the pending row for the five bare ports,
  which the clock tree stage now buffers (88 ports in all), so the row was
  removed.
- sdc: the SDC gives the scan ports a budget in functional mode too, and the
  configuration covers them in shift mode only (input_delay/func,
  output_delay/func).
- ir: 5.69% on VDD (35.9 mV) and 3.48% on VSS, against 3%, at the history
  banks in the north-west corner. The factor banks drop 18 mV and standard
  cells at most 17 mV.
- rtl: 93 registers of u_sched_seq and the schedule memory's inputs that they
  drive differ from the RTL. The equivalence check of the routed netlist
  with synth.v passed, so the layout keeps what synthesis made, and the
  difference lies between the RTL and synthesis.

Not run or not judged: antenna (the kit has no antenna rules), levels, faults
and frozen (nothing configured), and DRC on the memories, which have no
layout and stand as black boxes. The DRC deck ran on 63 of the die's 315
windows.
