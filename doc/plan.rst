Transformer engine plan
=======================

The transformer engine (``xfmr_engine``) is one tile of a real-time
power-system simulator chip. It holds the magnetic models of up to four
three-phase transformers, one in each of its four slots. In each time step of
2 us (1,600 cycles of clk_core) a network solver sends it the winding terminal
voltages of each transformer, and the engine returns a Norton equivalent for
each winding terminal. The tile is built in ASAP7 with three FMA lanes from
about 66,000 standard cells, all of them from the approved cell list, and 11
SRAM macros. clk_core runs at 800 MHz and clk_link at 1.0 GHz.

The design is one flat hardened level with no partitions. The timing that the
sign-off command reports is therefore the flat timing of the tile, and no
timing or IR-drop budget is shared out between levels inside it.

The ports, packets, registers, memory maps and op format are specified in the
interface specification, and the signals between the units in the unit
connections. This plan gives the design behind them and derives its main sizes
and margins. Figures that rest on an estimate are marked as such, and the
section Open figures lists what settles them.

Model
-----

Each transformer is a duality-derived saturable-core model. The legs, yokes
and leakage paths of the core map by duality to inductors, which ideal
transformers couple to the windings. The legs and yokes saturate, and each of
them follows a piecewise-linear curve. The linear part of the nodal matrix,
with the ideal transformers referred into it, is prepared by the schedule
compiler and written into the factor banks, so the engine itself works on a
network of conductances and current sources with up to 16 nodes and six
winding terminals.

Trapezoidal integration turns each inductive branch into a conductance G in
parallel with a history current source J. For a linear branch of inductance L
and a time step dt, G = dt/(2L), and after each step the branch is updated as

.. code-block:: text

   i     = G v + J
   J_new = G v + i

A saturable branch is integrated in flux. Fluxes are held in volts and scaled
by 2/dt, so the trapezoidal rule becomes an addition:

.. code-block:: text

   flux          = flux_term + v
   flux_term_new = 2 flux - flux_term

On segment k of its curve the branch current is i = G(k) flux + h(k), where
G(k) is the segment conductance and h(k) its history offset, both in the same
scaled units. In the nodal equations the branch is G(k) in parallel with the
source J = G(k) flux_term + h(k). The assembly at the start of each solve forms
that source from the flux term and the segment word, so the source always
belongs to the segment that the conductance came from.

The engine solves Y x = b for the node voltages x by sparse LU on an
elimination schedule that the compiler stores in the schedule memory. The
right-hand side is carried as an extra column of Y, so the forward
substitution is finished when the factorization ends. Each row of U is stored
already multiplied by its pivot reciprocal, so a term of the backward
substitution costs one FMA. The pivot reciprocal is a correctly rounded
division. The schedule ends with capture ops that form the flux of each
saturable branch.

The curve search compares each flux with the breakpoints of the branch's
current segment and moves the segment down or up by one. When a segment
moves, the curve search rewrites the branch's conductance and offset in the
factor banks (the restamp), and the slot solves again. A step has at most
four solves. If a segment still moves in the fourth solve, the slot keeps the
fourth solution and the step counts as not converged.

After the last solve the history unit updates the branches by the rules
above, working on the values that the capture ops put on the write bus. The
Norton equivalent of terminal k is its terminal conductance g(k) in parallel
with the current source

.. code-block:: text

   I(k) = -g(k) x(k)

where x(k) is the captured node voltage of the terminal. The order of the
update and the arithmetic rules are given in the interface specification,
sections History update and Norton stage, and Arithmetic.

Step sequence
-------------

A slot starts a step when it is enabled and idle, its VOLTAGE packet has
arrived and a strobe is pending for it. It then switches to the voltage set
that the packet wrote. Each slot has two voltage sets, so you can send the
VOLTAGE packet of the next step while the slot is still solving. A step of one
slot runs as follows:

