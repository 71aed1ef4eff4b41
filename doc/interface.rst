Transformer engine interface
============================

The engine is one tile of a real-time power-system simulator. A network
solver sends it the winding terminal voltages of up to four three-phase
transformers once per time step, and the engine returns a Norton equivalent
for each winding terminal. Everything that you see of the engine passes
through its link port, its time-step strobe and its registers. This document
gives what you need to drive it and to verify it: the ports, the link
protocol, the packets, the address map, the memory formats, the schedule
format, the arithmetic, and the outcome of every case in which two requests
meet on one resource.

Ports
-----

=================  ====  =====  ================================  =====
Port               Dir   Width  Timing                            Edge
=================  ====  =====  ================================  =====
clk_link           in    1      link clock, 1.0 ns                west
link_rx_valid      in    1      clk_link, 450 ps input delay      west
link_rx_flit       in    64     clk_link, 450 ps input delay      west
link_rx_credit     out   1      clk_link, 450 ps output delay     west
link_tx_valid      out   1      clk_link, 450 ps output delay     west
link_tx_flit       out   64     clk_link, 450 ps output delay     west
link_tx_credit     in    1      clk_link, 450 ps input delay      west
clk_core           in    1      core clock, 1.25 ns               south
step_strobe        in    1      clk_core, 625 ps input delay      south
rst_core_n         in    1      asynchronous, active low          south
rst_link_n         in    1      asynchronous, active low          south
test_mode          in    1      static in each mode               south
scan_en            in    1      shift mode                        south
scan_in            in    16     shift mode                        south
scan_out           out   16     shift mode                        south
=================  ====  =====  ================================  =====

clk_core and clk_link are asynchronous to each other. Every link port is
registered at the boundary in the clk_link domain, and step_strobe is
registered in the clk_core domain.

test_mode is 0 in functional operation. While it is 1, link_tx_valid and
link_rx_credit are held at 0, so that scan shift sends nothing to the
neighbor tile. scan_en enables every clock gate and selects the scan path
of every flip-flop. The scan chains are inserted after synthesis, so in the
RTL scan_out is tied to 0 and scan_in is not read.

Resets
------

Both resets are asynchronous inputs that the engine synchronizes with three
flip-flops in their own clock domain. The reset then acts synchronously, so
a reset has effect only while its clock runs. Each reset must be held low
for at least 64 ns with both clocks running. At power-up you assert both
resets together. Until a reset has passed its synchronizer, which takes three
cycles of its clock, the outputs of its domain are undefined. Both ends of a
link share rst_link_n, so the neighbor tile is in reset then and ignores
them.

rst_link_n is shared by the two ends of a link, and the two ends may leave
reset up to 16 ns apart. The receiver of each end returns its first credit
32 link cycles after its own reset ends, so a sender that leaves reset later
than its receiver still counts every credit.

===============================  ===============================================
Reset                            Outcome
===============================  ===============================================
rst_core_n alone                 Every slot goes idle, and every register,
                                 counter and flag returns to its reset value.
                                 Memories keep their contents. The receive FIFO
                                 is not read during the reset, so no credit is
                                 returned. Afterwards the packet decoder drops
                                 flits up to the next start of a packet, each
                                 returning its credit. A packet that the core
                                 had only partly written into the transmit FIFO
                                 is removed, and whole packets already in it are
                                 still sent.
rst_link_n alone                 Both FIFOs are flushed. Flits in them are lost,
                                 the sender's credit count goes to 0, and the
                                 receiver returns one credit for each of its 16
                                 entries once the reset and the flush have ended
                                 and the credit delay has passed. A packet that
                                 the decoder had partly read is dropped and
                                 counted as a framing error. The words of a
                                 CONFIG_WRITE that were written before the
                                 flush stay written, the one being written
                                 included, which can be all of them. A
                                 VOLTAGE packet cut short writes nothing, so
                                 the set and a packet waiting in it are kept.
                                 The core keeps
                                 running, and a NORTON packet that it writes
                                 during the flush is lost.
both together                    Both outcomes above.
===============================  ===============================================

