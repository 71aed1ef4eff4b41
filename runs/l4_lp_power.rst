Power of the four-lane tile by memory, unit and register
========================================================

Release 2.0 draws 106.4 mW at SS on the testbench's workload run (mode func,
clk_core at 1.25 ns, the final netlist with extracted parasitics, the
memories at their Liberty power plus 4 mW each; runs/release.rst, Power by
component). This record splits that figure by memory and by unit, counts the
cycles in which each memory port and each register does work, and gives the
figure over whole time steps alone beside the whole-run one. Release 2.2
gates the memory clocks to bring the figure to 90 mW or less on the same run
(design plan, Release 2.2), and the same targets measure it on its final
netlist (Release 2.2 beside release 2.0, below).

How the figures are made
------------------------

You make every table of release 2.0 with ``make l4_lp_measure_2_0``, and
those of release 2.2, with the comparison of the two, with ``make
l4_lp_measure_2_2``. The targets are in flow/l4_lp_measure.mk, the
simulator's command lines in tools/l4_lp_measure.mk, and the tables land in
build/l4_lp_measure/2_0 and build/l4_lp_measure/2_2.

=====================================  ====================================================  ==========================
Step                                   What it does                                          Output
=====================================  ====================================================  ==========================
workload on the RTL                    runs the bench's workload run with a probe of the     window.mk, rtl/probed.log
                                       19 memory ports, finds the whole time steps in the
                                       strobe notes (scripts/l4_lp_window.py) and runs
                                       again to count them
workload on the final netlist          runs the same workload on final.v with the kit's      run.saif, run.log,
                                       cell models twice: whole, with a probe of the         steps.saif
                                       memory ports and of every register on a free
                                       clock, and stopped at the end of the last step
net activity                           each SAIF file as a table of nets                     run_nets.tsv,
                                       (scripts/l4_lp_activity.py)                           steps_nets.tsv
power                                  scripts/l4_lp_power.tcl in OpenROAD on the            power_*.instances.tsv,
                                       sign-off's own inputs, once on the sign-off's         power_*.clock_pins.tsv
                                       activity and once on each span of the project's
                                       run
tables                                 scripts/power_units.py, l4_lp_ports.py,               \*.rst
                                       l4_lp_register_clocks.py, l4_lp_power_window.py
=====================================  ====================================================  ==========================

The power script reads what the sign-off's power check read: the Liberty
files listed in its power script (power/power.tcl, the memories' views among
them), layout/final.odb, parasitics/SS.spef and the loads and drivers of
power/ports.sdc. It sets each pin's activity from its net, writes each
instance's power in the sign-off's own format, and then stops the clock pins
of the flip-flops, gates and memories to give each pin's share. The fixed
power of the memories (power.macro_mw of the limits, 4 mW each) is added per
instance, as the sign-off adds it.

The simulator runs the netlist in two states from a random start, as the
sign-off's run of the same netlist does. In four states the datapath stays X
for the first 6.2 us, no toggle is counted there, and the whole-run figure
came out 0.094 mW low (106.333 mW). Glitches are not counted, since no run
has cell delays.

The script is checked against the sign-off twice. On the sign-off's own
activity (activity/activity.tcl) it gives 106.427 mW, the report's
power_mw to the last digit, so the inputs are the same. On the project's own
run of the workload it gives 106.427 mW too (0.0005 mW below), so the figure
over the steps stands on the same netlist, parasitics and activity.

Power by memory and unit
------------------------

The sign-off's power/instances.tsv, with every cell in the unit that
scripts/cell_units.py gives it. The memories are left out of their units and
shown apart, and their fixed 4 mW stands in its own row.

==============================  ==================  =============  ==============  ============  ============
Memory                          Macro               internal (mW)  switching (mW)  leakage (mW)  Liberty (mW)
==============================  ==================  =============  ==============  ============  ============
u_curve_search.u_breakpoints    fakeram_256x64              2.153           0.002         0.129         2.284
u_curve_search.u_conductances   fakeram_256x64              2.153           0.000         0.129         2.282
u_hist_update.g_bank[0].u_bank  fakeregfile_64x64           4.306           0.003         0.129         4.438
u_hist_update.g_bank[1].u_bank  fakeregfile_64x64           4.306           0.003         0.129         4.438
u_hist_update.g_bank[2].u_bank  fakeregfile_64x64           4.306           0.002         0.129         4.437
u_hist_update.g_bank[3].u_bank  fakeregfile_64x64           4.306           0.001         0.129         4.436
u_lane_xbar.g_bank[0].u_bank    fakeregfile_128x64          4.309           0.033         0.129         4.471
u_lane_xbar.g_bank[1].u_bank    fakeregfile_128x64          4.309           0.036         0.129         4.474
u_lane_xbar.g_bank[2].u_bank    fakeregfile_128x64          4.310           0.024         0.129         4.463
u_lane_xbar.g_bank[3].u_bank    fakeregfile_128x64          4.309           0.033         0.129         4.471
u_sched_seq.u_sched             fakeram_256x128             2.153           0.094         0.129         2.376
all memories                    11 macros                  40.918           0.231         1.418        42.568
fixed (power.macro_mw)          11 x 4 mW                                                              44.000
==============================  ==================  =============  ==============  ============  ============