1. The first words of the schedule assemble the matrix (the linear part plus
   the branch conductances) and the right-hand side (the history sources and
   the terminal voltages, read from the slot's history bank).
2. The schedule factors and solves the matrix and ends with the capture ops
   of the saturable branches.
3. The curve search checks each flux as it appears on the write bus and
   restamps each branch whose segment moved.
4. The slot waits 18 cycles after its last word. If a segment moved and the
   slot has solved fewer than four times, it runs the schedule again from the
   assembly.
5. The history unit updates the slot's histories, the Norton output writes
   the NORTON packet into the transmit FIFO, and the slot goes idle.

The sequencer issues one schedule word a cycle. Among the slots whose next
word is due it takes the slot with the lowest sum of its words issued in the
step and 16 times its slot number (SLOT_STAGGER), and the lowest slot among
equals. Each slot therefore runs about 16 words ahead of the next one and no
further. No slot is left with most of its solves to run alone, as under a
fixed priority, and the offset keeps the 18-cycle end waits of the slots and
their history work apart in time, so that other slots issue while one waits.
Only the last slot's end wait, history update and NORTON packet are exposed at
the end of the step.

The table shows a step of the sustained workload (four slots, four solves
each, 89 schedule words a solve at three lanes). The cycles count from the
strobe edge and come from the cycle estimate of the reference model, which
matched the RTL to the cycle in the workload run.

====  ==========  ==================  ==================  ==================
Slot  First word  Last word, solve 4  NORTON packet       NORTON packet at
                                      written             the link partner
====  ==========  ==================  ==================  ==================
0     2           1,358               1,443               1,454
1     3           1,405               1,490               1,501
2     37          1,452               1,537               1,548
3     92          1,503               1,588               1,599
====  ==========  ==================  ==================  ==================

VOLTAGE packets of the next step can arrive at any time and go into the set
that each slot does not use.

Units
-----

The cell counts include flip-flops and count the tile at LANES = 3. They come
from a trial synthesis that kept the unit boundaries, and the cells that it
left at the boundaries are counted with the top. The signals between the
units are listed in the unit connections.

=================  ==============================  ==============================================  ============
Unit               Modules                         Function                                        Cells
=================  ==============================  ==============================================  ============
Link port          link_port, cdc_fifo, sync_bit   boundary registers, credits, two 16-entry       8,800
                                                   asynchronous FIFOs, flush handshake
Packet control     pkt_ctrl                        packet decoder, registers, status replies,      5,400
                                                   transmit arbitration
Sequencer          sched_seq, pivot_recip,         slots and issue choice, word fetch and          9,700
                   sram_sched                      fan-out, broadcast buffer, pivot division
FMA lanes          fma_lane, fp_fma                FP32 FMA with per-slot lane registers,          3 x 8,000
                                                   one per lane
Crossbar           lane_xbar, sram_fact            lanes to factor banks and history banks,        4,700
                                                   read and write
Curve search       curve_search, sram_curve        segment registers, compare and select,          1,700
                                                   restamp
History update     hist_update, fp_fma, sram_hist  history and Norton arithmetic on its own FMA     7,500
Norton output      norton_out                      NORTON packets                                  1,000
Top                xfmr_engine, clk_gate           reset synchronizer, logic at the unit           3,100
                                                   boundaries
Synthesis total                                                                                    65,800
Hold buffers                                       hold repair on the SRAM inputs (estimate)       3,500
Total                                                                                              about 69,000
=================  ==============================  ==============================================  ============

LANES is set to 3 because its synthesis comes nearest the 50,000-cell
estimate: the flat trial synthesis gave 65,850 cells at LANES = 3 and 75,699
at LANES = 4. At three lanes the compiler leaves op 3 of each word empty. A
fifth lane would have no operands, because the schedule word holds four ops
and the four factor banks give one read each, so LANES is 3 or 4.

All arithmetic is FP32 with one rounding per FMA, and a single ``fp_fma``
module (four stages) serves the lanes and the history unit. The curve search
has no FMA, because the flux is formed by a lane in the capture op. The pivot
division takes 8 cycles and is correctly rounded, so the reference model gets
the same reciprocal from an ordinary FP32 division.

Memories
--------

Every macro sits behind a wrapper that instantiates it and nothing else.
Simulation uses the project's own models of the four macro types, whose read
behaviour is given in the unit connections, section Memory wrappers.

===================  ====================  =====  ===========  ===================================================
Memory               Macro                 Count  Wrapper      Contents
===================  ====================  =====  ===========  ===================================================
Curve breakpoints    fakeram_256x64        1      sram_curve   lower and upper flux of each segment
Segment conductance  fakeram_256x64        1      sram_curve   conductance and history offset of each segment
History banks        fakeregfile_64x64     4      sram_hist    one per slot: voltage sets, terminal values,
                                                               16 branch records
Factor banks         fakeregfile_128x64    4      sram_fact    32 words of each slot in each bank: matrix,
                                                               factors, conductance words, reciprocals
Schedule             fakeram_256x128       1      sram_sched   words of four ops, shared by slots with the
                                                               same topology
===================  ====================  =====  ===========  ===================================================

A slot has at most 8 saturable branches of 8 segments each, at fixed curve
addresses, and 16 history records. The maps of all memories are in the
interface specification, sections Address map and Memories.

Issue pipeline
--------------

A word moves through the issue pipeline in fixed cycles. The figures are
parameters of the RTL package, which the schedule compiler reads.

=====  =====================================================================
Cycle  Stage
=====  =====================================================================
0      slot select, schedule address
1      schedule memory read (218 ps access)
2      word fan-out, registered next to each pair of lanes
3      bank read address, register read
4      bank data through the crossbar
5-8    FMA
9      write through the crossbar, write bus seen by the curve search, the
       history unit and the pivot division
=====  =====================================================================

The RTL has no dependency interlock. Instead, the schedule keeps the issue
distances given in the interface specification, section Timing of the issue
pipeline (2 to the slot's next word, 5 to a consumer of a result and 13 to a
consumer of a reciprocal), and each word carries the distance to the slot's
next word so that the sequencer knows it before the next word is read.

The distances come from forwarding. A consumer issued 5 cycles after its
producer takes its operand in cycle 9 of the producer, from the write bus. At
distance 6 its bank read falls in the producer's write cycle and returns the
old word, so the result is also forwarded from a copy of the write bus one
cycle older. From distance 7 on, the bank or register holds the result. The
forwarding matches slot and address, so it holds whatever other slots issue
in between. The pivot division takes its input from the write bus in cycle 9
and delivers the reciprocal 8 cycles later, which a consumer issued 13 cycles
after the pivot's op reads in its cycle 4. The reciprocals are kept in two
registers per slot, selected by the pivot flag, so a new pivot does not
overwrite a reciprocal that is still being read.

A restamp takes the write port of a factor bank. In that cycle the whole
issue pipeline holds: nothing issues, each op in flight keeps its place (the
lanes hold through their clock gates and the FMA enable), the pivot division
holds, and nothing is written or captured. Issue distances count only cycles
that are not held. At most one capture happens in a cycle, so two restamps
cannot fall due together.

Curve loop
----------

The block requirements allow at most 14 cycles from a solved branch voltage
to its restamped conductance in the factor banks, and one cycle for the
compare and segment select after the registered SRAM read. As built, the loop
takes 12 cycles. The table counts from the cycle in which the branch voltage
is on the write bus, with the capture op issued at the least distance of 5.

=====  ======================================================================
Cycle  Step
=====  ======================================================================
0      the branch voltage is on the write bus and is forwarded to the capture
       op, whose bank operand is the flux term from the history bank
1-4    the lane forms flux = flux term + branch voltage
5      the flux is on the write bus, and the curve search takes it
6      the breakpoint memory reads the branch's current segment
7      the breakpoints are registered
8      compare and select the segment below, the same or above
9      the hold is decided, and the conductance memory reads the new segment
10     the hold is registered, and the conductance word is registered
11     the hold fans out, and the word crosses to the factor banks
12     restamp write, with the issue pipeline held
=====  ======================================================================

Two cycles remain for a register stage that placement may need on the way
across the floorplan. The 18 cycles that a slot waits after its last word
cover the worst case, a capture op in the last word, whose compare falls 12
cycles and whose restamp 16 cycles after that word issued. The next assembly
therefore reads the new conductance word.

Clocks and resets
-----------------

The two clocks are asynchronous to each other. Both enter as ports, and each
has a separate tree.

=========  ==========  =============================================  ==========  =================================
Clock      Period      Sinks                                          Pin edge    Tree
=========  ==========  =============================================  ==========  =================================
clk_core   1.25 ns     about 11,000 flip-flops, 19 macro clock pins   south       about 30 ps skew and 300 ps
                                                                                  insertion at SS
clk_link   1.0 ns      about 1,500 flip-flops                         west        short, near the west edge
=========  ==========  =============================================  ==========  =================================

The macro clock pins hang on the register tree of clk_core. The trunks of
clk_core are routed with double spacing.

The design runs in two modes, and timing is checked at SS (0.63 V, 100 C, with
OCV) for setup and at SS and FF for hold. Setup uncertainty is 3% of each
period and hold uncertainty is 10 ps.

=====  =========  ==============================  ========================
Mode   test_mode  scan_en                         Clocks
=====  =========  ==============================  ========================
func   0          0                               800 MHz and 1.0 GHz
shift  1          1 in shift, 0 in capture        both at 100 MHz
=====  =========  ==============================  ========================

Of the two test signals, only scan_en changes while a test runs. test_mode is
set before the test starts and held until it ends, so both modes hold it by
case analysis. scan_en falls after the last shift cycle, stays low for the
capture cycle and rises again for the next shift, so it must reach every SE
pin and every clock gate's test enable within one shift cycle and must not
race the capture edge. Shift mode therefore times it as a data input of both
shift clocks, with 40% of the 10 ns period (4 ns) outside the tile and a
minimum delay of 0, counted from the mean clock arrival like the other port
budgets. Its setup then covers the tree's latest arrival and its hold the
earliest one. Functional mode holds scan_en at 0 by case analysis, since it
never changes while the tile runs its function. The flow repairs hold in both
modes, so the tree gets the delay that its hold needs. The tree's arrival,
slack and slew are recorded in Scan enable timing.

The approved list has no flip-flop with asynchronous set or reset, so both
resets act synchronously. Each reset input passes a three-flop ``sync_bit`` in
the domain of its clock, and a reset takes effect only while its clock runs. Control
registers are reset, and data registers are not. The minimum reset length,
the release skew between the two ends of a link, the delay of the first
credit and the outcome of each reset alone and of both together are given in
the interface specification, section Resets.

The 64 ns minimum length is about twice what the flush needs. Each
synchronizer crossing in the table counts one extra cycle of the receiving
clock for the phase between the clocks.

======================================================  =========
Part                                                    Time
======================================================  =========
rst_link_n synchronizer, 3 link cycles                  3 ns
flush request into the core, 4 core cycles              5 ns
core reaches a packet boundary, up to 16 core cycles    20 ns
acknowledgement back, 4 link cycles                     4 ns
Total                                                   32 ns
======================================================  =========

The first credit after a link reset leaves 32 link cycles after the receiver
leaves reset. The two ends leave reset at most 16 ns apart, so the credit
reaches a sender that has been out of reset for at least 16 ns and counts it.

The table lists the asynchronous paths of the design:

=======================  ===================  ===============================================
Crossing                 Synchronizer         Constraint
=======================  ===================  ===============================================
FIFO pointers            Gray code, sync_bit  max delay of one clk_link period, so that at most
                                              one pointer bit is in flight, and no hold check
flush handshake          sync_bit             max delay of one clk_link period, and no hold
                                              check
reset inputs             sync_bit             false path to the first stage, because the inputs
                                              are asynchronous
=======================  ===================  ===============================================

Clock gating and scan
---------------------

Clock gates sit on each lane's pipeline, on the history, curve and Norton
units and on the configuration registers. Each is an ICG cell (ICGx1 or
larger) behind the ``clk_gate`` wrapper, and its test enable is driven from
scan_en, so gated registers shift like the others.

The design is full scan with SDFH flip-flops. They are swapped in after the
floorplan and stitched by location after a first global placement. The
approved list has no lockup latch, so each of the 16 chains stays inside one
clock domain, and the chains are balanced to within 10% inside each domain.

==========  ======================  ======  ============
Domain      Flip-flops (estimate)   Chains  Length
==========  ======================  ======  ============
clk_core    11,000                  14      about 790
clk_link    1,500                   2       about 750
==========  ======================  ======  ============

SDFH has only an inverted output, so each chain inverts at each stage. The
scan shift simulation allows for this when it compares the pattern that comes
out of scan_out with the one shifted in. While test_mode is 1, link_tx_valid
and link_rx_credit are held at 0.

Cells and threshold voltage
---------------------------

A script derives the approved list at build time from the RVT, LVT and SLVT
libraries of the kit (families AO, OA, INVBUF, SEQ and SIMPLE). It removes:

- each logic cell whose drive is below x1 (the ``xp`` sizes)
- each AOI or OAI with three transistors in series in either network (AOI211,
  AOI221, AOI222 and those with a three-input group)
- each flip-flop with asynchronous set or reset
- each latch that is not an integrated clock gate

Tap, filler and decap cells are outside the rule. Multi-bit flip-flop views
that have no layout in the kit are not listed. Each stage of the flow marks
the cells outside the list as dont_use, the clock tree and all repair
included, and a script fails on any banned instance in the routed netlist.

LVT is the base flavor and RVT stays in the list. SLVT is used only where
repair needs it, and a script fails when SLVT cells exceed 25% of the logic
instances (taps, fillers, decaps and macros are not counted). The HB delay
cells are xp67 and therefore banned, so hold repair uses chains of BUFx2. The
SRAMs need 50 ps of hold at the fast corner, which takes about 2,000 to 3,500
buffers on their 1,430 address, data and control pins. Those buffers also
add 50 to 100 ps to each SRAM input path at the slow corner, so each such
path starts at a flip-flop placed next to the macro.

Floorplan
---------

The core is 212.544 um wide and 140.4 um high, the frozen outline derived
below. The outline snaps to the row height of 0.27 um and the site width of
0.054 um. Data comes
in at the west edge, runs through the core and goes back out at the west
edge, and the macros are placed along that flow.

Each macro keeps its M4 pins on a vertical edge (R0 for pins facing west, MY
for pins facing east) and has a 2 um halo and a channel of at least 6 um on
its pin side.

===================  ===========  ===========  ======================================================
Memory               Size (um)    Orientation  Place
===================  ===========  ===========  ======================================================
History banks (4)    8.36 x 28.0  MY           north-west corner, two columns of two, about 64 um
                                               high with halos, 6 um channel between the columns,
                                               facing hist_update and curve_search
Curve memories (2)   16.72 x 42   MY           one above the other (about 88 um), west of the
                                               factor block, next to curve_search
Factor banks (4)     8.36 x 33.6  R0 and MY    two back-to-back pairs at the middle of the core,
                                               one on the south edge and one on the north edge,
                                               the west banks facing west and the east banks
                                               facing east, towards the lanes
Schedule             16.72 x 84   R0           east edge, facing the sequencer and the pivot
                                               division
===================  ===========  ===========  ======================================================

The factor pairs stand at the core edges, so that the band between them
keeps every routing layer for the nets that cross the core from east to west
(Global and detailed routing, section Routing margin over the factor banks). The
crossbar sits around and between the pairs, and the three lanes fill the
space on both sides, where the placer puts them from their connections to the
banks; the placer also places each lane's own copy of the fan-out registers
beside its lane. The link port, its FIFOs, pkt_ctrl and
norton_out sit at the west edge below the history banks. The floorplan script
finds the macros by master name and places them by these rules. The placement
is judged by congestion, the length of the fan-out and broadcast nets, and
the slack of the curve loop.

Pins
~~~~

=====  ========================================================  ============  ==================
Edge   Pins                                                      Layers        Span
=====  ========================================================  ============  ==================
west   clk_link and the link ports (133 pins)                    M4            about 37 to 75 um
                                                                               from the south edge
south  clk_core, step_strobe, rst_core_n, rst_link_n,            M5            middle of the edge
       test_mode, scan_en, scan_in, scan_out (38 pins)
=====  ========================================================  ============  ==================

The link pins stay below the history banks, which take the top 64 um of the
west edge. They stand 0.096 um apart (two M4 tracks) in groups by bus, with
short gaps between the groups. The south pins are on M5 at the same pitch.
The scan pins of the two clk_link chains sit at the west end of the south
group.

Power grid
~~~~~~~~~~

The block's VDD and VSS pins are on M8 and M9. Signals are routed on M2 to
M7, and M1 holds only the cells' own pins and rails.

=====  ===========  ==========================================================
Layer  Direction    Use
=====  ===========  ==========================================================
M1-M2  horizontal   cell rails
M5     vertical     straps across the core at 4.32 um, and three to six pairs
                    over each macro to reach its M4 power pins
M6     horizontal   straps at 5.4 um, which feed the M5 straps over the macros
M7     vertical     straps at 10.8 um
M8     horizontal   top grid and pins, 10.8 um
M9     vertical     top grid and pins, 10.8 um
=====  ===========  ==========================================================

M8 and M9 carry no signals, so their pitch is set by the drop alone. At 21.6
um the northern history banks hung off one M8 pair and dropped 5.7%.

The factor banks block M1 to M4, so M6 is the only horizontal layer over the
factor block. The channel of 16 um between its two pairs carries the
east-west nets on M2, M4 and M6, since at a 4 um gap M6 over the block
overflowed in global routing.

Budgets
-------

Area and outline
~~~~~~~~~~~~~~~~

===========================  ============  ============  ============
Item                         Count         Area each     Area (um2)
===========================  ============  ============  ============
Scan flip-flops (SDFHx1)     12,500        0.3645        4,556
Other logic cells            42,000        about 0.1     4,200
Hold buffers (BUFx2)         3,500         0.0729        255
Tap cells                    about 5,800   0.0292        170
Sum                                                      9,181
Carried in the plan                                      9,500
===========================  ============  ============  ============

The plan carries 9,500 um2, which leaves about 320 um2 (3%) over the sum. The
figure was set while the curve search still had a separate FMA, and the
difference is kept as margin until the trial synthesis gives the real count.

==================  ============  =====  ============
Macro               Size (um)     Count  Area (um2)
==================  ============  =====  ============
fakeram_256x64      16.72 x 42.0  2      1,404
fakeram_256x128     16.72 x 84.0  1      1,404
fakeregfile_64x64   8.36 x 28.0   4      936
fakeregfile_128x64  8.36 x 33.6   4      1,124
Total                             11     4,869
==================  ============  =====  ============

Utilization counts the cells with taps and the macros, without fillers and
decaps, over the core area. At 56% the core needs (9,500 + 4,869) / 0.56 =
25,659 um2. At an aspect ratio of 3:2 that gives a width of 196 um and a
height of 131 um (25,676 um2). A project script measures utilization
on the routed design.

Frozen outline
~~~~~~~~~~~~~~

The routed design of commit c1e0d0d, the first full pass of the frozen RTL,
with the first power grid and a core sized from synthesis, held
11,960 um2 of cells and taps and 4,869 um2 of macros, 60.3% of its core of
205.2 x 136.08 um. Repair, the clock trees and the hold buffers had added
about 11% to the synthesized cell area. At 56% that design needs
(11,960 + 4,869) / 0.56 = 30,052 um2, which at 3:2 is 212.3 um by 141.5 um.
Rounded to whole sites and M5 tracks in width (0.432 um) and to whole rows
and M4 tracks in height (2.16 um), the frozen outline is:

=====================  ======================
Figure                 Value
=====================  ======================
core                   212.544 x 140.400 um
die                    216.864 x 144.720 um
aspect                 1.514
utilization at freeze  56.4%
=====================  ======================

The flow takes the outline from the settings (CORE_WIDTH and CORE_HEIGHT)
and no longer sizes the core from the synthesized netlist.

Throughput
~~~~~~~~~~

The sign-off limits hold the throughput as 384 lane cycles a solve, which is
128 cycles at three lanes (96 at four). BUSY_CYCLES counts the cycles in which
any slot is not idle, and SOLVES the solves. In the sustained workload a step
has 16 solves, so it may be busy for at most 16 x 128 = 2,048 cycles. Each
issued word takes one cycle and each restamp hold one more, so the schedule
gets what remains after the fixed costs. The schedule compiler derives the
budget for each model, and the table gives it for the transformer model.

======================================================  ============
Item                                                    Cycles
======================================================  ============
Step budget, 16 solves at 128                           2,048
Restamp holds, one per re-solve                         12
Start of the step to the first word                     2
End wait of the last slot's last solve                  18
History and Norton work of the last slot                67
Left for schedule words                                 1,949
Word budget per schedule, 1,949 / 16                    121
======================================================  ============

The offset between the slots lets other slots issue during each end wait, so
only the last one is exposed. The history line counts two cycles for each of
the 18 records and terminals of the transformer model, 12 cycles to start and
end the history program and 19 for the NORTON packet. The hold line counts the
least number of holds, one in each of the first three solves of each slot.
The workload has about 24 holds a step (196 in 8 steps), and the measured
figures below include them.

The word budget holds only while a slot's dependencies let it issue at its
share of the issue rate, so the critical path of a solve must also fit the
share of one slot, 4 x 128 = 512 cycles. When you compile a model, the
schedule compiler reports the op count, the word count, the critical path and
the word budget, and it fails a schedule that exceeds a limit. The transformer
model at three lanes gives:

==========================================================  ==================
Figure                                                      Value
==========================================================  ==================
Ops a solve                                                 225
Words a solve (budget 121)                                  89
Critical path, first word to the solve decision             242 cycles
Dependency chain without resource limits                    151 cycles
Four slots of four solves without restamps (estimate)       1,563 cycles
Workload on the RTL, BUSY_CYCLES / SOLVES                   12,692 / 128 =
                                                            99.16 cycles
Workload on the RTL, latest NORTON packet after its strobe  1,599 cycles
==========================================================  ==================

The workload takes about 297 lane cycles a solve, against 384. SLOT_STAGGER is 16
because that offset gave the shortest workload step of those tried. The
estimate and the RTL agreed to the cycle for each of them:

============  =====  =====================  ===============  ===============
SLOT_STAGGER  Words  Four slots without     Workload cycles  Latest NORTON
                     restamps (estimate)    a solve (RTL)    packet (RTL)
============  =====  =====================  ===============  ===============
0             88     1,726                  109.34           1,762
8             89     1,609                  102.00           1,644
16            89     1,563                  99.16            1,599
24            89     1,567                  99.41            1,603
32            88     1,578                  100.09           1,614
============  =====  =====================  ===============  ===============

At three lanes the tile serves three quarters of the four-lane load, so the
workload's strobes come ceil(1,600 x 4 / 3) = 2,134 cycles apart, and the
deadline is the same 2,134 cycles. With strobes 1,600 cycles apart, the
estimate brings the latest NORTON packet in at 1,599 cycles, with no margin
left. At 2,134 it arrives 535 cycles before the deadline.

Power and IR drop
~~~~~~~~~~~~~~~~~

===================================================  ============
Item                                                 Power
===================================================  ============
SRAM clocks                                          41 mW
SRAMs at 4 mW each for the IR limit                  44 mW
Logic (estimate)                                     35 mW
Total                                                about 120 mW
===================================================  ============

The SRAM Liberty charges 1.345 pJ on each edge of a clock pin, so 19 clock
pins at 800 MHz and two edges a cycle draw 41 mW.

At the slow corner's 0.63 V, 120 mW is about 190 mA. The limit of 3% per rail
is 18.9 mV, so the grid must hold an effective resistance of 0.1 ohm from the
M9 pins to the farthest rail, on each of VDD and VSS. A 1R1W register file
draws about 12 mA through its M4 pins, which is why each macro gets several
M5 straps of its own, fed by the M6 straps at 5.4 um. The IR drop is judged at
the slow corner, with the block's M9 straps as the feed.

Port timing
~~~~~~~~~~~

The link ports face a neighbor tile across a channel (a BUFx4_ASAP7_75t_R
driver and a 10 fF load). Each link port is registered at the boundary in the
clk_link domain.

=======================  ==========  =======  ===========  ==============
Path                     Period      Outside  Uncertainty  Inside the tile
=======================  ==========  =======  ===========  ==============
link input to register   1,000 ps    450 ps   30 ps        520 ps
link register to output  1,000 ps    450 ps   30 ps        520 ps
step_strobe to register  1,250 ps    625 ps   37.5 ps      587 ps
=======================  ==========  =======  ===========  ==============

About 520 ps is left inside the tile for each link path, so each boundary
register is placed next to its pin, with at most a short buffer chain
between them. The
output path also carries the insertion delay of clk_link, which is why that
tree is kept short and near the west edge.

Release 1.1
-----------

Release 1.1 counts step overruns: a strobe edge that finds its slot enabled,
not idle and with no strobe pending (interface specification, Step overruns).
The change came after release 1.0 was signed off, so it is built as a
functional ECO on the release 1.0 layout, and the release 1.0 design stays
as it is. rtl/, tb/, model/, the constraints and the flow's stage scripts
still rebuild the release 1.0 database, and ``make signoff`` still judges it.

The new unit ``overrun_count`` sits in the packet controller as
u_pkt_ctrl.u_overrun_count. It holds four 16-bit counters and the overrun
flag, 65 flip-flops, and returns its registers on the register read value,
which is 0 at every other address, so the packet controller ORs it into bits
15:0 of the read value. The sequencer exports its strobe edge, and the ID
register gives version 2. The RTL, model and testbench changes are patches in
eco/, which ``make eco_src`` applies to a copy of the sources under
build/eco/src.

=================  ============  =============  ===================================
Synthesis          Instances     Flip-flops     Area (cells and macros)
=================  ============  =============  ===================================
release 1.0 RTL    66,032        14,744         14,475.9 um2
patched RTL        65,191        14,809         14,496.3 um2
=================  ============  =============  ===================================

The whole synthesis of the patched RTL is the ECO's equivalence reference.
It has 65 more flip-flops and 20.4 um2 more area, and fewer instances because
the whole design is synthesized again. Routed, release 1.0 fills 56.6% of the
core, and the floorplan check allows 57.0%, which leaves about 130 um2 for
the ECO's cells.

The ECO is a sequence of stages on the release 1.0 routed database, each in a
script of flow/ that saves a database under build/eco:

=============  ==================================================================
Stage          Work
=============  ==================================================================
eco_netlist    synthesizes overrun_count alone onto the approved cells, finds the
               release 1.0 nets of its inputs and of the read value by random
               simulation of both netlists, and splices the cells into a copy of
               the database; the equivalence checker then proves the patched netlist equal to the
               patched RTL, with scan_en at 0 and scan_out taken off both sides
eco_place      swaps the new flip-flops for scan flip-flops and places every new
               cell in free sites near its connections, taking out filler and
               moving no other cell
eco_scan       stitches the new flip-flops into the clk_core chains, keeping
               their lengths within one of each other
eco_clock      gives the new flip-flops leaf buffers of their own, fed from the
               net above the nearest existing leaf buffer
eco_route      routes the new and changed nets, repairs the new paths with new
               cells only, and checks the wires
eco_final      fills the rows again, extracts, times both modes at both corners
               and compares the layout with release 1.0
=============  ==================================================================

The read value is spliced where it enters the fifteen reply word registers,
by one gate a bit, and the version by a decode of address 0 on bits 16 and
17. The ECO's sign-off configuration (xfmr_engine-eco) includes the same
locked limits, takes the whole synthesis of the patched RTL as its reference,
and holds a frozen table from the release 1.0 final layout: pins, pin order,
outline and placement, filler excepted. Its own goals, set before the first
ECO run, are that no release 1.0 cell moves and that at most 2% of the
release 1.0 nets (1,607 of 80,356) get new wires.

Release 2.0
-----------

Release 2.0 is a four-lane derivative of release 1.1, with the same function,
ports, pin edges, clocks, modes, budgets, metal stack and approved cells, and
its own outline and layout. Releases 1.0 and 1.1 have three lanes, the count
whose trial synthesis came nearest the size estimate, and their throughput
limit scales to 128 cycles a solve. Their full workload, four slots of four
solves with strobes 2,134 cycles apart, ends its last NORTON packet 1,599
cycles after the strobe, so a three-lane tile cannot serve that workload in
an unscaled 2 us step. With four lanes the limit is 96 cycles a solve and the
strobes come 1,600 cycles apart. The derivative is laid out anew from its own
synthesis, not built as an ECO, and keeps the cell name xfmr_engine. A chip
uses either release 1.x or release 2.0.

Sources
~~~~~~~

The derivative's sources are release 1.1's with a small patch of their own.
``make l4_src`` copies rtl/, tb/, model/ and tests/ to build/l4/src, applies
the ECO's patches and then the two patches in l4/:

================  ==============================================================
Patch             Change
================  ==============================================================
l4/rtl.patch      DEFAULT_LANES = 4 in the package, and the comment on the
                  issue offset
l4/bench.patch    the reset check's identity value takes the lane count from the
                  package, as the main testbench does
================  ==============================================================

It then writes every test case again with the model at the package's lane
count, because each case carries the identity value that it expects, and
runs the model's case check on them. The identity register reads
0x58464D45_00020404. rtl/, tb/, model/, eco/ and the flow's stage scripts
still rebuild releases 1.0 and 1.1.

The issue offset (SLOT_STAGGER) stays at 16 words a slot. Of every offset
from 0 to 34, 16 gives the shortest workload step by the model's estimate at
four lanes, and the RTL agrees to the cycle (81.22 cycles a solve, the latest
NORTON packet 1,312 cycles after its strobe). The issue-order gap grows by
three cycles a word and passes the testbench's 100 cycles up to an offset
of 33 (Throughput of the sustained workload, section Four lanes).

Synthesis and outline
~~~~~~~~~~~~~~~~~~~~~

=================  ============  =============  ===================================
Synthesis          Instances     Flip-flops     Area (cells and macros)
=================  ============  =============  ===================================
release 1.1        65,191        14,809         14,496.3 um2
release 2.0        75,515        16,285         15,866.1 um2
=================  ============  =============  ===================================

Release 1.0 placed 11,901 um2 of cells from a 9,604 um2 synthesis, a
factor of 1.24. The same factor on the derivative's 10,997 um2 of cells
gives about 13,640 um2, and with the 4,869 um2 of macros at 56% a core of
about 33,050 um2. The first full pass ran on a provisional core of
222.912 x 149.04 um (33,223 um2), the nearest whole sites, tracks and rows
at 3:2.

The first full pass (commit f9aa178) called for no RTL change, so the
derivative's RTL is frozen as it stands there. Its routed design held
13,559 um2 of cells and taps and 4,869 um2 of macros, 55.5% of the
provisional core.

The outline is derived at the die, because the die is what the chip top
tiles and what the abstract gives, and release 1.0 holds 3:2 there
(216.864 x 144.72 um, 1.4985). The core is rounded to whole sites and M5
tracks in width (0.432 um) and to whole rows and M4 tracks in height
(2.16 um), and the core margin of 2.16 um a side adds 4.32 um to each. Of
the outlines on that grid whose die lies within 1% of 3:2 and whose
utilization at the freeze's figures lies from 55% to 57%, this one is
nearest both:

=====================  ======================
Figure                 Value
=====================  ======================
core                   222.48 x 146.88 um (515 sites, 68 rows)
core aspect            1.515
die                    226.8 x 151.2 um
die aspect             1.500
die area               34,292.16 um2
utilization at freeze  (13,559 + 4,869) / 32,678 = 56.4%
=====================  ======================

The locked limits hold the die area as a goal, and the floorplan check
judges the die's aspect, 1.5 within 0.5%. A first derivation put 3:2 on the
core instead (222.048 x 149.04 um, aspect 1.490), which left the die at
226.368 x 153.36 um (34,715.8 um2), aspect 1.476. That outline was signed
off (Frozen outline of the four-lane derivative) and then replaced, since
its die fails the aspect check, and the die outline saves 423.6 um2 of die
a tile. Only the outline setting changed, and the RTL stays frozen.

Floorplan
~~~~~~~~~

The macros keep release 1.0's places, which flow/macros.tcl scales to the
core: the history banks in the north-west corner, the curve memories west
of centre, the schedule memory on the east edge, and the factor bank pairs
at the middle of the south and north core edges. The link, packet control
and Norton output stay on the west edge, and the pins keep their edges and
order. The plan for the lanes was to pair them, two beside each factor pair,
with the crossbar and broadcast in the middle band and the pivot reciprocal
at the centre of its four sinks. Placement guides that held that arrangement
overflowed global routing in every variant tried, because the crossbar's
buses to the four lanes cross the guide boxes, so the derivative is placed
without guides (Floorplan of the four-lane derivative). The placer puts
three lanes beside the north pair and one, with the reciprocal, beside the
south pair. The crossbar reaches every bank from every lane, so this costs
no function, and the named risks (the reciprocal broadcast to four lanes,
the schedule word fan-out to four lanes and four banks, and the curve loop)
kept 89.8 ps or more of slack at placement and needed no RTL change.

The derivative is placed at a density of 0.50 instead of release 1.0's 0.55.
On the die outline, whose core is 1.5% lower, the placer packed the lanes
into clusters at 0.55 with gaps between them, and one M4 edge then
overflowed in global routing. At 0.50 the cells spread over those gaps and
no edge overflows (Closure of the four-lane derivative). The setting stands
in flow/l4.mk, because release 1.0's stage stamps include the shared
settings, and a change there would move its final DEF and the release 1.1
ECO built on it.

Release 2.1
-----------

Release 2.1 is a speed grade of release 2.0 that runs clk_core at 900 MHz
(1.111 ns), at the same corners, derates and uncertainty rule (3% of the
period, 33.3 ps). It is a drop-in for release 2.0: the same die, pins,
supplies and clk_link, and the same function, identity value, latencies and
schedules. The RTL is release 2.0's frozen RTL with no patch. In the grade's
own workload run at 1.111 ns the latest NORTON packet comes 1,313 cycles
after its strobe (1,312 in release 2.0's run, since the packet crosses the
asynchronous link), which is 1.459 us. The grade can therefore serve a time
step down to about 1.46 us, against 1.64 us for release 2.0. That figure is
derived from the measured cycle count and the period; the testbench still
runs 1,600-cycle steps, and no shorter step was simulated.

Everything that the grade changes is its own. Its constraints stand in
constraints/l4_900/ and reach the flow as SDC_FILE and SHIFT_SDC_FILE,
because the release flow's setup stamp reads ``constraints/*.sdc``. Its settings
and targets stand in flow/l4_900.mk, its build folder is build/l4_900, and
the one stage script of its own (pins) goes through the stage's script
variable. The stage stamps of releases 1.0, 1.1 and 2.0 are unchanged.

Synthesis at the new period
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ============  ===============  =========================
Synthesis       Instances     Area             SLVT share of logic
==============  ============  ===============  =========================
release 2.0     75,515        15,866.1 um2     3.4%
release 2.1     75,973        15,959.1 um2     9.7%
==============  ============  ===============  =========================

Synthesis at 1.111 ns already takes SLVT cells and larger drives on the
longest cones, so most of the 135 ps that the shorter period takes from
every path is won back before placement. The plan expected the reciprocal
at about -78 ps from release 2.0's routed slack; the first routed pass at
900 MHz kept +31.6 ps on it at SS, and no group failed (Closure of the
900 MHz grade).

Floorplan
~~~~~~~~~

The die, the macros and the pins are release 2.0's. The pin placer follows
the netlist, and on the grade's netlist it put 154 of 173 pins elsewhere,
so the grade places every signal pin from a reference written from release
2.0's final DEF (l4_900/release_2.0_pins.txt, by make l4_900_release_pins).
The supply pins follow from the same power grid. With those pins and 1% more
cells, density 0.50 left one M4 gcell edge a track over its adjusted
capacity, and the grade is placed at 0.48.

Release 2.2
-----------

Release 2.2 is release 2.0's tile with its power recovered. It has release
2.0's function cycle for cycle at every port (the same identity value,
latencies, issue distances and schedules), the same die, pins, clocks,
modes, budgets and approved cells, and a power limit of 90 mW at SS on the
testbench's workload run, against release 2.0's 106.4 mW on the same run,
period and corner. Its sources are release 2.0's with one more patch
(l4_lp/rtl.patch, applied by ``make l4_lp_src`` into build/l4_lp/src), its
settings and targets (``make l4_lp_*``) stand in flow/l4_lp.mk, its
constraints in constraints/l4_lp/, and it builds in build/l4_lp. Every
setting, constraint and stage script that differs from release 2.0 is its
own, so the stage stamps of releases 1.0, 1.1, 2.0 and 2.1 do not change.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The memories' Liberty views charge 1.345 pJ on every edge of each clock pin,
whatever the port enables say, and release 2.0 ties all 19 clock pins of its
11 memories to clk_core. The sign-off's power/instances.tsv of release 2.0
(``make l4_signoff``, Power of the four-lane tile by memory, unit and
register) splits its 106.4 mW as follows.