The flush of a FIFO clears its two pointers together. The link side clears
its pointer at once and requests the flush from the core side through a
synchronizer. The core side clears its pointer at the next packet boundary of
its own traffic and acknowledges. The link side accepts flits and sends
credits and flits only after the acknowledgement. The core side answers a
flush request while rst_core_n is asserted too. The 64 ns minimum covers the
three-flop synchronizers of both domains, the request and the acknowledgement,
and the longest packet that the core writes without a pause (16 flits).

Link protocol
-------------

Each direction carries one 64-bit flit per link cycle, marked by its valid
bit. The receiver returns one credit pulse (one cycle of link_rx_credit) for
each entry of its 16-entry receive FIFO that it frees, and the sender sends a
flit only while its credit count is above zero. The credit loop is about 12
link cycles, which 16 entries cover.

A packet is a header flit followed by the number of payload flits that the
header states. The receiver marks the first flit after a link reset as the
start of a packet, and after that the flit that follows the last payload flit
of each packet. Every receive FIFO entry carries this start-of-packet bit.

The transmit side sends a packet only once all of it is in the transmit FIFO.
A packet is never longer than 16 flits, so it always fits. The link side sees
the entries one per clk_core cycle, so while credits last a packet leaves at
the rate of the slower clock, and a lack of credits can spread it further.

Flits that arrive while the receive FIFO is full break the protocol. They are
dropped.

Packets
-------

Header flit
~~~~~~~~~~~

=======  =======  =====================================================
Bits     Field    Meaning
=======  =======  =====================================================
63:60    type     packet type, below
59:58    slot     transformer slot, for VOLTAGE and NORTON
57:54    length   number of payload flits that follow (0 to 15)
53:49    count    STATUS_READ and STATUS: number of 64-bit words read
48:46    code     STATUS: result code
45:32    tag      copied from a request into its reply
31:0     address  CONFIG_WRITE, STATUS_READ and STATUS: first word address
=======  =======  =====================================================

Fields that a type does not use are sent as 0 and ignored on receipt.

Packet types
~~~~~~~~~~~~

============  ======  =======  ==================================================
Type          Code    Length   Payload
============  ======  =======  ==================================================
VOLTAGE       1       3        flit k holds V(2k) in bits 31:0 and V(2k+1) in
                               bits 63:32, the six terminal voltages of the slot
NORTON        2       6        flit k holds terminal k's conductance g(k) in
                               bits 31:0 and current source I(k) in bits 63:32
CONFIG_WRITE  3       0 to 15  flit i is written to address + i, modulo
                               2^32
STATUS_READ   4       0        none; count words are read from address
STATUS        5       0 to 15  flit i is the word at address + i
============  ======  =======  ==================================================

VOLTAGE and CONFIG_WRITE and STATUS_READ are received. NORTON and STATUS are
sent. The engine answers every STATUS_READ with one STATUS packet that copies
the request's count, tag and address. The code of the reply is:

====  ===========  ==============================================================
Code  Name         Meaning
====  ===========  ==============================================================
0     ok           length = count, and the payload holds the words
1     bad address  a word of the range is outside the address map; no payload
2     bad count    count is 0 or above 15; no payload
====  ===========  ==============================================================

A reply is at most 16 flits long, which the transmit FIFO holds, so a longer
read is always refused with code 2.

A received packet is bad, counted in ERRORS and dropped with its payload when
its type is not VOLTAGE, CONFIG_WRITE or STATUS_READ, when a VOLTAGE packet's
length is not 3, or when a STATUS_READ's length is not 0. A start-of-packet
flit that arrives while the decoder still expects payload ends the partial
packet, which is dropped and counted as a framing error; the new flit is
decoded as a header.

The NORTON packet of a step copies the tag of the VOLTAGE packet that started
the step.

Time steps
----------

Each of the four slots holds one transformer model. A slot that is enabled in
CONTROL starts a step when it is idle, its VOLTAGE packet has arrived and a
strobe is pending for it. step_strobe is sampled on clk_core, and a step
begins in every cycle in which it is 1 after a cycle in which it was 0. Each
such edge makes the strobe pending in every enabled slot.

In a step the slot runs its schedule, which assembles the nodal matrix,
factors and solves it and writes the flux of every saturable branch to the
curve search. If the curve search moved any segment, the slot runs the
schedule again, up to three more times. After the last solve the history
unit updates the branch histories and forms the Norton current sources, the
NORTON packet is written into the transmit FIFO, and the slot is idle again.
A step in which a segment still moved in the fourth solve counts as not
converged, and the slot keeps the fourth solution.