=====================  =============  ==============  ============  ==========  =========
Unit                   internal (mW)  switching (mW)  leakage (mW)  total (mW)  share (%)
=====================  =============  ==============  ============  ==========  =========
g_lane[0]                      1.227           0.740         0.058       2.026        1.9
g_lane[1]                      1.182           0.639         0.057       1.878        1.8
g_lane[2]                      1.199           0.711         0.052       1.962        1.8
g_lane[3]                      1.173           0.621         0.060       1.853        1.7
u_core_reset_sync              0.003           0.000         0.000       0.003        0.0
u_curve_search                 0.144           0.026         0.016       0.186        0.2
u_hist_update                  0.500           0.067         0.067       0.634        0.6
u_lane_xbar                    0.548           0.356         0.044       0.948        0.9
u_lane_xbar.u_recip            0.819           0.249         0.108       1.177        1.1
u_link_port                    2.137           0.166         0.027       2.330        2.2
u_norton_out                   0.045           0.002         0.006       0.053        0.0
u_pkt_ctrl                     1.058           0.014         0.024       1.096        1.0
u_sched_seq                    0.683           0.050         0.022       0.755        0.7
clock                          1.846           2.730         0.069       4.645        4.4
clock, memory buffers          0.072           0.164         0.001       0.237        0.2
scan                           0.049           0.018         0.008       0.076        0.1
filler and taps                0.000           0.000         0.000       0.000        0.0
memories, Liberty             40.918           0.231         1.418      42.568       40.0
memories, fixed                                                         44.000       41.3
total                                                                  106.427      100.0
=====================  =============  ==============  ============  ==========  =========

Each memory clock pin takes 2.152 mW, whatever its port does, so the 19 pins
are 40.9 mW of the memories' 42.6 mW of Liberty power, and leakage is 0.129
mW a macro. The units, the clock tree and the scan buffers together take
19.9 mW. The clock row holds the register trees of both clocks, and the 19
BUFx12 buffers on the memory clock pins are the row below it.

Memory port duty
----------------

The probe counts, at each rising edge of clk_core, the cycles in which each
port enable is high, over the whole run (18,229 cycles) and over the whole
time steps (12,800 cycles), and the pulses on each memory clock pin. The
last column is the pin's power in cycles without its enable, which a gate
that passes exactly the enabled cycles takes away.

==============================  ======  ============  =======  ==============  =========  ==============  ================  ==============  ================
Memory                          Enable  Run (cycles)  Run (%)  Steps (cycles)  Steps (%)  Clock, run (%)  Clock, steps (%)  Clock pin (mW)  Idle pulses (mW)
==============================  ======  ============  =======  ==============  =========  ==============  ================  ==============  ================
u_curve_search.u_breakpoints    ce_in            800      4.4             640        5.0           100.0             100.0           2.152             2.058
u_curve_search.u_conductances   ce_in            356      2.0             196        1.5           100.0             100.0           2.152             2.110
u_hist_update.g_bank[0].u_bank  ren_in          1073      5.9            1072        8.4           100.0             100.0           2.152             2.025
u_hist_update.g_bank[0].u_bank  wen_in           864      4.7             797        6.2           100.0             100.0           2.152             2.050
u_hist_update.g_bank[1].u_bank  ren_in          1128      6.2            1128        8.8           100.0             100.0           2.152             2.019
u_hist_update.g_bank[1].u_bank  wen_in           864      4.7             797        6.2           100.0             100.0           2.152             2.050
u_hist_update.g_bank[2].u_bank  ren_in          1073      5.9            1072        8.4           100.0             100.0           2.152             2.025
u_hist_update.g_bank[2].u_bank  wen_in           864      4.7             797        6.2           100.0             100.0           2.152             2.050
u_hist_update.g_bank[3].u_bank  ren_in          1104      6.1            1104        8.6           100.0             100.0           2.152             2.022
u_hist_update.g_bank[3].u_bank  wen_in           864      4.7             797        6.2           100.0             100.0           2.152             2.050
u_lane_xbar.g_bank[0].u_bank    ren_in          6529     35.8            6528       51.0           100.0             100.0           2.152             1.381
u_lane_xbar.g_bank[0].u_bank    wen_in          4192     23.0            4064       31.8           100.0             100.0           2.152             1.657
u_lane_xbar.g_bank[1].u_bank    ren_in          6529     35.8            6528       51.0           100.0             100.0           2.152             1.381
u_lane_xbar.g_bank[1].u_bank    wen_in          4377     24.0            4248       33.2           100.0             100.0           2.152             1.635
u_lane_xbar.g_bank[2].u_bank    ren_in          6016     33.0            6016       47.0           100.0             100.0           2.152             1.442
u_lane_xbar.g_bank[2].u_bank    wen_in          4252     23.3            4124       32.2           100.0             100.0           2.152             1.650
u_lane_xbar.g_bank[3].u_bank    ren_in          6785     37.2            6784       53.0           100.0             100.0           2.152             1.351
u_lane_xbar.g_bank[3].u_bank    wen_in          4656     25.5            4528       35.4           100.0             100.0           2.152             1.602
u_sched_seq.u_sched             ce_in           9159     50.2            9088       71.0           100.0             100.0           2.152             1.071
all ports                                                                                                                           40.888            33.629
==============================  ======  ============  =======  ==============  =========  ==============  ================  ==============  ================

