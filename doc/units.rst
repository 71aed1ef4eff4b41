Units and their connections
===========================

The engine is built from the units below. Each unit is one or more modules,
one module to a file under rtl/. This page gives the signals that pass
between the units, so that each unit can be written and checked on its own.
The external behaviour is in the interface document, whose rules bind every
unit.

All signals are in the clk_core domain unless the table says otherwise.
core_rst is the synchronous, active-high core reset, the output of a
three-flop sync_bit on rst_core_n. Every unit that has clock gates takes
test_enable, which the top drives from scan_en, and drives it into the
test enable of each of its clk_gate instances.

Units
-----

===================  ======================================================  ===========================
Unit                 Modules                                                 Owns
===================  ======================================================  ===========================
Link port            link_port, cdc_fifo, sync_bit                           the boundary registers,
                                                                             credits, both FIFOs, flush
Packet control       pkt_ctrl                                                decoder, registers, status
                                                                             replies, transmit arbitration
Issue engine         sched_seq, pivot_recip, fma_lane, fp_fma, lane_xbar,    slots, schedule memory,
                     sram_sched, sram_fact                                   lanes, broadcast buffer,
                                                                             factor banks
Curve search         curve_search, sram_curve                                segment registers, both
                                                                             curve memories
History update       hist_update, fp_fma, sram_hist                          the four history banks
Norton output        norton_out                                              NORTON packets
Top                  xfmr_engine, clk_gate                                   reset synchronizer, wiring
===================  ======================================================  ===========================

Slot configuration
------------------

Per-slot fields are packed with slot 0 in the least significant bits.

====================  =====  =============  ==============  ===================================================
Signal                Width  From           To              Meaning
====================  =====  =============  ==============  ===================================================
cfg_enable            4      pkt_ctrl       sched_seq       CONTROL slot enable
cfg_sched_base        32     pkt_ctrl       sched_seq       SLOT_CONFIG schedule start, 8 bits a slot
cfg_sat_mask          32     pkt_ctrl       sched_seq       SLOT_CONFIG saturable branches, 8 bits a slot
cfg_lin_mask          64     pkt_ctrl       sched_seq       SLOT_CONFIG linear records, 16 bits a slot
cfg_term_mask         24     pkt_ctrl       sched_seq       SLOT_CONFIG terminals, 6 bits a slot
act_sat_mask          32     sched_seq      curve, history  the masks latched when the slot started its step
act_lin_mask          64     sched_seq      history
act_term_mask         24     sched_seq      history
active_set            4      sched_seq      history,        each slot's active voltage set
                                            pkt_ctrl
step_tag              56     sched_seq      norton_out      tag of the VOLTAGE packet that started the step,
                                                            14 bits a slot
====================  =====  =============  ==============  ===================================================

Step control
------------

====================  =====  =============  ==============  ===================================================
Signal                Width  From           To              Meaning
====================  =====  =============  ==============  ===================================================
step_strobe           1      port           sched_seq       registered in sched_seq
volt_valid            1      pkt_ctrl       sched_seq       pulse: a VOLTAGE packet's three words are written
volt_slot             2      pkt_ctrl       sched_seq
volt_tag              14     pkt_ctrl       sched_seq
volt_writing          4      pkt_ctrl       sched_seq       the slot's VOLTAGE words are being written; it does
                                                            not start
slot_start            4      sched_seq      pkt_ctrl        the slot starts a step in this cycle
slot_busy             4      sched_seq      pkt_ctrl        slot not idle
volt_waiting          4      sched_seq      pkt_ctrl        a VOLTAGE packet waits for the slot's next start
strobe_pending        4      sched_seq      pkt_ctrl
hist_start            1      sched_seq      history         pulse: the slot's last solve is decided
hist_start_slot       2      sched_seq      history
history_done          1      history        norton_out      pulse: the slot's history and Norton values are
                                                            written