Each slot has two sets of terminal voltages in its history bank. A VOLTAGE
packet always writes the set that the slot does not use, and the slot
switches to it when it starts the step. A VOLTAGE packet can therefore
arrive while the slot still runs the previous step.

The decoder holds the three payload flits of a VOLTAGE packet until the
packet is whole, and only then writes them into the set and hands the packet
to its slot, which makes it the slot's waiting packet (STATE bits 7:4). The
first word is written in the cycle in which the last flit is read, and a
step that starts in that cycle takes the packet that waited before, while
the new one goes into the other set. From the next cycle to the cycle of the
handover the slot does not start. Every step therefore runs on the six
voltages of one packet, and its NORTON packet carries that packet's tag.
With the history bank's port free, the handover comes 10 cycles after the
last flit is read, and STATE shows the packet waiting one cycle later.

===================================  ==========================================
Case                                 Outcome
===================================  ==========================================
strobe while the slot's VOLTAGE has  the strobe stays pending, the slot starts
not arrived                          when the packet arrives, and a late packet
                                     is counted in SLOT_STATUS when it arrives
strobe while one is already pending  the strobe is lost and counted as a missed
                                     strobe
VOLTAGE while the slot runs          written to the other set; used at the
                                     next start
VOLTAGE while an earlier one has     overwrites it, and a voltage overrun is
not been used                        counted in ERRORS
strobe pending while the slot's      the step starts with the packet that
VOLTAGE is still arriving            waited; the new packet is written once
                                     whole and waits for the next start
start due while the slot's VOLTAGE   the step starts in the cycle after the
is being written                     handover, on the new packet, which has
                                     overwritten the waiting one and counted a
                                     voltage overrun
strobe or VOLTAGE for a disabled     a strobe is ignored; the VOLTAGE packet is
slot                                 written and waits
slot disabled while it runs          the step finishes; no further step starts
strobe while the slot runs and no    the strobe becomes pending and the next
strobe is pending                    step starts as soon as the slot is idle;
                                     it is counted as an overrun
===================================  ==========================================

Step overruns
~~~~~~~~~~~~~

A strobe edge that finds its slot enabled, not idle and with no strobe
pending is a step overrun. The slot is still running the step before, so the
step that the strobe asks for starts late, and the real-time deadline of the
step has been missed. Each overrun adds one to the slot's OVERRUN register and
sets the overrun bit of FLAGS. The strobe itself is handled as any other: it
becomes pending, and the slot starts the step once it is idle and its
VOLTAGE packet has arrived.

A strobe edge is taken in the cycle after step_strobe is first sampled at 1.
The edge is judged against the slot as it stands in that cycle, before the
edge itself makes the strobe pending, which is also what STATE shows in that
cycle. The cases in which an overrun meets another event are:

===================================  ==========================================
Case                                 Outcome
===================================  ==========================================
edge while a strobe is pending,      a missed strobe, not an overrun; the
running or idle                      strobe is lost
edge in the last cycle in which the  an overrun; the next step starts right
slot is not idle                     after the slot turns idle
edge in the first cycle in which     not an overrun; the strobe becomes pending
the slot is idle again               and the step starts as in any other case
edge in the cycle in which the       not an overrun and not a missed strobe:
step starts                          the strobe stays pending for the next step,
                                     and a further edge during the step is a
                                     missed strobe
edge for a disabled slot             ignored, not counted
slot disabled during a step          edges are ignored from the cycle after
                                     the write to CONTROL; the step finishes
write of 1 to the overrun bit in     the flag stays set; the count is added
the cycle in which an overrun sets   as in any other cycle
it
rst_core_n                           clears every OVERRUN count and the flag
===================================  ==========================================

Seen from the pins, an edge within one clk_core cycle of a step's end can
fall on either side of it, so which of the two outcomes applies is free
there. The counters wrap from 65,535 to 0.

The schedule sequencer issues one schedule word per cycle. Among the slots
whose next word is due, it issues from the slot with the lowest sum of the
words that it has issued in its current step and 16 times its slot number,
and from the lowest slot among equals. The slots therefore keep close to one
another, and no slot falls behind as it would under a fixed priority, while
the offset of 16 words a slot keeps their end waits and their history work
apart in time.