==========================================  ==========
Part                                        Power (mW)
==========================================  ==========
memories' fixed power, 11 x 4 mW            44.0
memory clock pins, 19 x 2.152 mW            40.9
memories' other Liberty power               1.7
register clock tree and memory buffers      4.9
lanes (four)                                7.7
link port                                   2.3
rest of the logic                           4.9
total                                       106.4
==========================================  ==========

The memory ports are enabled in a small share of the run's 18,229 core
cycles. The history and curve ports work in 2% to 6% of them, the factor
banks' read ports in 33% to 37% and their write ports in 23% to 26%, and the
schedule memory in 50%. Of the 40.9 mW of clock-pin power, 33.6 mW is spent
in cycles in which the port does nothing.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each of the 19 memory clock pins has its own clock gate (``clk_gate``, an
approved ICG) inside its memory wrapper: u_clock_gate in the single-port
RAMs, u_read_clock_gate and u_write_clock_gate in the register files. A
gate's enable is built from registers only and covers its port's enable: it
is high in every cycle in which the port reads or writes, host accesses
included, and may be high in a few more. The port enable stays on the macro
pin, and a memory does nothing on an edge whose enable is low, so the
function is unchanged whatever the cover adds.

=====================  ==================================  ===============================================
Port                   Gate enable                         Extra cycles
=====================  ==================================  ===============================================
schedule memory        any slot due, or host request to    a due slot that is held, a host wait
                       the schedule memory