history_done_slot     2      history        norton_out
norton_done           1      norton_out     sched_seq       pulse: the slot's NORTON packet is in the FIFO;
                                                            the slot goes idle
norton_done_slot      2      norton_out     sched_seq
seg_changed           1      curve          sched_seq       pulse, at the compare: a segment of the slot moved
seg_changed_slot      2      curve          sched_seq
====================  =====  =============  ==============  ===================================================

Counters and flags
------------------

The counters sit where their events happen, and pkt_ctrl reads them for the
registers. Flags are one-cycle pulses that pkt_ctrl makes sticky.

====================  =====  =============  ===================================================
Signal                Width  From           Meaning
====================  =====  =============  ===================================================
cnt_steps             64     sched_seq      SLOT_STATUS steps, 16 bits a slot
cnt_nonconv           64     sched_seq      SLOT_STATUS steps not converged
cnt_late              64     sched_seq      SLOT_STATUS late packets
cnt_missed            64     sched_seq      SLOT_STATUS missed strobes
busy_cycles           48     sched_seq      BUSY_CYCLES
solves                32     sched_seq      SOLVES
holds                 32     sched_seq      HOLDS
flag_nan              1      lanes, recip,  NaN result or pivot
                             history
flag_inf              1      lanes,         infinite result
                             history
flag_zero_pivot       1      recip          zero pivot
flag_rule             1      sched_seq      a word broke a rule of the op format
step_not_converged    1      sched_seq      version 3: a slot's step ends not converged, in the
                                            cycle in which its count is added
====================  =====  =============  ===================================================

Version 3 (release 2.3.1) holds the not-converged bit of FLAGS in a spare
flip-flop of the top, u_spares.u_island_34.u_flop_a, because that release
is a metal-only fix of release 2.3. The flip-flop has only an inverted
output. pkt_ctrl computes its next state and both read terms in
nonconv_flag (u_pkt_ctrl.u_nonconv_flag), which takes step_not_converged,
the FLAGS write decode, write data bit 5, core_rst and the whole word
address, and xfmr_engine connects the flip-flop's data input and output
through u_spares. The two read terms are bit 5 at address 0x03 and bit 16,
the low bit of the version, at address 0x00.

Issue engine and the other units
--------------------------------

The issue engine drives captures and history reads at fixed stages of its
pipeline, and the curve search drives the restamp and the hold. In a held
cycle the issue engine drives no capture and keeps its history read address.

====================  =====  =============  ==============  ===================================================
Signal                Width  From           To              Meaning
====================  =====  =============  ==============  ===================================================
cap_valid             1      issue engine   curve, history  a capture op's result, in its cycle 9
cap_slot              2
cap_index             7                                     {dest, dsel} of the op
cap_value             32
lane_hist_rd_valid    1      issue engine   history         an op's history read, in its cycle 3; always
                                                            served
lane_hist_rd_slot     2
lane_hist_rd_word     6                                     as in the op; words 0 to 2 mean the active set
lane_hist_rd_data     64     history        issue engine    the word, in cycle 4
hold                  1      curve          issue engine    the issue pipeline holds in this cycle
restamp_valid         1      curve          issue engine    write this word into a factor bank in this cycle;
                                                            always together with hold
restamp_bank          2
restamp_word          7                                     physical word, 32s + 28 + b/4
restamp_data          64
====================  =====  =============  ==============  ===================================================

Memory access for the host
--------------------------

pkt_ctrl reaches every memory and the SEGMENTS registers through one request
port. It keeps host_req and the request's fields steady until the owner
answers with a one-cycle ack, which carries the read data. An owner serves a
request in a cycle in which its own logic leaves the memory free, and never
delays its own logic for it. pkt_ctrl also writes the VOLTAGE words through
this port, once the whole packet is held in its reply buffer.

====================  =====  =============  ===================================================
Signal                Width  From           Meaning
====================  =====  =============  ===================================================
host_req              1      pkt_ctrl
host_we               1      pkt_ctrl
host_target           3      pkt_ctrl       0 curve breakpoints, 1 segment conductances,
                                            2 history bank, 3 factor bank, 4 schedule,
                                            5 SEGMENTS