The ten history and curve clock pins are enabled in 2.0% to 6.2% of the run
and 1.5% to 8.8% of the steps, so 20.5 mW of their 21.5 mW goes to idle
cycles. The factor banks read in 33% to 37% of the run and write in 23% to
26%, and the schedule memory is enabled in 50.2%. Altogether 33.6 mW of the
40.9 mW is spent in cycles without the enable, before the gates' own power
and the extra cycles of the covering enables.

The RTL run (ports_rtl.rst) counts the same cycles as the netlist in the
steps for every port. Over the whole run a port differs by one cycle at
most, at the start, where both runs begin from random values.

Flip-flops behind a gate and on the free clock
----------------------------------------------

scripts/l4_lp_register_clocks.py traces each flip-flop's clock pin in
final.v back through buffers and inverters to an ICG cell or to a clock
port. A gate's enabled share is its GCLK pulses over its clock's cycles. A
flip-flop holds in a cycle when D equals Q, which is a cycle in which Q does
not toggle. The register columns take, from the probe, the cycles in which
every bit of a register holds at once, which is the most that a gate on that
register could be off. The free clock power is each free flip-flop's clock
pin and its share of the leaf buffer that drives it. The saving of a gate is
that power times the register's hold share, less the clock pin of one more
gate (1.19 uW, the mean of the 166 gates in the netlist), summed over the
registers that pay for it.

===================  =====  =====  =====  ================  ==================  =============  =============  =============  ===============  ======================  ========================  ===============  ======================  =====================
Unit                 Flops  Gated  Gates  Enabled, run (%)  Enabled, steps (%)  Free clk_core  Free clk_link  Hold, run (%)  Hold, steps (%)  Register hold, run (%)  Register hold, steps (%)  Free clock (mW)  Registers worth a gate  Gate saving, run (mW)
===================  =====  =====  =====  ================  ==================  =============  =============  =============  ===============  ======================  ========================  ===============  ======================  =====================
u_core_reset_sync        3      0      0                 -                   -              3              0          100.0            100.0                   100.0                     100.0            0.004                       1                  0.003
u_curve_search         646    496      9               1.8                 2.2            150              0           99.2             99.1                    98.5                      98.2            0.166                      12                  0.131
u_hist_update         1198    654      8               3.9                 5.3            544              0           98.7             98.1                    96.0                      94.3            0.584                      30                  0.492
u_lane_xbar           2713   2641     73              13.4                13.7             72              0           99.5             99.5                    99.0                      98.8            0.075                       3                  0.066
u_lane_xbar.u_recip    697      0      0                 -                   -            697              0           89.9             85.7                    79.5                      70.8            0.851                      51                  0.614
u_link_port           2430      0      0                 -                   -           1165           1265           98.5             98.6                    96.8                      97.2            2.884                      82                  2.651
u_norton_out           491    448      7               0.3                 0.5             43              0           99.7             99.6                    99.5                      99.3            0.046                       8                  0.030
u_pkt_ctrl            1527    156      1               0.5                 0.0           1371              0           99.9            100.0                    99.4                      99.9            1.473                      44                  1.401
u_sched_seq            868      0      0                 -                   -            868              0           98.8             98.3                    94.1                      91.6            0.938                      64                  0.794
g_lane[0]             1428   1023     17              49.7                49.5            405              0           83.8             77.2                    56.1                      38.0            0.491                      14                  0.238
g_lane[1]             1428   1023     17              49.6                49.5            405              0           84.9             78.7                    57.4                      39.9            0.494                      17                  0.246
g_lane[2]             1428   1023     17              49.6                49.4            405              0           84.7             78.4                    56.7                      38.8            0.490                      15                  0.240
g_lane[3]             1428   1023     17              49.5                49.3            405              0           84.8             78.6                    55.7                      37.5            0.485                      13                  0.233
all                  16285   8487    166              28.5                28.7           6533           1265           95.2             93.4                    87.0                      82.3            8.980                     354                  7.138
===================  =====  =====  =====  ================  ==================  =============  =============  =============  ===============  ======================  ========================  ===============  ======================  =====================