curve memories (2)     the chip enable, a register         none
factor bank read (4)   the stage-3 read strobe             held cycles
factor bank write (4)  the stage-9 write strobe, the       held lane writes, host waits
                       bank's restamp, or host write
                       request to the bank
history read (4)       the valid registers of the lane,    host waits
                       Norton and history readers for the
                       bank, or host read request to it
history write (4)      the write enable, a register        none
=====================  ==================================  ===============================================

The host requests are nine new registers in the packet control, one for the
schedule memory and one for each factor bank's writes and each history
bank's reads, loaded and cleared with the host request itself. The port
enables end in the issue choice, the hold register and the host
arbitration, so none of that logic reaches a gate enable. Every gate takes
its test enable from scan_en, as the design's other gates do, so in shift
mode the memories see release 2.0's clock. Every port and gate enable is 0
by the end of the minimum reset. An assertion beside each memory fails a
simulation in any cycle in which a port enable is high and its gate enable
is low.

The level's gating check (l4_lp/gating_check.sv, ``make l4_lp_gating``)
runs the locked testbench with a monitor bound to every memory and clock
gate, on the RTL and on a netlist. It fails when a memory's clock does not
pulse in a cycle of its port enable, when an enable is not 0 at the end of a
reset, when a memory's clock or the output of any clock gate does not pulse
in each of eight shift-mode cycles, when a pin pulses with its enable low in more than 4 cycles in a
row, or when the pulses with the enable low exceed half the enabled cycles
over a run. The testbench's runs show at most 2 cycles in a row and 37%.