Throughput
----------

Releases 1.0 and 1.1 of the tile are built with three FMA lanes (LANES in
the ID register), and release 2.0 with four. The throughput requirement is
384 lane cycles a solve, so it scales with the lane count.

BUSY_CYCLES counts the cycles in which any slot is not idle and SOLVES the
solves completed. Their quotient is the cost of one solve, which must be at
most 384 / LANES cycles (128 with three lanes, 96 with four) when four slots
of four solves each are interleaved. The strobes of that load come
ceil(1,600 x 4 / LANES) cycles apart (2,134 with three lanes, 1,600 with
four), and every NORTON packet of a step must leave within that interval of
its strobe.

Address map
-----------

The address counts 64-bit words. A CONFIG_WRITE or STATUS_READ of several
words covers consecutive addresses.

===============================  =====================================================
Address                          Contents
===============================  =====================================================
0x0000_0000 to 0x0000_00FF       registers, below
0x0001_0000 + i                  curve breakpoint memory, word i (0 to 255)
0x0002_0000 + i                  segment conductance memory, word i (0 to 255)
0x0003_0000 + 256s + i           history bank of slot s, word i (0 to 63)
0x0004_0000 + 256b + i           factor bank b, word i (0 to 127)
0x0005_0000 + i                  schedule memory, word i/2, bits 63:0 for even i and
                                 bits 127:64 for odd i (i from 0 to 511)
===============================  =====================================================

Any other address is outside the map. A CONFIG_WRITE word to an address
outside the map, or to a register address that holds no register, is
dropped and counted in ERRORS as a dropped write. Such a register address
reads as 0.

A CONFIG_WRITE to a memory while any slot is not idle is dropped and
counted as a dropped write, so you write memories with the slots disabled
and idle. A schedule word is written when its odd address is written, from
that flit and the last flit written to any even schedule address, so you
write both halves of a word, the even one first. A STATUS_READ of a
memory takes cycles in which the engine leaves that memory's read port free.
While slots run, the reply can therefore wait, and the packets behind it with
it; read memories while the slots are idle when that matters.

Registers
---------

All registers are 64 bits wide. Bits that a table does not list read as 0
and are ignored on a write. Counters wrap and are cleared only by rst_core_n.
rst_core_n sets every field to 0 apart from ID.

===========  ===========  ======  ==================================================
Address      Name         Access  Fields
===========  ===========  ======  ==================================================
0x00         ID           RO      7:0 LANES (3 or 4); 15:8 CONTEXTS (4);
                                  23:16 version (1 to 3); 63:32 0x58464D45
0x01         CONTROL      RW      3:0 slot enable
0x02         STATE        RO      3:0 slot not idle; 7:4 VOLTAGE waiting;
                                  11:8 strobe pending; 15:12 active voltage set
0x03         FLAGS        RW1C    0 NaN; 1 infinity; 2 zero pivot; 3 schedule rule;
                                  4 overrun; 5 not converged (version 3)
0x04         ERRORS       RO      15:0 bad packets; 31:16 dropped writes;
                                  47:32 framing errors; 63:48 voltage overruns
0x05         BUSY_CYCLES  RO      47:0 cycles with any slot not idle
0x06         SOLVES       RO      31:0 solves completed
0x07         HOLDS        RO      31:0 restamp holds
0x10 + s     SLOT_CONFIG  RW      7:0 schedule start address; 15:8 saturable
                                  branches; 31:16 linear records; 37:32 terminals
0x18 + s     SLOT_STATUS  RO      15:0 steps started; 31:16 steps not converged;
                                  47:32 late packets; 63:48 missed strobes
0x20 + s     SEGMENTS     RW      3b+2:3b the current segment of saturable
                                  branch b (b from 0 to 7)
0x28 + s     OVERRUN      RO      15:0 step overruns
===========  ===========  ======  ==================================================

The lane field of ID reads the lane count that the tile was built with:

=========  ======  ========  =====================
Release    Lanes   Version   ID
=========  ======  ========  =====================
1.0        3       1         0x58464D45_00010403
1.1        3       2         0x58464D45_00020403
2.0        4       2         0x58464D45_00020404
2.3.1      4       3         0x58464D45_00030404
=========  ======  ========  =====================