The same flip-flops by gate, with the indices taken out of the gates' names:

=======================================================  ==============  =====  ==========  ===========  ================  ==================  ===================  =====================
Gates                                                    Unit            Gates  Flip-flops  Memory pins  Enabled, run (%)  Enabled, steps (%)  Flops hold, run (%)  Flops hold, steps (%)
=======================================================  ==============  =====  ==========  ===========  ================  ==================  ===================  =====================
g_lane[N].u_lane.g_lane_reg[N].u_entry_gate              g_lane[N]          64        2048            0               0.4                 0.5                 99.9                   99.8
g_lane[N].u_lane.u_pipe_gate                             g_lane[N]           4        2044            0              98.9                98.5                 83.9                   77.3
u_curve_search.u_gate_bounds                             u_curve_search      1          64            0               3.5                 5.0                 98.8                   98.3
u_curve_search.u_gate_bp_wdata                           u_curve_search      1          64            0               0.9                 0.0                 99.7                  100.0
u_curve_search.u_gate_cond_wdata                         u_curve_search      1          64            0               0.9                 0.0                 99.7                  100.0
u_curve_search.u_gate_cond_word_6                        u_curve_search      1          64            0               1.1                 1.5                 99.6                   99.5
u_curve_search.u_gate_cond_word_7                        u_curve_search      1          64            0               1.1                 1.5                 99.6                   99.5
u_curve_search.u_gate_flux_1                             u_curve_search      1          32            0               3.5                 5.0                 98.5                   97.9
u_curve_search.u_gate_flux_2                             u_curve_search      1          40            0               3.5                 5.0                 98.6                   98.0
u_curve_search.u_gate_flux_3                             u_curve_search      1          40            0               3.5                 5.0                 98.6                   98.0
u_curve_search.u_gate_host_rdata                         u_curve_search      1          64            0               0.0                 0.0                100.0                  100.0
u_hist_update.g_bank[N].u_gate_write                     u_hist_update       4         288            0               4.7                 6.2                 98.0                   97.3
u_hist_update.u_gate_host_rdata                          u_hist_update       1          64            0               0.0                 0.0                100.0                  100.0
u_hist_update.u_gate_lin                                 u_hist_update       1         140            0               4.0                 5.8                 99.2                   98.9
u_hist_update.u_gate_operands                            u_hist_update       1          98            0               4.4                 6.2                 98.5                   97.8
u_hist_update.u_gate_word_a                              u_hist_update       1          64            0               3.2                 4.5                 99.2                   98.9
u_lane_xbar.g_broadcast_slot[N].g_entry[N].u_entry_gate  u_lane_xbar        64        2048            0               0.8                 1.2                 99.6                   99.4
u_lane_xbar.g_recip_slot[N].g_parity[N].u_recip_gate     u_lane_xbar         8         256            0               1.4                 2.0                 99.5                   99.3
u_lane_xbar.u_pipe_gate                                  u_lane_xbar         1         337            0              98.9                98.5                 91.0                   87.2
u_norton_out.g_store[N].u_gate_g                         u_norton_out        3         192            0               0.2                 0.2                100.0                  100.0
u_norton_out.g_store[N].u_gate_i                         u_norton_out        3         192            0               0.2                 0.2                 99.9                   99.9
u_norton_out.u_gate_flit                                 u_norton_out        1          64            0               1.2                 1.8                 99.8                   99.7
u_pkt_ctrl.u_config_gate                                 u_pkt_ctrl          1         156            0               0.5                 0.0                100.0                  100.0
=======================================================  ==============  =====  ==========  ===========  ================  ==================  ===================  =====================

The registers on a free clock whose gate would save the most:

====================================  =============  ========  ====  ==============  ================  ==========  =====================
Register                              Unit           Clock     Bits  Holds, run (%)  Holds, steps (%)  Clock (mW)  Gate saving, run (mW)
====================================  =============  ========  ====  ==============  ================  ==========  =====================
u_link_port.u_rx_fifo.storage[7]      u_link_port    clk_link    65            99.7             100.0       0.086                  0.084
u_link_port.u_rx_fifo.storage[15]     u_link_port    clk_link    65            99.7             100.0       0.086                  0.084
u_link_port.u_rx_fifo.storage[3]      u_link_port    clk_link    65            99.7             100.0       0.086                  0.084
u_link_port.u_rx_fifo.storage[11]     u_link_port    clk_link    65            99.6             100.0       0.085                  0.084
u_link_port.link_tx_flit              u_link_port    clk_link    64            99.0              98.6       0.086                  0.084
u_link_port.u_rx_fifo.storage[4]      u_link_port    clk_link    65            99.7             100.0       0.085                  0.083
u_link_port.u_rx_fifo.storage[6]      u_link_port    clk_link    65            99.6             100.0       0.085                  0.083
u_link_port.u_rx_fifo.storage[5]      u_link_port    clk_link    65            99.6             100.0       0.085                  0.083
u_link_port.u_rx_fifo.storage[0]      u_link_port    clk_link    65            99.6             100.0       0.085                  0.083
u_link_port.u_rx_fifo.storage[13]     u_link_port    clk_link    65            99.7             100.0       0.085                  0.083
u_link_port.u_rx_fifo.storage[8]      u_link_port    clk_link    65            99.7             100.0       0.085                  0.083
u_link_port.u_rx_fifo.storage[12]     u_link_port    clk_link    65            99.7             100.0       0.085                  0.083
u_link_port.u_rx_fifo.storage[9]      u_link_port    clk_link    65            99.6             100.0       0.085                  0.083
u_link_port.u_rx_fifo.storage[1]      u_link_port    clk_link    65            99.7             100.0       0.085                  0.083
u_link_port.u_rx_fifo.storage[14]     u_link_port    clk_link    65            99.6             100.0       0.084                  0.083
u_link_port.u_rx_fifo.storage[2]      u_link_port    clk_link    65            99.7             100.0       0.084                  0.083
u_link_port.u_rx_fifo.storage[10]     u_link_port    clk_link    65            99.6             100.0       0.084                  0.083
u_hist_update.u_fma.stage2_addend     u_hist_update  clk_core    74            96.1              94.5       0.082                  0.077
u_hist_update.u_fma.stage3_magnitude  u_hist_update  clk_core    74            95.6              93.8       0.079                  0.075
u_sched_seq.even_half                 u_sched_seq    clk_core    64            99.6             100.0       0.073                  0.071
u_pkt_ctrl.reply_words[14]            u_pkt_ctrl     clk_core    64           100.0             100.0       0.069                  0.068
u_pkt_ctrl.reply_words[7]             u_pkt_ctrl     clk_core    64           100.0             100.0       0.069                  0.067
u_sched_seq.act_lin_mask              u_sched_seq    clk_core    64           100.0             100.0       0.069                  0.067
u_pkt_ctrl.reply_words[10]            u_pkt_ctrl     clk_core    64           100.0             100.0       0.068                  0.067
u_pkt_ctrl.reply_words[9]             u_pkt_ctrl     clk_core    64           100.0             100.0       0.068                  0.067
====================================  =============  ========  ====  ==============  ================  ==========  =====================

Of the 16,285 flip-flops, 8,487 are behind the 166 gates, 6,533 are on the
free clk_core and 1,265 on the free clk_link. The free ones draw 8.98 mW of
clock power, and gates on every register that pays for one would save at
most 7.14 mW over the run. By unit:

- u_link_port has 1,165 flip-flops on the free clk_core and all 1,265 of
  clk_link, holding in 98.5% of their cycles. Gates would save up to 2.65 mW,
  1.4 mW of it on the 16 entries of the receive FIFO (65 bits each, held in
  99.6% to 99.7% of the run) and the transmit flit register.
- u_pkt_ctrl has 1,371 free flip-flops holding in 99.9% of the cycles. Most
  of them are the 15 reply words (960 flip-flops), which change in 5 cycles
  of the run at most and in none of the steps. Gates would save up to 1.40
  mW.
- u_sched_seq has all its 868 flip-flops on the free clock, holding in 98.8%
  of the cycles. Gates would save up to 0.79 mW.
- u_lane_xbar.u_recip has all its 697 flip-flops free. They hold in 89.9% of
  the cycles bit by bit but whole registers only in 79.5% of the run and
  70.8% of the steps, so gates would save up to 0.61 mW.
- u_hist_update has 544 free flip-flops holding in 98.7% of the cycles, and
  gates would save up to 0.49 mW.
- Each lane has 405 free flip-flops holding in 84% to 85% of the cycles, but
  whole registers hold in only 56% to 57% of the run and 38% to 40% of the
  steps, so gates would save about 0.24 mW a lane. Of each lane's 1,023
  gated flip-flops, 511 are behind the pipe gate, which is enabled in 98.9%
  of the cycles, so these run almost as if free.