Register clock gating and operand isolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 already has 166 register clock gates, which hold 8,487 of its
16,285 flip-flops. The other 7,798 flip-flops, on the free clk_core and
clk_link, draw 8.98 mW of clock power, and a gate on every register that
holds often enough to pay for one would save at most 7.14 mW, by the
measurement's upper bound. The largest groups are the receive FIFO's 16
entries and the transmit flit register of the link port (about 1.4 mW), the
packet control's 15 reply words (960 flip-flops, about 1.0 mW), and the
history unit's FMA pipeline (about 0.4 mW).

A trial gated the reply words, the active configuration masks of the
sequencer and the history FMA pipeline with 20 more gates, for at most
1.6 mW. Synthesis took 240 um2 less, since the hold multiplexers go, but the
layout needed 210 more hold buffers than release 2.0, where the memory gates
alone needed 180 fewer, and three gate clock pins on loaded leaf nets came to
61.2 to 61.4 ps of slew at TT against the 60 ps of the level's clock report.
The link FIFO entries, the largest group, also change the crossing
structure, the transmit flit's port timing and the hold paths from the link
inputs. Release 2.2 meets its power limit with the memory gates alone, so it
keeps release 2.0's register gating, and the register gates stay for a later
release. No operand isolation was added, since the combinational share of
the lanes and the crossbar is about 5 mW in all.