host_index            2      pkt_ctrl       slot (2, 5) or bank (3)
host_addr             9      pkt_ctrl       word; for the schedule, the 64-bit half (0 to 511)
host_wdata            64     pkt_ctrl
host_ack_curve        1      curve          targets 0, 1 and 5
host_rdata_curve      64
host_ack_hist         1      history        target 2
host_rdata_hist       64
host_ack_fact         1      issue engine   target 3
host_rdata_fact       64
host_ack_sched        1      issue engine   target 4
host_rdata_sched      64
====================  =====  =============  ===================================================

Transmit FIFO
-------------

A writer starts a packet only when tx_space is at least the packet's length,
and then writes all of it in consecutive cycles, marking the last flit. The
FIFO shows a packet to the link side only once its last flit is written.
pkt_ctrl writes STATUS packets and grants the port to norton_out for NORTON
packets.

====================  =====  =============  ===================================================
Signal                Width  From           Meaning
====================  =====  =============  ===================================================
tx_space              5      link_port      free entries, 0 to 16
tx_valid              1      pkt_ctrl       write a flit
tx_flit               64     pkt_ctrl
tx_last               1      pkt_ctrl       the packet's last flit
norton_req            1      norton_out     a NORTON packet (7 flits) is ready
norton_grant          1      pkt_ctrl       pulse: norton_out writes its packet from the next
                                            cycle on; tx_space was 7 or more
norton_tx_valid       1      norton_out
norton_tx_flit        64     norton_out
norton_tx_last        1      norton_out
norton_rd_valid       1      norton_out     read a word of a slot's history bank
norton_rd_slot        2      norton_out
norton_rd_word        6      norton_out
norton_rd_data        64     history        the word, one cycle later
====================  =====  =============  ===================================================

Receive FIFO
------------

====================  =====  =============  ===================================================
Signal                Width  From           Meaning
====================  =====  =============  ===================================================
rx_valid              1      link_port      an entry is at the head
rx_sop                1      link_port      it starts a packet
rx_flit               64     link_port
rx_ready              1      pkt_ctrl       pop the head in this cycle
rx_flushed            1      link_port      pulse: the FIFO was flushed by a link reset
====================  =====  =============  ===================================================

Memory wrappers
---------------

Each wrapper instantiates one kit macro and nothing else. The register-file
wrappers tie both macro clocks to clk.

===========  ======================  ======================================================
Wrapper      Macro                   Ports
===========  ======================  ======================================================
sram_curve   fakeram_256x64          clk, ce, we, addr[7:0], wdata[63:0], rdata[63:0]
sram_sched   fakeram_256x128         clk, ce, we, addr[7:0], wdata[127:0], rdata[127:0]
sram_hist    fakeregfile_64x64       clk, ren, raddr[5:0], rdata[63:0], wen, waddr[5:0],
                                     wdata[63:0], wmask[63:0]
sram_fact    fakeregfile_128x64      clk, ren, raddr[6:0], rdata[63:0], wen, waddr[6:0],
                                     wdata[63:0], wmask[63:0]
===========  ======================  ======================================================

The project's own models of the four macros sit in models/. A read returns
the word in the cycle after the clock edge that samples the address, and
keeps it until the next read. A read of the word that is written on the same
edge returns the old word. Nothing in the design relies on that case.

Shared modules
--------------

fp_fma has the ports clk, enable, a, b, c (32 bits each), neg_product,
neg_addend, and the outputs result (32 bits), flag_nan and flag_inf. Its
latency is four enabled cycles: the inputs of an enabled cycle appear at the
outputs after the fourth enabled edge that follows. enable low holds every
stage.

sync_bit has the parameter STAGES (3) and the ports clk, d and q, with no
reset.

clk_gate has the ports clk, enable, test_enable and gated_clk, and holds the
kit's integrated clock gate.