- u_curve_search (150 free, 0.13 mW), u_lane_xbar (72 free, 0.07 mW),
  u_norton_out (43 free, 0.03 mW) and u_core_reset_sync (3) leave little to
  gate.

These savings are upper bounds. A gate is off only in cycles in which its
enable is low, and a register whose bits hold because its new value equals
the old one, with its enable high, is not covered by its enable. The tree
above the leaf buffers, the enable logic and the area of the gates are not
counted.

Power over whole time steps
---------------------------

The steps run from the clk_core edge that samples the first step strobe to
the edge one step after the last, a step being the strobes' spacing of 1,600
cycles. For the 8 steps of the workload that is 6,198.025 ns to
22,198.025 ns, 12,800 cycles or 16,000 ns of the run's 18,229.5 cycles
(22,786.875 ns). Each boundary sits 100 ps before a rising edge, where no net
of the core moves. The run stopped at the end of the steps ends at its last
event, 225 ps before the boundary, and its densities are taken over the
full 16,000 ns.

============================  ===============  =================  ==============  ==============
Figure                        sign-off report  sign-off activity  own run, whole  own run, steps
============================  ===============  =================  ==============  ==============
internal (mW)                          53.606             53.606          53.580          54.693
switching (mW)                          6.785              6.785           6.811           8.304
leakage (mW)                            2.037              2.037           2.036           2.032
Liberty power (mW)                     62.427             62.427          62.427          65.028
memories' Liberty power (mW)                              42.568          42.569          42.676
memories' fixed power (mW)             44.000             44.000          44.000          44.000
total power (mW)                      106.427            106.427         106.427         109.028
energy (nJ)                            2425.1             2425.1          2425.1          1744.5
span (ns)                           22786.875          22786.875       22786.875       16000.000
span (clk_core cycles)                18229.5            18229.5         18229.5         12800.0
against the report (%)                  +0.00              +0.00           -0.00           +2.44
============================  ===============  =================  ==============  ==============

Over whole time steps release 2.0 draws 109.0 mW, 2.6 mW more than over the
whole run. The memories draw 42.7 mW against 42.6 mW, because their clock
pins take every edge in any cycle. The registers, the logic and the clock
tree rise from 19.9 mW to 22.4 mW, most of it in the lanes. By unit:

=====================  ==================  ===================  =================  ===============  ==============  ====================  =====================  ===================  =================  ================
Unit                   run, internal (mW)  run, switching (mW)  run, leakage (mW)  run, total (mW)  run, share (%)  steps, internal (mW)  steps, switching (mW)  steps, leakage (mW)  steps, total (mW)  steps, share (%)
=====================  ==================  ===================  =================  ===============  ==============  ====================  =====================  ===================  =================  ================
g_lane[0]                           1.229                0.746              0.059            2.034             1.9                 1.446                  1.053                0.057              2.556               2.3
g_lane[1]                           1.184                0.644              0.056            1.884             1.8                 1.385                  0.908                0.055              2.348               2.2
g_lane[2]                           1.198                0.716              0.051            1.965             1.8                 1.407                  1.010                0.051              2.468               2.3
g_lane[3]                           1.171                0.626              0.058            1.856             1.7                 1.365                  0.881                0.059              2.304               2.1
u_core_reset_sync                   0.003                0.000              0.000            0.003             0.0                 0.003                  0.000                0.000              0.003               0.0
u_curve_search                      0.145                0.027              0.016            0.187             0.2                 0.149                  0.026                0.016              0.191               0.2
u_hist_update                       0.495                0.067              0.068            0.630             0.6                 0.526                  0.090                0.069              0.686               0.6
u_lane_xbar                         0.547                0.357              0.045            0.949             0.9                 0.617                  0.503                0.044              1.164               1.1
u_lane_xbar.u_recip                 0.820                0.250              0.108            1.178             1.1                 0.924                  0.355                0.103              1.381               1.3
u_link_port                         2.121                0.166              0.027            2.314             2.2                 2.143                  0.153                0.028              2.325               2.1
u_norton_out                        0.045                0.002              0.006            0.053             0.0                 0.047                  0.003                0.006              0.056               0.1
u_pkt_ctrl                          1.055                0.015              0.024            1.095             1.0                 1.057                  0.005                0.026              1.087               1.0
u_sched_seq                         0.680                0.050              0.022            0.752             0.7                 0.701                  0.065                0.022              0.788               0.7
clock                               1.846                2.730              0.069            4.645             4.4                 1.853                  2.733                0.069              4.654               4.3
clock, memory buffers               0.072                0.164              0.001            0.237             0.2                 0.072                  0.164                0.001              0.237               0.2
scan                                0.050                0.019              0.008            0.076             0.1                 0.070                  0.026                0.008              0.104               0.1
filler and taps                     0.000                0.000              0.000            0.000             0.0                 0.000                  0.000                0.000              0.000               0.0
memories, Liberty                  40.918                0.233              1.418           42.569            40.0                40.929                  0.330                1.418             42.676              39.1
memories, fixed                                                                             44.000            41.3                                                                               44.000              40.4
total                                                                                      106.427           100.0                                                                              109.028             100.0
=====================  ==================  ===================  =================  ===============  ==============  ====================  =====================  ===================  =================  ================

