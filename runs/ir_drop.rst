Static IR drop
==============

The first whole sign-off (runs/signoff.rst) failed the IR check on both
rails, against the limit of 3%::

    Worstcase IR drop: 3.59e-02 V
    Percentage drop  : 5.69 %          (VDD, at history bank 1)
    Percentage drop  : 3.48 %          (VSS, at history bank 2)

The four history banks dropped 26 to 36 mV and the factor banks 18 mV, while
standard cells dropped at most 17 mV and 2.5 mV on average.

Cause
-----

The current file of the failing run showed two weak points. The M8 straps
ran at a 21.6 um pitch, and the last VDD strap lay 21.6 um below the top
edge of the core, so the two northern history banks hung off one M8 pair
through M7 and M6. Inside each bank, a single M5 VDD strap crossed the 8.36
um width, and its 18 vias to the bank's M4 supply pins carried up to 1.9 mA
each.

Trials
------

Each trial rebuilt the grid on the routed database of the failing run and
solved it with the same solver, the instance powers that the sign-off check
had set from the workload's activity and the block's M9 straps as the
sources, as the sign-off check does. These are scratch analyses, not sign-off
runs; the sign-off figure of the kept grid is in runs/signoff.rst.

==================================================================  ==========  ==========
Grid                                                                VDD drop    VSS drop
==================================================================  ==========  ==========
first grid, rebuilt (reproduces the sign-off figure)                5.69%
M5 straps over each macro at 2.16 um                                4.50%
M5 straps over each macro at 1.08 um                                4.01%
M5 straps over each macro at 2.16 um, 0.216 um wide                 3.96%
M8 and M9 at 10.8 um                                                3.26%
M8 and M9 at 10.8 um, macro M5 straps at 2.16 um                    1.92%       1.84%
M8 and M9 at 10.8 um, macro M5 straps at 1.08 um                    1.61%
M8 and M9 at 10.8 um, three or six macro strap pairs (kept)         2.03%       1.95%
==================================================================  ==========  ==========

Fix
---

M8 and M9 carry no signals, so they now run at 10.8 um, half the old pitch.
Each macro gets its own M5 straps, connected down to its M4 supply pins and
up to the M6 straps: three pairs at 2.16 um on each register file and six at
2.52 um on each of the larger memories. The straps keep about 1.8 um off
both edges of each macro. With straps 0.6 um from the pin edge, global
routing overflowed beside the factor banks' pins, although the overflow
remained once the straps were moved (runs/routing.rst), so the margin is
kept only as a precaution.