Area
~~~~

The die is fixed. 57% of its core of 32,678 um2 is 18,626 um2, against
release 2.0's 18,438 um2 of cells, taps and macros, so about 188 um2 is
left. Nineteen gates take about 5 um2 and the nine host request registers
about 3 um2. Hold buffers on the memory inputs would take up to about
100 um2 if the memory clocks arrived late at FF, so the clock tree keeps
them inside the registers' spread.

Clock tree
~~~~~~~~~~

Release 2.0's tree script hangs each memory clock pin on its own BUFx12
beside the nearest leaf buffer, which puts the memories inside the
registers' spread. The level's tree script (flow/l4_lp_cts.tcl) takes the
memory gates off the clock net before the tree is built, since the tree
builder would balance the gated branches against the free ones only
coarsely. Once the tree stands, each gate is placed where release 2.0's
buffer stood, fed from the nearest leaf buffer's input net, and drives a
kept BUFx12 with its wide wire to the macro. A gate beside the macro driving
the 25 fF pin alone would give about 148 ps of slew at SS, against the 60 ps
limit. The level's clock report (``make l4_lp_clock_report``) checks every
memory pin's arrival against the registers' spread at SS and FF and its slew
at TT, after the tree and after routing.

Expected gain
~~~~~~~~~~~~~

On the RTL the workload's memory clock pulses fall from 346,370 to 63,164,
of which 1,685 come with the port enable low. At 2.69 pJ a pulse (both
edges) the clock-pin power falls from 40.9 mW to about 7.5 mW, so the level
is expected at about 73 mW, 33 mW below release 2.0, before any register
gating.

Release 2.3
-----------

Release 2.3 is release 2.2's tile with spare-cell islands in its base
layers, so that a logic fix of a few gates and flip-flops found after the
masks are made can be built in the metal and via layers alone. Its
function, die, pins, clocks, modes, budgets, corners and targets are
release 2.2's, cycle for cycle at every port, and so is the power limit of
90 mW at SS on the workload. Its sources are release 2.2's with one more
patch (l4_sp/rtl.patch, applied by ``make l4_sp_src`` into
build/l4_sp/src), its settings and targets (``make l4_sp_*``) stand in
flow/l4_sp.mk, it reads release 2.2's constraints (constraints/l4_lp), and
it builds in build/l4_sp. The fix that uses the spares is not part of this
release.