Commands and run times
----------------------

Run times of release 2.0 on six cores with ``make -j3``, each simulation on
two threads and each power run on one:

=======================================================  =======================
Step                                                     Time
=======================================================  =======================
cell units of final.v                                    9 s
workload on the RTL, twice                               1 s each
workload on final.v, whole with the probe                3 min 9 s
workload on final.v, stopped at the steps' end           3 min 8 s
SAIF to net table                                        2 s each
power, each of three activities                          8 min 7 s to 8 min 34 s
tables                                                   5 s
whole target, from an empty build folder                 about 12 min
=======================================================  =======================

Each power run spends about four minutes on the instances and four on the
clock pins, which it stops in two rounds (the register files' write clocks
in the second).

Each script fails on a bad input
--------------------------------

``make l4_lp_measure_fault`` runs every script on a damaged copy of one of
release 2.0's inputs and passes only if each fails (20 s)::

    -- activity
    l4_lp_activity: FAIL: build/l4_lp_measure/fault/steps.saif:1000: cannot read '(_000989_ (T0 0) (T1 15999775) (TX 0) (TC many))'
    -- window
    l4_lp_window: FAIL: fewer than two strobes, so the step length is unknown
    -- probe
    l4_lp_probe: FAIL: build/l4_lp_measure/fault/final.v: no LEF view of SDFHx9_ASAP7_75t_R (g_lane[0].u_lane.bank_is_a_3$_DFF_P_)
    -- power
    l4_lp_power: FAIL: no build/l4_lp_measure/fault/signoff/parasitics/SS.spef
    -- power_units
    power_units: FAIL: u_sched_seq.act_lin_mask[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) of build/signoff/xfmr_engine_l4/power/instances.tsv has no unit in build/l4_lp_measure/fault/units.txt
    -- ports
    l4_lp_ports: FAIL: build/l4_lp_measure/fault/probed.log has 534 probe rows, the probe wrote 535
    -- register_clocks
    l4_lp_register_clocks: FAIL: no activity of clk_core in build/l4_lp_measure/fault/steps_nets.tsv
    -- power_window
    l4_lp_power_window: FAIL: the sign-off's activity gives 109.028 mW here and 106.427 mW in its report, so the inputs differ
    l4_lp_measure_fault: PASS, every script failed on its damaged input

Release 2.2 on its RTL
----------------------

Release 2.2's RTL was probed before its layout, from its sources in
build/l4_lp/src as they stood then (the patch of commit d645941), with ``make
build/l4_lp_measure/2_2/ports_rtl.rst``. Every port is enabled in exactly the
cycles of release 2.0's RTL, and the clock pins now pulse 63,174 times over
the run for 61,488 enabled cycles, against 346,351 pulses in release 2.0:

==============================  ======  ============  =======  ==============  =========  ==============  ================
Memory                          Enable  Run (cycles)  Run (%)  Steps (cycles)  Steps (%)  Clock, run (%)  Clock, steps (%)
==============================  ======  ============  =======  ==============  =========  ==============  ================
u_curve_search.u_breakpoints    ce_in            801      4.4             640        5.0             4.4               5.0
u_curve_search.u_conductances   ce_in            356      2.0             196        1.5             2.0               1.5
u_hist_update.g_bank[0].u_bank  ren_in          1072      5.9            1072        8.4             5.9               8.4
u_hist_update.g_bank[0].u_bank  wen_in           865      4.7             797        6.2             4.7               6.2
u_hist_update.g_bank[1].u_bank  ren_in          1129      6.2            1128        8.8             6.2               8.8
u_hist_update.g_bank[1].u_bank  wen_in           864      4.7             797        6.2             4.7               6.2
u_hist_update.g_bank[2].u_bank  ren_in          1072      5.9            1072        8.4             5.9               8.4
u_hist_update.g_bank[2].u_bank  wen_in           865      4.7             797        6.2             4.7               6.2
u_hist_update.g_bank[3].u_bank  ren_in          1104      6.1            1104        8.6             6.1               8.6
u_hist_update.g_bank[3].u_bank  wen_in           864      4.7             797        6.2             4.7               6.2
u_lane_xbar.g_bank[0].u_bank    ren_in          6529     35.8            6528       51.0            36.5              52.0
u_lane_xbar.g_bank[0].u_bank    wen_in          4192     23.0            4064       31.8            24.0              32.2
u_lane_xbar.g_bank[1].u_bank    ren_in          6528     35.8            6528       51.0            36.2              51.6
u_lane_xbar.g_bank[1].u_bank    wen_in          4377     24.0            4248       33.2            25.4              34.1
u_lane_xbar.g_bank[2].u_bank    ren_in          6016     33.0            6016       47.0            33.4              47.6
u_lane_xbar.g_bank[2].u_bank    wen_in          4253     23.3            4124       32.2            24.7              33.2
u_lane_xbar.g_bank[3].u_bank    ren_in          6785     37.2            6784       53.0            37.8              53.9
u_lane_xbar.g_bank[3].u_bank    wen_in          4656     25.5            4528       35.4            26.7              36.0
u_sched_seq.u_sched             ce_in           9160     50.2            9088       71.0            52.4              72.4
==============================  ======  ============  =======  ==============  =========  ==============  ================