Release 2.0 has the function of release 1.1 and differs only in the lane
count, so software that reads LANES can tell the two apart and size its
schedules and step rate by it. Releases 2.1 to 2.3 read as release 2.0.
Version 3 adds the not-converged bit of FLAGS and is otherwise version 2,
cycle for cycle at every port. Release 2.4 reads as release 2.3.1 and
differs from it only where a VOLTAGE packet meets the start of its slot's
step or a link reset (Time steps).

A register write takes effect at once, with two exceptions. SLOT_CONFIG is
read by the slot when it starts a step, so a write during a step applies from
the next one. A write to SEGMENTS while its slot is not idle is dropped and
counted as a dropped write.

FLAGS are sticky and are cleared by writing 1 to them. NaN is set by any
NaN result of an FMA and by a NaN pivot. Infinity is set by any infinite FMA
result. Zero pivot is set when the reciprocal unit receives a zero. Schedule
rule is set when a schedule word breaks a rule of the op format. Overrun is
set by any step overrun in any slot.

Not converged (version 3) is set by any step that a slot ends without
converging, which is the event that SLOT_STATUS bits 31:16 count. A host
that watches convergence can therefore poll FLAGS alone and read the four
SLOT_STATUS registers only when the bit is set, where version 2 needs all
four after every step. The bit is set at the clock edge at which the step
is added to its slot's count, so a read returns the bit set in the first
cycle in which it returns the new count. In version 2 the bit reads as 0.

===================================  ==========================================
Case                                 Not-converged bit
===================================  ==========================================
step ends not converged, any slot    set, together with the slot's count
step ends converged                  unchanged
write of 1 to bit 5                  cleared
write of 0 to bit 5                  unchanged
write of 1 to bit 5 in the cycle in  stays set; the count is added as in any
which a step ends not converged      other cycle
rst_core_n                           cleared, with every count
===================================  ==========================================

A read of FLAGS in the cycle in which the bit is set returns it clear, and
the next read shows it, as for the counts. Only a read of register address
0x03 returns the bit. A memory word whose low address bits are 0x03, such as
curve breakpoint word 0x0001_0003, returns the memory's contents only, and
the same holds for the version bits of ID at memory words whose low address
bits are 0x00.

Register addresses 0x2C to 0xFF hold no register and read as 0. A write to
OVERRUN is dropped and counted as a dropped write, as a write to such an
address is, because the write decode of version 1 is kept. Writes to the
other read-only registers are ignored and not counted.

A STATUS_READ takes each word in its own cycle while it builds the reply. A
count read in the cycle in which an overrun adds to it returns the value
before the overrun, and the next read shows it. While slots run, the words
of one reply can therefore come from different cycles.

Memories
--------

Curve memories
~~~~~~~~~~~~~~

Each saturable branch b (0 to 7) of slot s has eight segments, at word
{s, b, segment} = 64s + 8b + segment of both curve memories.

==============================  ===========  ================================
Memory                          Bits 31:0    Bits 63:32
==============================  ===========  ================================
curve breakpoint memory         lower flux   upper flux
segment conductance memory      conductance  history offset
==============================  ===========  ================================

Fluxes are held in volts, scaled by 2/dt, so that the flux of a branch is its
flux term plus its voltage. Give the first segment a lower breakpoint of
minus infinity and the last an upper breakpoint of plus infinity, so that a
flux outside the table stays in the end segment.

History bank
~~~~~~~~~~~~

Each slot has its own history bank of 64 words. Each word holds two FP32
values, the low one in bits 31:0 and the high one in bits 63:32.

=========  =================================  ==================================
Word       Low                                High
=========  =================================  ==================================
0 to 2     voltage set 0: V(2w)               V(2w+1)
3 to 5     voltage set 1: V(2w-6)             V(2w-5)
6 to 8     terminal conductance g(2w-12)      g(2w-11)
9 to 11    captured node voltage x(2w-18)     x(2w-17)
12 to 14   Norton current I(2w-24)            I(2w-23)
16 + 2r    record r: conductance G            history source J, or flux term
17 + 2r    record r: captured value           branch current i
48 to 63   free for schedule constants
=========  =================================  ==================================