Island
~~~~~~

An island (``spare_island``, rtl/spare_island.sv in the patch) is 15
approved cells placed together in two rows:

=======================  =====  ===============================================
Master                   Count  Use
=======================  =====  ===============================================
SDFHx1_ASAP7_75t_R       2      a sticky bit, a delayed strobe, a counter bit
INVx1_ASAP7_75t_R        2      polarity of a decode term or an enable
BUFx2_ASAP7_75t_R        1      a new load on a long net
NAND2x1_ASAP7_75t_R      2      decode terms
NOR2x1_ASAP7_75t_R       2      decode terms, an OR with an inverter
AOI22x1_ASAP7_75t_R      1      set and clear of a flag in one gate
OAI22x1_ASAP7_75t_R      1      the same with the other polarity
XOR2x1_ASAP7_75t_R       1      a parity or a version bit
AO21x1_ASAP7_75t_R       1      a counter's enable, a clear term
TIELOx1_ASAP7_75t_R      1      holds the inputs of the island's gates and the
                                flip-flops' data inputs
TIEHIx1_ASAP7_75t_R      1      holds the NAND and AND-type inputs
=======================  =====  ===============================================

The island covers 1.880 um2. Every cell is RVT, the flavor of 74,561 of the
86,818 logic instances (85.9%) of release 2.2's final netlist, so that a
patched path's delay is like the path it patches. Every gate input sits on
one of the island's two tie nets and no gate output has a load. Each spare
flip-flop takes D from the tie-low net, SE from scan_en and, until the
stitcher wires it, SI from its own QN, so no scan input is ever on a tie
net. The islands are one module (``spare_islands``, generated from the
island table by ``scripts/l4_sp_islands.py --rtl``) instantiated as
u_spares in xfmr_engine, so the RTL, the netlist and the equivalence stay
in step; the module has no function in any mode.

Regions and reach
~~~~~~~~~~~~~~~~~

The reach is the Manhattan distance from any point of the cell rows to the
nearest spare of each master, and of the spare flip-flops of each clock.
The regions are taken in order from l4_sp/regions.txt, the first that holds
the point counting:

=========  ================================  =======  ================
Region     Area (um, DEF coordinates)         Reach    Spare clocks
=========  ================================  =======  ================
west       x under 60, y under 87             20 um    clk_core and
                                                       clk_link
history    x under 33, y from 87              30 um    clk_core
control    x under 100, y from 30             20 um    clk_core
lanes      the rest                           30 um    clk_core
=========  ================================  =======  ================

The west band holds the link port and the packet control with its
registers, and the control region the sequencer and the curve search,
which the plan names as the places where functional fixes are likeliest.
The history corner holds the four history banks and the history unit's
rows between and beside them. Those rows lie in the banks' pin channels,
where no island may stand, and the nearest free sites outside the channels
are about 19 um from them, so a 20 um reach there would need an island on
the channel itself. The corner is neither a control region nor the lanes,
and it takes the 30 um bound. The lanes region holds the FMA lanes, the
crossbar and the schedule memory's east rows.

The table (l4_sp/islands.txt) is generated by scripts/l4_sp_islands.py
from the floorplan's rows. It samples every row at 1 um, blocks the
memories with a 2 um halo and a 6 um channel on their pin side, and the
tap and end cells, then places islands one at a time at the free site that
reaches the farthest uncovered point, merges pairs that one island can
replace, and drops islands that the rest cover. It gives 50 islands: 14 in
the west band, 16 in the control region and 20 over the lanes. The
plan's 45 to 50 islands and about 90 um2 stand against 50 islands,
750 cells and 94.0 um2.

Spare flip-flops
~~~~~~~~~~~~~~~~

The 100 spare flip-flops take an ungated clock: 86 take clk_core, and the
14 west-band islands each have one on clk_core and one on clk_link, so that
a status fix in the packet control needs no new crossing. The floorplan
keeps the spare gates and tie nets, but not the spare flip-flops, which
the stitcher chains, the tree builder clocks and the scan enable's buffer
tree and shift-mode hold repair reach as every other flip-flop. The
level's tree script keeps them from resizing and removal once its hold
repair is done. A fix that takes a spare flip-flop moves only its data
input and the new loads of its output; the chain stays as it is.

Area and power
~~~~~~~~~~~~~~

Release 2.2 routed at 56.6% (13,636 um2 of cells and 4,869 um2 of
memories on a 222.48 x 146.88 um core of 32,678 um2), so the floorplan
check's 57% leaves about 121 um2. The islands take 94.0 um2 of it and leave
about 27 um2 for closure. At release 2.2's 1.15 uW for each flip-flop on a
free clock, the 100 spare flip-flops add about 0.12 mW, and their gates
and ties draw only leakage. Measured in the level's sign-off, the tile
routes at 56.9% with the islands counted and draws 72.97 mW against
release 2.2's 72.69 mW, 0.28 mW more than release 2.2 against the 0.12 mW
planned (runs/l4_sp_closure.rst, Sign-off).

Clock tree
~~~~~~~~~~

With release 2.2's tree script, the first island table (53 islands)
failed the clock report after the tree: the history banks' memory pins
came after the registers' spread. Release 2.2's script feeds each memory
gate from the input net of the nearest leaf buffer, and with the islands
in place that leaf's arrival no longer lay inside the spread. The level's
tree script
(flow/l4_sp_cts.tcl) runs release 2.2's and then gives every memory gate a
feed buffer of its own, hung from the tree at the lowest level (the leaf's
input net, or one or two levels up) at which the pin's arrival lies within
0.75 of the registers' half spread of the middle at every corner, with a
BUFx2 to BUFx4 chosen by the same measure. A first version that took the
best level at any height fed the curve memories from two levels up, and
their long feed wires overflowed one M6 edge in global routing; the rule
of the lowest level that is good enough removed it.

Constraints in synthesis
~~~~~~~~~~~~~~~~~~~~~~~~

Releases 2.1 and 2.2 synthesized without common.sdc, which their SDC
sources from the folder above, out of synthesis's reach, so synthesis saw
no port budgets, derates or crossing exceptions. Release 2.3 writes its
func.sdc out whole (scripts/l4_sp_synth_sdc.py, into
build/l4_sp/synth/func.sdc), with common.sdc in place and the sign-off's
SDC helper still sourced from the folder that synthesis may read, and a
check of the synthesis log (``make l4_sp_synth_sdc_check``, run before the
floorplan) fails on any of its lines that synthesis did not take. The
spares were laid out first on release 2.2's settings, and the whole
constraints then in a run of their own; that run routed without overflow
at 56.9% and kept the clock report, so the level synthesizes whole.
Layout and sign-off read release 2.2's files as before. The runs are in
runs/l4_sp_closure.rst.

Release 2.3.1
-------------

Release 2.3.1 is the first fix on release 2.3's spares, made as on a tile
whose masks exist: a small change of function mapped by hand onto spare
cells of release 2.3's routed database and routed on the metal and via
layers from M2 to M4 and V1 to V3 alone. No cell is added, removed, moved
or resized. The die, pins, clocks, modes, budgets and locked targets are
release 2.3's, and so is every port's behaviour cycle for cycle, apart from
the two register bits below. The sources are release 2.3's with the patches
of eco/l4_sp (``make l4_sp_eco_src``), the edit table is
eco/l4_sp/edits.txt, and the targets (``make l4_sp_eco_*``) stand in
flow/l4_sp_eco.mk and build in build/l4_sp_eco. Release 2.3's sources and
database are not touched, so ``make l4_sp_gds`` still builds its final DEF
and GDS byte for byte; its spare report, spare list and hand-off take
options for the fix and give release 2.3 the same output as before.

The change
~~~~~~~~~~

FLAGS bit 5, not converged, is set at the clock edge at which a slot's
not-converged step is added to SLOT_STATUS bits 31:16, is sticky, is
cleared by a write of 1, stays set when a write of 1 meets a set, and is
cleared by rst_core_n. The identity's version goes from 2 to 3
(0x58464D45_00030404). The sequencer already holds each slot's event, the
counter's enable, in the cycle of the count, so the flag needs no extra
register on its way and is set in the same cycle as the count.