At 2.69 pJ a pulse (2.152 mW at 800 MHz) those pulses would draw 7.5 mW
over the run, against 40.9 mW in release 2.0, before the gates' own power.
The history and curve pins pulse only in their enabled cycles. Over the run
the factor banks pulse in 0.4 to 1.4 points of the cycles more than their
enables, and the schedule memory in 2.2 points more.

Release 2.2 beside release 2.0
------------------------------

``make l4_lp_measure_2_2`` ran on release 2.2's final netlist and the
whole sign-off of commit 1f46589 (layout of commit fc19fa9, final DEF MD5
204aac98...), beside the release 2.0 tables above. Its own figure on the
sign-off's activity equals the report's 72.690 mW, and its own run of the
workload gives 72.695 mW.

Power of each memory, Liberty part without the fixed 4 mW (the clock pins
are nearly all of it in release 2.0):

==============================  ==================  ===========  ===========
Memory                          Macro               2.0 (mW)     2.2 (mW)
==============================  ==================  ===========  ===========
u_curve_search.u_breakpoints    fakeram_256x64      2.284        0.226
u_curve_search.u_conductances   fakeram_256x64      2.282        0.172
u_hist_update.g_bank[0].u_bank  fakeregfile_64x64   4.438        0.362
u_hist_update.g_bank[1].u_bank  fakeregfile_64x64   4.438        0.369
u_hist_update.g_bank[2].u_bank  fakeregfile_64x64   4.437        0.361
u_hist_update.g_bank[3].u_bank  fakeregfile_64x64   4.436        0.364
u_lane_xbar.g_bank[0].u_bank    fakeregfile_128x64  4.471        1.464
u_lane_xbar.g_bank[1].u_bank    fakeregfile_128x64  4.474        1.489
u_lane_xbar.g_bank[2].u_bank    fakeregfile_128x64  4.463        1.415
u_lane_xbar.g_bank[3].u_bank    fakeregfile_128x64  4.471        1.557
u_sched_seq.u_sched             fakeram_256x128     2.376        1.366
all memories                    11 macros           42.568       9.145
fixed (power.macro_mw)          11 x 4 mW           44.000       44.000
==============================  ==================  ===========  ===========

Every unit's logic stays within 0.1 mW of release 2.0's, the register clock
tree falls from 4.645 to 4.523 mW, and the 19 memory clock buffers with their
gates from 0.237 to 0.054 mW (build/l4_lp_measure/power_units_2_0_2_2.rst
has every unit).

Both releases over the whole run and over whole time steps, on the same
window (6,198.025 to 22,198.025 ns, 12,800 clk_core cycles):

==================================  ===================  ===================
Power at SS, mode func              Release 2.2          Release 2.0
==================================  ===================  ===================
whole run, sign-off report          72.690 mW            106.427 mW
whole run, own run                  72.695 mW            106.427 mW
whole time steps, own run           78.163 mW            109.028 mW
memories' Liberty power, steps      12.102 mW            42.676 mW
energy over whole time steps        1,250.6 nJ           1,744.5 nJ
==================================  ===================  ===================

Over whole time steps release 2.2 draws 7.5% more than over the whole run,
against 2.4% for release 2.0, since its memories now cost little in the
idle cycles. The goal is judged on the whole run, release 2.0's basis, and
both figures meet it.

What is not measured
--------------------

Glitch power is left out, as in the sign-off. The memories' power is only
what their Liberty views and power.macro_mw state.

The combinational toggling of idle lanes, the crossbar and the history
arithmetic is given only as each unit's switching power, not as a share of
idle cycles, so operand isolation is not priced here.

For gated flip-flops the tables give the hold share over all cycles, which
counts the cycles in which the gate is off. How often they hold while their
gate is on is not separated.