There are 16 records (r from 0 to 15). A record whose number is a saturable
branch of the slot holds a saturable branch: its high value in word 16 + 2r
is the flux term, and its captured value is the flux of the last solve. A
record in the slot's linear mask holds a linear branch: conductance G,
history source J, captured branch voltage v and branch current i.

An op that reads words 0 to 2 of a history bank reads the slot's active
voltage set, and an op that reads words 3 to 5 reads them as stored, so the
schedule always addresses the voltages as words 0 to 2.
Status reads and configuration writes address the sets as they are stored.

Factor banks
~~~~~~~~~~~~

Each factor bank holds 32 words for each slot, at words 32s to 32s + 31.
The schedule addresses them relative to the slot. Saturable branch b keeps
its segment's conductance (bits 31:0) and history offset (bits 63:32) in bank
b mod 4, slot word 28 + b/4, which the curve search rewrites when the
segment changes. The rest of the layout is the schedule's own.

Schedule memory
~~~~~~~~~~~~~~~

A schedule word holds four ops, op j of lane j in bits 32j+31 to 32j. The
top bit of each op forms the issue distance to the slot's next word, with
op 0's bit as the least significant. A distance of 0 marks the last word of
the schedule. A distance of 1 breaks the rule and is taken as 2. A slot's
schedule starts at the address in its SLOT_CONFIG, and several slots can
share one. With three lanes, op 3 has no lane and is ignored apart from its
distance bit, so a schedule for three lanes leaves it empty.

Op format
---------

=====  =========  ===========================================================
Bits   Field      Meaning
=====  =========  ===========================================================
31     distance   one bit of the word's issue distance
30     bank_is_a  0: the bank value is the addend; 1: it is a multiplicand
29     hist       the bank value comes from the slot's history bank
28:27  bank       factor bank read, when hist is 0
26:20  addr       word in 6:1 and half in 0; a factor bank address has bit
                  6 at 0 and counts from the slot's first word
19:15  xsel       register operand X
14:10  ysel       register operand Y
9      neg        negate the product
8:6    dest       where the result goes
5:2    dsel       lane register or broadcast entry
1:0    flag       pivot or capture
=====  =========  ===========================================================

With B the bank value, the op computes, with one rounding,

- bank_is_a = 0: result = ±(X × Y) + B
- bank_is_a = 1: result = ±(B × X) + Y

where the sign is minus when neg is 1.

=====  ==============================================================
xsel   Operand
=====  ==============================================================
0-15   broadcast entry of the op's slot
16-19  lane register 0 to 3 of the op's lane and slot
24     reciprocal 0 of the slot
25     reciprocal 1 of the slot
26     +0.0
27     1.0
28     2.0
other  breaks the rule, reads as +0.0
=====  ==============================================================

====  ================  ==========================================================
dest  Name              Effect
====  ================  ==========================================================
0     none              no write
1     bank              the bank location that the op read
2     bank other half   the other half of the word that the op read
3     lane register     lane register dsel[1:0] of the op's lane and slot
4     broadcast         broadcast entry dsel of the op's slot
5     bank, broadcast   both
6     (reserved)        breaks the rule, no write
7     (reserved)        breaks the rule, no write
====  ================  ==========================================================

A bank write goes only to a factor bank. An op that reads a history bank
and names a bank destination breaks the rule and writes nothing.

=====  ========  =================================================================
flag   Name      Effect
=====  ========  =================================================================
0      none
1      pivot 0   the reciprocal of the result goes into reciprocal 0 of the slot
2      pivot 1   the reciprocal of the result goes into reciprocal 1 of the slot
3      capture   the result is captured at index {dest, dsel}, and written nowhere
                 else
=====  ========  =================================================================

A capture with index r below 16 writes record r's captured value. If r is a
saturable branch of the slot, the value is a flux and goes to the curve
search too. Index 16 + k (k from 0 to 5) writes the captured node voltage of
terminal k. Any other index breaks the rule.

An op with dest 0 and flag 0 is empty. The ops of one word must keep these
rules, which the schedule compiler keeps and the engine checks, setting the
schedule rule flag on a miss:

- the factor-bank reads of the word go to different banks, and at most one op
  reads a history bank;
- the factor-bank writes of the word go to different banks;
- no two ops of the word write the same broadcast entry;
- at most one op of the word is a pivot or a capture.