The RTL patch (eco/l4_sp/rtl.patch) adds ``nonconv_flag`` to pkt_ctrl. It
takes the OR of the slots' events from sched_seq (step_not_converged), the
FLAGS write decode, write data bit 5 and core_rst, and gives the next state
of the flag register and two read terms, both selected by the whole word
address as release 1.1's overrun bit is: bit 5 at address 0x03, and bit
16, the low bit of the version, at address 0x00. The flag register is the
spare flip-flop u_spares.u_island_34.u_flop_a itself: the island takes a
parameter and a data input that only that instance uses, and since the
cell has only QN, the flag is its inverted output.

Nets of the terms
~~~~~~~~~~~~~~~~~

Each term was found in release 2.3's routed netlist from the cones of the
registers that use it, and the address selects by evaluating the
functions of the nets behind the word address register. The layers are
those of the net's wiring in the start DEF; a net that reaches M5 was
not tapped, since its wiring must hold (review row F4).

=========================  ===========  ==========================================  =========
Term                       Net          Driver                                      Layers
=========================  ===========  ==========================================  =========
FLAGS write decode         _073143_     AND3 _132562_ (the clear of bits 0 to 3)    M1 to M3
write data bit 5           _002249_     QN of u_link_port.rx_flit[5], inverted      M1 to M3
                                        by island 34's XOR2
slot 0 to 2 not converged  _076792_,    the AND2 enables of the counters'           M1 to M4
                           _074836_,    low bits
                           _074903_
slot 3 not converged       _074987_     OR2, the enable inverted, through island    M1 to M3
                                        34's first inverter
core_rst                   net4915      BUFx3 rebuffer4915 of the reset tree        M1 to M3
not core_rst               net4983      BUFx2 rebuffer4983 of the reset tree        M1 to M4
address 0x03, inverted     _067930_     INV _127535_ of the overrun bit's decode    M1 to M2
address 0x00               _068296_     AND2 _127854_, inverted by island 32's      M1 to M4
                                        second inverter
read value bit 5,          _077998_     AND4 remap9231, into BUFx3 rebuffer6633,    M1 to M3
inverted                                which drives the 15 reply words
read value bit 16,         _074718_     OA332 _134054_, one input of the AND5       M1 to M3
inverted, one term                      whose inverted output drives the 15 reply
                                        words
=========================  ===========  ==========================================  =========

The two read terms join the read value after its choice between register
and memory data, which the whole-address selects keep correct: an address
that selects a memory word never equals 0x00 or 0x03. The first table also
tapped four nets that reach M5 to M7 (the inverted write data bit, two
reset buffers and the address-0 select's inverse); the router routed all
four again whole at its layer bound, so the table was rewritten around
nets that stay on M1 to M4, at the cost of the XOR2 and one inverter as
inverters.

Spares
~~~~~~

The fix takes 12 gates and one flip-flop of two islands of the control
region, island 34 (lower left corner at 85.32, 37.80 um), among the
sequencer's counters and the packet control's flag logic, and island 32
(97.20, 46.44 um), beside the reply words' read logic:

===========================  ========================================================
Island 34                    Function
===========================  ========================================================
u_flop_a                     the flag, D from the OAI22
u_xor (B tied high)          write data bit 5 from the flip-flop's inverted output
u_nand_a                     not (write decode and data bit 5)
u_nand_b                     core_rst or clear, from not core_rst
u_nor_a, u_nor_b, u_inv_a,   no slot ends a step not converged
u_ao (B tied low)
u_oai                        next state: not ((core_rst or clear or not flag) and
                             (core_rst or no slot not converged))
===========================  ========================================================

===========================  ========================================================
Island 32                    Function
===========================  ========================================================
u_oai, u_inv_a               inverted read bit 5 and not (flag and address 0x03),
                             into rebuffer6633's input
u_inv_b, u_ao (B tied low)   inverted read bit 16 and not address 0x00, into the
                             AND5's input A
===========================  ========================================================

The table moves 26 spare pins and two existing loads (rebuffer6633 A and
the AND5's A) and touches 29 nets, 11 of them tapped existing nets. The
drivers of the tapped nets lie 7 to 17 um from island 34, but for write
data bit 5 (39 um) and for the address-0x03 select, 47 um from island 32.
The spare flip-flop keeps its clock, scan input and scan enable, so the
chains and their lengths are release 2.3's.

Masks and targets
~~~~~~~~~~~~~~~~~

Only the 29 nets of the table are routed, in a scratch database in which
every other net is special and holds its wiring (flow/l4_sp_eco_route.tcl).
A net that loses a pin is routed whole, and a tapped net keeps its wiring
and gains the route's new shapes only (scripts/l4_sp_eco_splice.py). The
new wiring stays on M2 to M4 with V1 to V3, so six of the 17 metal and via
masks up to M9 change: M2, M3, M4, V1, V2 and V3, as the hand-off's mask
list shows. The configuration's frozen table holds the base layers,
placement, pins and their order, outline, ports and clock tree, and the
layers V4 to V8 and M5 to M9; its goals, set before the first layout run
of the fix, hold cells added, removed, moved and resized at 0 and the
rerouted nets at 69, the table's 29 and a margin of 40. The fix routed 29.

Release 2.4
-----------

Release 2.4 is release 2.3.1's function laid out again from its RTL, with
VOLTAGE packets written into their voltage set only once they are whole.
It mends a fault of releases 1.0 to 2.3.1 (design review, row V1). The die,
pins, clocks, modes, budgets, islands and locked targets are release 2.3's,
and the identity reads version 3, as release 2.3.1's. The sources are
release 2.3's with the patches of eco/l4_sp and of l4_voltage (``make
l4_voltage_src``), the targets (``make l4_voltage_*``) stand in
flow/l4_voltage.mk, and the layout builds in build/l4_voltage with release
2.3's stages and settings.

The decoder holds the three payload flits in its reply buffer, which is free
while it reads a VOLTAGE packet, and writes them through the host port only
once the packet is whole, the next word issued in the cycle in which the
last one is answered. The target set is the one that the slot does not use
after the cycle of the first write, so a step that starts in that cycle
takes the packet that waited and the new packet goes into the other set.
From the next cycle to the cycle of the handover, sched_seq holds the
slot's start (volt_writing and volt_valid), and a flush does not stop a
packet that is whole. A packet whose three flits arrive together is handed
over 13 cycles after its header is read, as in the releases before.

Synthesis gives 76,719 cells and 15,995 um2, 336 cells and 16 um2 above
release 2.3 with release 2.3.1's flag logic included: the reply buffer's
write data and the host data take a second source, and the set choice and
the start condition take two terms. The tile routes at 56.7% in release
2.3's die, with its islands and their places unchanged. Island 34's first
spare flip-flop holds the not-converged flag in the RTL, as in release
2.3.1, and the spare report and the spare list take it as used
(l4_voltage/used_spares.txt). Release 2.3.1's edit table and layout
scripts are not part of this layout.

M6 is the only horizontal signal layer over the factor bank pairs, and its
power straps leave one or two tracks in some gcell rows there. The
release's placement puts all of factor bank 3's write logic west of the
pair, away from the bank's pins, so global routing keeps 10% of M6 in
reserve, where release 2.3 keeps 20% (runs/l4_voltage.rst, Layout).

Open figures
------------

Treat the following figures as estimates until the runs named below
replace them:

- The trial synthesis set LANES to 3 (65,850 cells). The outline was derived
  again from the first full pass and is frozen (Frozen outline above).
- The SRAM timing (218 ps access, 50 ps hold) and power (1.345 pJ an edge)
  come from a typical-only Liberty model at 0.7 V and 25 C, so the slow and
  fast corner paths through the macros, the hold buffer count and the power
  and IR figures built on them are estimates.
- The logic power of 35 mW waits for the activity of the workload run.
- The word budget rests on the history length of the transformer model and
  one hold per re-solve. Another model needs its own schedule report.
