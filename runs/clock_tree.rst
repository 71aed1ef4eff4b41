Clock trees and the memory clock pins
=====================================

The clock tree stage builds separate trees for clk_core and clk_link from
BUFx12_ASAP7_75t_L, with a BUFx24 at each root, the clock wire model on M5,
a skew bound of 30 ps and a slew aim of 35 ps at the registers. The 19 clock
pins of the eleven memories are taken off clk_core before the tree and hung
on the register tree afterwards, so that the tree builder makes no macro tree
of their own. These runs decided how they are hung. All figures before the
last row are placement estimates at the clock tree stage, written by ``make
clock_report CLOCK_STAGE=cts``.

The first run joined each memory clock pin to the nearest leaf net. The
history banks of the west column face the 6 um channel between the two
columns, which has no rows, so their nearest leaf buffer stands 25 to 40 um
away, and each 25 fF pin then hangs at the end of a long wire::

    u_hist_update.g_bank[3].u_bank.u_macro/rclk  slew 95.7 ps (SS)

One buffer for each memory placed at its pins and fed from the net above the
nearest leaf buffer brought the memory pins down to 38 ps at typical, but the
long wires from the feed net to those buffers loaded the nets that also
drive clock gates, which reached 65 ps at typical. With the tighter slew aim
the builder fed the leaves from an upper level, and the same scheme then put
eight long wires on one upper net::

    slow     clk_core  memories     19    289.0    415.7    542.7   253.7     404.6

The scheme kept now gives each memory clock pin its own BUFx12 next to the
nearest leaf buffer, fed from that buffer's input net. The feed net gains one
buffer input and no wire, and the buffer drives the long wire to its pin
alone. That wire gets a rule of twice the width and spacing
(``memory_clock``), which halves its resistance. The memory pins then arrive
within the spread of the flip-flops.

================================================  =========  ========  ===========
Run                                               Memories   Gates     Flip-flops
                                                  slew TT    slew TT   skew SS
================================================  =========  ========  ===========
pins on the nearest leaf net                      68.4       (in all)  55.4
a buffer a memory, at its pins                    38.2       65.3      38.9
a buffer a pin, beside the leaf buffer            73.1       61.9      32.0
a buffer a pin, at the pin, slew aim 35 ps        404.6 SS   49.9 SS   33.9
a buffer a pin, beside the leaf buffer, wide      48.9       35.8      23.3
wire, slew aim 35 ps (kept)
the kept scheme, routed and extracted             see below
================================================  =========  ========  ===========

The routed and extracted design at the frozen outline (commit 1a62bc1),
written by ``make clock_report``, with latency as the late rising arrival at
the clock pins (ps):

=======  ========  =========  =====  =====  =====  =====  ========
Corner   Clock     Sinks      Count  Min    Mean   Max    Max slew
=======  ========  =========  =====  =====  =====  =====  ========
SS       clk_core  flops      13479  242.6  254.7  266.3  35.4
SS       clk_core  memories   19     260.7  264.0  268.0  46.0
SS       clk_core  gates      149    143.4  198.3  213.6  73.3
SS       clk_link  flops      1265   113.6  116.7  118.9  35.8
TT       clk_core  flops      13479  183.3  193.0  201.4  26.5
TT       clk_core  memories   19     195.9  199.6  204.2  38.2
TT       clk_core  gates      149    110.2  151.9  163.5  56.9
TT       clk_link  flops      1265   83.6   86.5   88.9   26.1
FF       clk_core  flops      13479  149.4  158.1  166.3  22.8
FF       clk_core  memories   19     158.7  163.5  168.5  34.5
FF       clk_core  gates      149    91.2   125.7  135.5  50.2
FF       clk_link  flops      1265   67.0   70.1   73.0   22.1
=======  ========  =========  =====  =====  =====  =====  ========

The flip-flops of clk_core spread over 23.7 ps at SS and 16.9 ps at FF, and
those of clk_link over 5.3 ps. The clock gates are clocked up to 120 ps
before the registers they drive, which the timer's own skew report counts as
skew (152.8 ps at SS). The worst clock pin slew at typical is 56.9 ps, on a
clock gate, against the sign-off limit of 60 ps. The sign-off command, on its
own extraction, passed its clock checks with 21.9 ps of skew, 237 ps of mean
latency at SS, 26.1 ps of clock pin slew and 7.1 ps of port skew (third whole
sign-off, runs/signoff.rst). The first routed design, at the smaller outline,
had latencies within 2 ps of these.

Hold repair after the tree adds about 2,000 BUFx2 and BUFx4 cells, most of
them on the memory inputs, which need 50 ps of hold, and on the scan inputs.