Timing of the issue pipeline
----------------------------

A word issued in cycle 0 reads the schedule memory in cycle 1, reaches the
lanes in cycle 2, reads its bank and register operands in cycles 3 and 4,
spends cycles 5 to 8 in the FMA, and writes its results in cycle 9. The
figures are parameters of the RTL package, which the schedule compiler reads.

================================================  ================
Rule                                              Issue distance
================================================  ================
next word of the same slot                        at least 2
op that reads a result (bank, register or         at least 5
broadcast)
op that reads a reciprocal                        at least 13 after
                                                  the pivot's op
================================================  ================

The guarantees hold whatever other slots issue in between, because results
are forwarded for as long as a read could still miss them. An op that issues
closer to its producer than these distances reads an undefined value, so the
schedule must not.

The curve search takes a flux from the write bus in cycle 9 of its op,
compares it with the branch's breakpoints three cycles later and, when the
segment changes, rewrites the branch's conductance word in the factor bank
seven cycles after the write bus. That is 12 cycles after a branch voltage
that the flux op read at the least distance, against a limit of 14. The
rewrite uses the bank's write port, so the whole issue pipeline, the
reciprocal unit included, holds for that one cycle: nothing issues, every
op in flight keeps its place, and nothing is written or captured. Each hold
is counted in HOLDS. The last word of a schedule is followed by 18 cycles
(not counting holds) before the slot decides whether to solve again, which
covers the last rewrite.

Arithmetic
----------

All values are IEEE 754 single precision (FP32). Subnormal inputs are read as
zero of the same sign. Each FMA computes ±(a × b) ± c exactly and rounds once
to nearest, ties to even, with an unbounded exponent. Then:

- a result below 2^-126 in magnitude becomes zero of the same sign;
- a result of 2^128 or more becomes infinity of the same sign;
- an exact zero sum is +0, unless both terms are -0;
- any NaN operand, infinity times zero, and infinities of opposite sign give
  the NaN 0x7FC00000;
- otherwise an infinite operand gives infinity of its sign.

The reciprocal of a pivot p is 1/p rounded to nearest even in the same way.
A zero pivot gives zero of its sign and sets the zero-pivot flag. A NaN or an
infinite pivot gives 0x7FC00000 and sets the NaN flag.

The curve search compares IEEE values, subnormal breakpoints included, with
-0 equal to +0. With lower and
upper the breakpoints of the current segment, a flux below lower moves the
segment down by one, a flux at or above upper moves it up by one, and a
segment never moves below 0 or above 7. A NaN flux moves nothing.

History update and Norton stage
-------------------------------

After the last solve of a step, the history unit runs through the slot's
records and terminals in this order, with its own FMA:

1. for each saturable branch r, flux term = 2 × flux - flux term;
2. for each linear record r that is not a saturable branch,
   i = G × v + J, then J = G × v + i;
3. for each terminal k in the slot's mask, I(k) = -(g(k) × x(k)) + 0, and
   I(k) = +0 for the other terminals.

It writes the results into the history bank. The NORTON packet then carries
g(k) and I(k) of the six terminals.

Requests that meet
------------------

===============================================  ==================================================
Requests                                         Outcome
===============================================  ==================================================
CONFIG_WRITE to a memory while a slot runs       dropped, counted as a dropped write
CONFIG_WRITE to a register while a slot runs     applied at once, or from the next step for
                                                 SLOT_CONFIG; SEGMENTS of a running slot dropped
STATUS_READ of a memory while slots run          each word waits for a cycle in which the engine
                                                 does not read that memory; the value is the one
                                                 in the memory then
restamp against a lane write to the same bank    the whole issue pipeline holds one cycle, and the
                                                 lane write follows in the next cycle
two restamps due in the same cycle               cannot happen: at most one capture per cycle
history unit write against an op that reads      cannot happen: the history unit writes a slot's
the same slot's history bank                     bank only after its last solve
VOLTAGE write against an op that reads           no conflict: the packet writes the other set
the voltages
capture against VOLTAGE or history write         the capture goes first, the packet's write waits
NORTON and STATUS packets                        each packet is written whole; their order is free
status read of SEGMENTS during a rewrite         returns the old or the new segment
===============================================  ==================================================
