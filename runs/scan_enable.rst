Scan enable timing
==================

scan_en falls after the last shift cycle, stays low for the capture cycle and
rises again for the next shift. Both modes used to hold it by case analysis,
so the tree from the port to the 14,744 SE pins and the test enables of the
149 clock gates was timed in neither. Shift mode now leaves it free and times
it as a data input of both shift clocks, with 4 ns of the 10 ns period
outside the tile and a minimum of 0, counted from the mean clock arrival like
every port budget (the plan, section Clocks and resets). Functional mode
keeps it at 0 by case analysis.

Cause
-----

The sign-off command's timing group, run on the signed-off layout of commit
1a62bc1 with the new shift constraints (``--only timing``), failed hold in
shift mode at every corner::

    fail hold/shift/SS: -0.13986 ns (at least 0), scan_en to g_lane[2].u_lane.u_fma.stage1_carry[43]$_DFFE_PP_/SE; 3 of 45889 endpoints miss
    fail hold/shift/FF: -0.096468 ns (at least 0), scan_en to g_lane[2].u_lane.u_fma.stage1_carry[43]$_DFFE_PP_/SE; 205 of 45889 endpoints miss

The failing SE pins hung on the scan_en port buffer itself, one cell from
the port, while their clk_core registers are clocked 100 ps or more after the
mean arrival of clk_link, whose budget also launches scan_en. The flow had
repaired hold in functional mode alone, where scan_en is constant.

Fix
---

From the clock tree stage on, the flow times the shift constraints in the
scenes shift_slow and shift_fast beside the functional ones, so that hold
repair also pads the scan enable tree and the chain hops. On the placed
design of the kept floorplan, the first hold repair found 179 endpoints
missing by up to 138 ps and mended them with 29 buffers and 221 resized
cells.

Results
-------

``make scan_enable_report`` on the final database of commit 6fd368b, each
corner in a session of its own, with the extracted wires:

===========================================  ===========  ==========
Figure                                       SS           FF
===========================================  ===========  ==========
latest arrival at an SE pin, from the edge   5,653.8 ps   4,875.1 ps
of the mean clock arrival (4 ns budget in)
setup slack, worst SE pin                    +4,200.6 ps  +4,932.1 ps
hold slack, worst SE pin                     +178.9 ps    +72.4 ps
largest slew in the tree                     171.9 ps     107.6 ps
===========================================  ===========  ==========

The latest arrival lies at lane 1's multiplier registers, about 1.38 ns after
the port at SS. The tree starts with a chain of hold buffers behind the port,
which the shift-mode repair put there, so the earliest SE pin sees scan_en
well after every clock edge. The largest slew stays under the library's
limit of 320 ps, and the sign-off command's electrical check passed on the
whole layout.

The report counts the tree's pins by walking from the port through buffers,
hold delay cells and inverters (clock inverters among them), and stops with
an error on any other cell, so every pin that scan_en reaches is an SE pin or
a clock gate's test enable. It also stops when the timed endpoints from
scan_en differ in number from those pins. On the layout of commit 8c61619,
before the synchronizer bounds and the lower placement density, the same
report read a hold slack of +158.9 ps at SS and +43.4 ps at FF.
