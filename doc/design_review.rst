Design review
=============

Before any design work, the plan was reviewed by engineers who had no part in
writing it. They were given only the block requirements and the plan, and
they tried to break it by working concrete cases through it step by step:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. They
recomputed its budgets and reported only faults that they could show with a
failing case, and the plan was then fixed. A later change to the architecture
gets the same review. A second review, of the plan as fixed after the first,
found the cases in rows B1 to B5. Rows C1 to C6 list the other changes made to
the architecture, each with its reason. Rows D1 to D6 cover release 1.1, and
rows E1 to E5 the four-lane derivative of release 2.0.

A finding is high when the design would miss a target, lose data or stop,
medium when a figure or an outcome is wrong without that, and low when the
design works but costs more area or effort than it needs. A change that was
not prompted by a failing case is listed with the reason for it.

Each row names the testbench run or case, the flow check or the report that
covers it. The README says which of them pass.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - A1
     - A slot's solve is longer than its share of the interleave. With a
       reciprocal from two Newton steps on the 4-cycle FMA (17 cycles), a
       pivot costs 27 to 32 cycles, and a 16-level chain with its backward
       substitution, assembly and curve loop takes about 500 cycles, so a
       solve costs about 126 cycles instead of 96.
     - high
     - The pivot reciprocal takes 8 cycles (row C1). Results are forwarded
       from the write bus, so a consumer can issue 5 cycles after its
       producer. The forward substitution is folded into the factorization
       and U is stored pre-scaled. The compiler orders the nodes for a short
       elimination tree and fails a schedule whose critical path is over its
       limit.
     - schedule compiler's report (critical path), workload
   * - A2
     - The step does not close. 16 x 96 = 1,536 cycles leave 64. Three
       re-solves per slot cost at least 12 restamp holds, and with all slots
       ending together the history and Norton work ran past cycle 1,600. A
       measurement window across step boundaries gave about 99.6 cycles per
       solve.
     - high
     - History sources are read from the history banks, so the history unit
       does not write a factor bank. At most one capture happens in a cycle, so
       restamps cannot fall due together. BUSY_CYCLES
       counts only cycles in which a slot is not idle, and each NORTON packet
       is checked against its deadline. The throughput budget of the plan counts
       holds, end waits and the history tail and gives the word budget. The
       fixed slot priority first chosen here was replaced (row B1).
     - workload (cycles per solve and deadline), schedule compiler's report
       (word budget)
   * - A3
     - The op format cannot do the backward substitution without extra
       loads. An op read only its accumulator from a bank, but each backward
       term needs a U entry as a multiplicand, which adds about 47 load ops
       (about 407 ops, 102 words at full packing).
     - high
     - An op reads one operand from a bank, either its accumulator or a
       multiplicand. Row sums accumulate in a lane register while U streams
       from the banks, and the solution values are broadcast.
     - schedule compiler's report (op count, word count), single_step,
       workload
   * - A4
     - The restamp left the history source on the old segment. A re-solve
       across a knee (L from 1 H to 0.01 H) carried 1.020 A where the curve
       gives 1.040 A.
     - high
     - The restamp writes the segment's conductance and history offset as one
       64-bit word, and the next assembly forms the branch's history source
       from the flux term and that word.
     - saturation (a knee crossing, checked against the reference model)
   * - A5
     - A reset of one domain broke framing and lost credits. A core reset
       with 6 flits queued flushed them without returning their credits, and
       after two such resets the link was dead. A flush in mid-packet made
       the next payload flit decode as a header. A link reset alone left this
       tile's sender at zero credits. A Gray pointer cleared on one side
       raced the reset bridge.
     - high
     - rst_link_n is shared by both ends of a link. Each FIFO entry carries a
       start-of-packet bit, and only whole packets are sent. The two pointers
       are cleared together through a request and acknowledgement at a packet
       boundary. No credit is returned while the core is in reset, and the
       decoder then skips to the next packet start.
     - reset runs with the link partner model (each reset alone and both,
       at the minimum length, in each cycle of a transfer)
   * - A6
     - The history banks did not fit the west edge. Two stacks of two 28 um
       register files with a 10 um gap and halos need 126 to 134 um against
       a 125 um core, and the 133 link pins would have had to pass a 10 um
       window.
     - high
     - The four history banks stand in two columns of two in the north-west
       corner, about 64 um high, and the link pins and logic sit on the west
       edge below them.
     - floorplan and placement checks of the flow
   * - A7
     - A configuration write held back the packet stream. A CONFIG_WRITE
       held until every slot was idle left the VOLTAGE packets behind it
       queued, and three slots missed the step.
     - medium
     - A memory write while a slot runs is dropped and counted as a dropped
       write. Register writes take effect at once, so configuration does not
       wait in the packet stream.
     - config_while_running
   * - A8
     - The restamp hold did not hold the reciprocal unit. Two holds between
       a pivot's capture and its reciprocal's write let the next pivot's
       reciprocal overwrite the buffer before the last consumer of the old
       one had read it.
     - medium
     - A hold stops the whole issue pipeline, the pivot division included,
       and nothing is captured in a held cycle. Each slot has two reciprocal
       registers, selected by the pivot flag.
     - the testbench's check of each bank and register read against writes
       in flight, in saturation and workload
   * - A9
     - A word's issue distance was known only after the word issued. With
       one slot active, word 2 depends on word 1 with a distance of 7, but
       the sequencer learned the distance only when it read word 2, one cycle
       after it could have issued.
     - medium
     - Each word carries the issue distance to the slot's next word.
     - dependent_words
   * - A10
     - The power estimate was below that of the SRAMs alone. Their Liberty
       gives 1.345 pJ an edge, about 41 mW for 19 clock pins, and the IR
       limit adds 4 mW each (44 mW), against 90 mW claimed for the tile.
       Sparse straps over a 12 mA register file dropped about 69 mV.
     - medium
     - The estimate is about 120 mW, or 190 mA at 0.63 V, so the grid must
       hold an effective 0.1 ohm. Each macro gets several M5 straps with M6
       feeds no more than 10 um apart, and the drop is judged at the slow
       corner.
     - sign-off IR check
   * - A11
     - The cell area and count were understated. 12,500 scan flip-flops (not
       11,000) at 0.3645 um2, 2,000 to 3,500 hold buffers for the SRAMs' 50 ps
       hold, and the unit table's own 55,000 cells give 9,000 to 9,500 um2
       and 57,000 or more instances.
     - medium
     - The plan carries 9,500 um2 of cells and a core of about 196 x 131 um.
       The trial synthesis sets LANES and the cell count before the outline
       is frozen.
     - trial synthesis cell count in the run table, floorplan checks of the
       flow (utilization)
   * - B1
     - With fixed slot priority and 95-word schedules, a full step cannot
       finish in 1,600 cycles. Slot 3 gets only the issue cycles that slots
       0 to 2 leave, and after they finish it runs its remaining solves
       alone at the pace of its critical path.
     - high
     - The sequencer issues from the slot with the lowest sum of its words
       issued in the step and 16 times its slot number. No slot falls far
       behind, and the offset keeps the end waits and history work of the
       slots apart, so only the last slot's tail is exposed. Even so, 16
       schedules of 95 words do not fit with the holds and that tail, so the
       plan (section Throughput) derives a word budget per schedule, which
       the compiler enforces.
     - workload, schedule compiler's report (word count, word budget)
   * - B2
     - The next step's VOLTAGE packet can overwrite the terminal voltages of
       a slot that is still solving, so its re-solves read the next step's
       voltages.
     - high
     - Each slot has two voltage sets. A VOLTAGE packet writes the set that
       the slot does not use, and the slot switches sets when it starts a
       step.
     - workload (VOLTAGE packets during the step), late_and_early
   * - B3
     - A dependent op issued 6 cycles after its producer reads a stale value
       when another slot takes the issue cycle in between. Its bank read
       falls in the producer's write cycle and returns the old word, and the
       forwarding from the write bus has already passed.
     - high
     - Results are forwarded from the write bus and from a copy one cycle
       older, so an issue distance of 5 or more (13 or more for reciprocals)
       sees the result whatever other slots issue in between.
     - dependent_words (distances 5 to 7 with other slots issuing in
       between), workload
   * - B4
     - Credits are lost when the two ends of a link leave reset at different
       times. The end that leaves first returns its credits while the
       other's sender is still in reset and drops them, and the link stalls.
     - high
     - The receiver returns its first credit 32 link cycles after its reset
       ends, and the two ends of a link may leave reset at most 16 ns apart.
     - release-skew run
   * - B5
     - A STATUS reply longer than 16 flits blocks the transmit path. It cannot
       be whole in the 16-entry transmit FIFO, so neither it nor the
       NORTON packets behind it leave.
     - high
     - A STATUS reply holds at most 15 words. A larger count, or a count of
       0, is refused with code 2.
     - bad_packets (counts of 0, 15 and 16), config_readback
   * - C1
     - The planned reciprocal, a 12-bit seed table and one Newton step, is
       within one unit in the last place but not correctly rounded, so the
       reference model would have to copy the table and the Newton step bit
       for bit to agree with the RTL.
     - low
     - The pivot reciprocal is a correctly rounded, pipelined division of 8
       cycles, in a similar area. The model and the RTL then agree without a
       table.
     - single_step, saturation, zero_pivot
   * - C2
     - The curve search had a separate FP32 FMA, only to add the flux term
       to the scaled branch voltage.
     - low
     - Fluxes are held scaled by 2/dt, and the lane forms the flux in the
       capture op from the flux term (its bank operand, from the history
       bank) and the branch voltage. The curve search needs no FMA, and the
       loop takes 12 cycles from a branch voltage to its restamp, against
       the limit of 14.
     - saturation, schedule compiler's report (op count, with one capture op
       per saturable branch)
   * - C3
     - A core reset in the middle of a packet write left a partial packet in
       the transmit FIFO, which the neighbor would read with the next
       packet's header as payload.
     - high
     - The transmit FIFO shows a packet only once its last flit is written,
       so a core reset removes a partly written packet. The receive FIFO is
       not flushed by a core reset, and the decoder drops flits up to the
       next start of a packet, each returning its credit.
     - reset runs with the link partner model (a core reset in each cycle of
       a packet write), bad_packets
   * - C4
     - The plan left open how many saturable branches, segments and records a
       slot has, so neither the curve memories nor the history bank had a
       fixed map.
     - medium
     - A slot has at most 8 saturable branches of 8 segments each, at fixed
       curve addresses, and 16 history records.
     - config_readback (curve and history maps), saturation
   * - C5
     - The plan did not say where the history unit gets the solved values,
       and reading them from the factor banks would take read cycles that the
       running slots use. Nor did it define the current source of the Norton
       equivalent.
     - medium
     - The history unit works on the values that capture ops put on the
       write bus. The Norton equivalent of terminal k is its terminal
       conductance g(k) with the current source -g(k) x(k).
     - single_step and saturation (NORTON packets against the reference
       model), workload
   * - C6
     - From random start states (bench runs with Verilator seeds 5, 21 and
       42), the RTL checks in norton_out, lane_xbar and hist_update fired at
       the first clk_core edges. The reset synchronizer had powered up
       reading "not in reset", and no reset had yet reached the registers
       that the checks judge.
     - low
     - The checks in norton_out, pkt_ctrl, hist_update, lane_xbar and
       sched_seq wait for the first cycle of core reset. Only the checks read
       the flag, and the synthesized netlist is unchanged byte for byte. The
       link outputs are also undefined until rst_link_n has passed its
       synchronizer, which the interface specification now states.
     - both_resets from four random starts (with core_reset, link_reset and
       link_skew, and alone)

Release 1.1
-----------

Release 1.1 changes the specification after release 1.0 was signed off, and
is built as an ECO on the signed-off layout. The plan of the change got the
same review, by a reviewer given the requirements, the plan of the change and
the released repository. Row D1 is the change itself, and rows D2 to D6 are
that review's findings. The review also found that the first plan misread the
deadline margin: at three lanes the strobes of the full load come 2,134 cycles
apart, so the latest NORTON packet, at 1,599 cycles, leaves 535 cycles. The
reason for the change is therefore the overrun that no register counts.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - D1
     - A strobe that finds its slot still running the step before is not
       counted. The sequencer sets the strobe pending, the next step starts
       late and misses its real-time deadline, and no register shows it.
       Missed strobes and late packets are counted, but this case is
       neither.
     - medium
     - A change of the specification after release 1.0. OVERRUN at 0x28 + s
       counts such strobe edges for each slot, FLAGS bit 4 is set by any of
       them, and ID gives version 2. The unit overrun_count holds 65
       flip-flops. The RTL, model and testbench changes are patches in eco/.
     - overruns and overrun_races (counts from the specification),
       step_overruns (against the reference model), make eco_mutants
   * - D2
     - The starvation run reads 15 words from 0x28 and expects zeros. After a
       step, a register at 0x28 to 0x2B reads a count, so the testbench fails
       in CI and in sign-off.
     - high
     - The patched testbench reads the window of zero registers from 0x2C,
       above the new registers, and still checks it.
     - starvation, on the patched testbench
   * - D3
     - Equivalence of a stitched netlist fails on scan_out. With the chains
       stitched, each scan_out is the last flip-flop of its chain while the
       RTL ties it to 0, so an equivalence job set up as the flow's cannot
       pass on the ECO netlist.
     - high
     - The patched netlist is proved before layout with scan_en at 0 and
       scan_out taken off both sides. The sign-off equivalence check
       compares the final netlist under its scan entry.
     - make eco_equiv, and the equiv check of xfmr_engine-eco
   * - D4
     - A per-slot latency register (two 16-bit stamps and two 16-bit fields a
       slot, about 256 flip-flops) adds about 210 um2 and takes the routed
       utilization from 56.6% to about 57.3%, past the floorplan check's
       57%.
     - high
     - The change is an overrun counter a slot, a flag and the version,
       about 65 flip-flops. The whole synthesis of the patched RTL records
       the added area before any ECO step.
     - the reference synthesis of release 1.1, and the floorplan check on
       the ECO layout
   * - D5
     - One build and one configuration cannot hold both releases. With the
       change in rtl/, make rebuilds every stage from the new RTL and leaves
       no release 1.0 database to patch, and keeping the synthesized netlist
       at 1.0 fails equivalence on the new registers.
     - high
     - rtl/, tb/ and model/ and the flow stay at release 1.0. The changes are
       patches applied to a copy, and the ECO has its own sign-off
       configuration with the same limits, a frozen table from the release
       1.0 final database, and the whole synthesis of the patched RTL as its
       reference.
     - make signoff and make eco_signoff from one clean checkout
   * - D6
     - New flip-flops joined to the nearest leaf nets move the clocks of the
       other sinks. When tried for the memory clock pins, that raised skew
       to 55.4 ps and slew to 68.4 ps, and with 9.1 ps of hold slack at FF
       the moved clocks would force repairs on paths that the ECO does not
       touch.
     - medium
     - The new flip-flops get leaf buffers of their own, fed from the
       existing tree beside them, so that the clocks check and the tree's
       skew aim hold.
     - the ECO clock report, and the clocks check of xfmr_engine-eco

Release 2.0
-----------

The four-lane derivative was planned after release 1.1 and reviewed in the
same way, from the requirements, the plan of the derivative and the released
repository. Rows E1 to E5 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - Every test case expects a three-lane identity value. The release 1.1
       bench patch puts the ID reply 0x58464D45_00020403 into the case
       files, and at four lanes the tile replies 0x58464D45_00020404, so
       the case runs, their repeats on the netlists, the mutant check and
       the model's case check fail if only the workload case is written
       again.
     - high
     - After the patches, make writes every case again in the copy with
       the model at the package's lane count, and runs the model's case
       check on them.
     - make l4_src (case check), and the bench, gatesim and mutants checks
       of xfmr_engine_l4
   * - E2
     - The reset check compares the ID with a three-lane literal in a locked
       testbench file, so it reports an error at four lanes on the RTL and
       on the routed netlist.
     - high
     - The derivative's bench patch changes that one value in the copy to
       take the lane count from the package, as the main bench does. No
       other bench line changes.
     - the reset check of make l4_signoff on the derivative's RTL and final
       netlist
   * - E3
     - A new issue offset can fail the issue-order run, which fails when
       neighbouring slots end more than 100 cycles apart. The gap is about
       three times the offset (49 cycles at 16), so an offset of 34 or more
       fails it.
     - medium
     - The offset is chosen from 0 to 32 words by the model's timing
       estimate at four lanes, and the candidate must pass the issue-order
       run, or 16 stays.
     - the issue_order run of xfmr_engine_l4, and the offset table of the
       throughput record
   * - E4
     - The outline was fixed before the derivative's RTL froze. A register
       stage added after the first full pass on the four-lane broadcast or
       fan-out (about 900 scan flip-flops for each 1% of a 33,000 um2 core)
       can push the routed utilization past the floorplan check's 57% on an
       outline already fixed, and the derivative's limits hold no die area
       goal.
     - medium
     - The first full pass uses a provisional outline, the RTL is frozen
       with every timing change in it, and the outline is then derived from
       a pass of the frozen RTL, to be locked as a die area goal.
     - the frozen-outline derivation in the plan (Release 2.0), the
       floorplan check of the derivative's layout
   * - E5
     - Views renamed at hand-off match no RTL and were never judged.
       Renaming the LEF, GDS, Liberty and netlist to a new cell name after
       sign-off leaves a top with no RTL of that name, while DRC, LVS and
       the model checks ran on xfmr_engine.
     - medium
     - The derivative keeps the signed-off name xfmr_engine in its views,
       in a folder of its own. Release 2.0 is an alternative to release
       1.x, and a chip uses one of them.
     - the derivative's configuration, which judges xfmr_engine; the
       hand-off of release 2.0 follows with its closure

A review of the plan for the derivative's outline, closure, hand-off and
release found the cases in rows F1 to F4.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - F1
     - The outline held 3:2 at the core, not at the die. The core of
       222.048 x 149.04 um (1.490) left the die at 226.368 x 153.36 um,
       aspect 1.476, while release 1.0's die is 1.4985, and the die is what
       the chip top tiles and the abstract gives. No check read the aspect.
     - high
     - The outline is derived again at the die from the same frozen pass:
       core 222.48 x 146.88 um, die 226.8 x 151.2 um (34,292.16 um2,
       aspect 1.500), 56.4% at the freeze's figures. The floorplan check
       judges the die's aspect, 1.5 within 0.5%.
     - the floorplan check (fails on the first derivation's layout, passes
       on releases 1.0, 1.1 and 2.0), the die area goal of xfmr_engine_l4
   * - F2
     - The derivative's hand-off could take release 1.0's database. The
       hand-off rules default their source to release 1.0's flow folder,
       so views of that database would pass every read-back check, and the
       manifest's commit left out l4/, eco/ and the derivative's make file.
     - high
     - make l4_handoff writes the views from build/l4/flow into a folder of
       its own, names those sources in the manifest, and fails unless the
       abstract measures 226.8 x 151.2 um.
     - make l4_handoff, and its size check seen to fail on release 1.0's
       database
   * - F3
     - A closure fix in the shared settings or stage scripts would move
       releases 1.0 and 1.1. Their stage stamps include those files, so a
       hold or density fix there rebuilds 1.0 to another final DEF, and the
       1.1 ECO built on it moves.
     - medium
     - Every closure change of the derivative goes through its own settings
       in flow/l4.mk (the placement density is the one so far).
     - the release clone's comparison of both final DEFs, byte for byte
   * - F4
     - CI never checked the derivative's outline. It ran the flow, the
       floorplan check and the early sign-off for release 1.0 only, so a
       wrong core size would pass CI and show only in the whole sign-off.
     - medium
     - CI runs the derivative's flow through global placement with its own
       checks, the floorplan check among them, and the early sign-off,
       within 17 minutes.
     - CI on a clean clone, with its time in the README

Release 2.1
-----------

The 900 MHz grade was planned after release 2.0 and reviewed in the same
way. Rows G1 to G5 are that review's findings. Row G6 is the testbench's
clock alignment, which the grade's first sign-off showed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - The closure order rested on a provisional figure and retried a failed
       fix. It named the FMA path at placement on the provisional core as
       the worst, while on release 2.0's routed design the reciprocal comes
       to about -78 ps at 1.111 ns, and its second fix, lanes beside their
       factor pair, had failed global routing in every guided attempt.
     - medium
     - The grade's classes are read from its own placed and routed reports
       by group (make l4_900_groups). Synthesized at the new period, the
       first pass met setup at SS in every group (reciprocal +31.6 ps), so
       no timing class needed a fix and the lane pairing was not tried.
     - the grade's routed path report by group in its closure record
   * - G2
     - One more FMA stage would break release 2.0's schedules under the same
       identity. FMA latency and issue distances are package parameters,
       and with no interlock a schedule compiled for release 2.0 would read
       undefined operands while the ID register reports no change.
     - high
     - The grade keeps release 2.0's frozen RTL unchanged. No path report
       called for an RTL change, so latencies, issue distances and the
       identity value are release 2.0's.
     - the bench with release 2.0's cases on the grade's RTL and netlists
       in the grade's sign-off, every run with the alignment of row G6
   * - G3
     - No area was left on the fixed die for the planned fixes. Release 2.0
       routes at 56.4%, which leaves about 188 um2 of cells below 57%, and
       one more FMA stage alone is about 252 um2 of scan flip-flops.
     - medium
     - Threshold voltage comes before drive, and no stage is added. The
       grade routes 13,596 um2 of cells, 27 um2 above release 2.0, at 56.5%.
     - the floorplan check of the grade's routed design
   * - G4
     - The grade's constraints would move every earlier release's stamps.
       The release flow's setup stamp reads ``constraints/*.sdc``, and the
       hand-off read constraints/func.sdc at 1,250 ps.
     - medium
     - The grade's SDC stands in constraints/l4_900/ and reaches the flow
       (SDC_FILE, SHIFT_SDC_FILE) and the hand-off (HANDOFF_CONSTRAINTS) as
       variables. Its stage scripts of its own (pins) go through the stage's
       script variable, so no release's stage script or stamp changes.
     - the stage stamps of releases 1.0 and 2.0 compared before and after,
       and the release clone's final DEFs of 1.0, 1.1 and 2.0 compared byte
       for byte
   * - G5
     - The grade's hand-off could not tell itself from release 2.0. Release
       2.0's database has the same die and pins, so size and pin checks pass
       on it, and views of build/l4/flow or with func.sdc at 1,250 ps would
       ship as the 900 MHz grade.
     - high
     - make l4_900_handoff also fails unless the delivered func.sdc gives
       clk_core 1.111 ns, the final DEF is not release 2.0's, and the
       database meets clk_core at 1.111 ns at SS with its own SPEF.
     - make l4_900_handoff, and its failing record on release 2.0's
       database
   * - G6
     - The race sweeps aligned their trials on a core cycle that is a
       multiple of 4, which brings the clocks back to the same phase with
       clk_core at 1.25 ns or 1.0 ns against clk_link at 1.0 ns. At 1.111 ns
       (1.112 ns as the simulator applies it) the phase repeats every 125
       core cycles, the NORTON packet's arrival across the link moved by a
       cycle between trials, and overrun_races failed on the RTL and both
       netlists: after overruns at 45 and 46 the next NORTON packet came
       138 and 139 cycles after the first strobe.
     - medium
     - align_clocks in eco/bench.patch takes both periods from the half
       periods as applied and waits for a multiple of link period /
       gcd(core period, link period): 4 at 1.25 ns, 125 at 1.111 ns, 1 at
       1.0 ns. Each aligned start checks its offset from the core edge to
       the next clk_link rise against the first start's; with the count
       held at 4 that check fails the sweep's run at 1.111 ns.
     - bench, gate-level, coverage and mutant runs of releases 1.1 and 2.0
       at 1.25 ns and of the grade at 1.111 ns; bench and gate-level runs
       of each at the other period (make bench_periods); overrun_races at
       1.0, 1.111 and 1.25 ns on the RTL (runs/bench_alignment.rst)

Release 2.2
-----------

The power recovery of the four-lane tile was planned after release 2.1 and
reviewed in the same way. Rows H1 to H5 are that review's findings. The
review also worked the power arithmetic (19 clock pins at 1.345 pJ an edge
give 40.9 mW at 800 MHz, and 90 mW is 15.4% below 106.4 mW), the exactness
of gating for the memory models, the host access paths, shift mode and
reset, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - H1
     - Gated memory clocks had no place in the released clock tree. Release
       2.0's tree script hangs each memory pin on a BUFx12 beside the
       nearest leaf. With a gate in front it finds no leaf and adds the
       gate's delay to every memory clock, and a gate at the macro driving
       its 25 fF pin alone gives about 148 ps of slew at SS against the
       60 ps limit. A late memory clock costs setup on the read paths and
       hold on up to 1,430 memory inputs at FF.
     - high
     - The level's tree script (flow/l4_lp_cts.tcl) takes the gates off the
       tree and hangs each beside the nearest leaf buffer, fed from its
       input net, driving a kept BUFx12. Gate and buffer are SLVT, and a
       memory that still arrives late is fed from one level up through a
       BUFx2 of its own.
     - make l4_lp_clock_report after the tree and after routing (every
       memory pin inside the registers' spread at SS and FF, slew under
       60 ps at TT), and the hold buffer count against release 2.0's
   * - H2
     - The fallback for a late gate enable could not be built. The schedule
       memory's ce is the issue choice on due and hold, the factor banks'
       wen takes the restamp, host write and hold, and hold is one register
       driving 73 gate enables in the crossbar, so no register holds these
       enables a cycle early. The plan also put the equality assertion into
       the locked testbench.
     - medium
     - Each gate enable is built from registers and covers its port enable,
       which stays on the macro pin. The assertions are the level's own, in
       its RTL patch, and the gating check is a bench of its own beside the
       locked testbench, shown failing with the schedule memory's gate
       enable held low.
     - placed timing by gate enable pin (make l4_lp_groups); make
       l4_lp_gating on the RTL and the final netlist; the sign-off's
       faults schedule_memory_gate_held_low and its netlist twin
   * - H3
     - No area budget was left on the fixed die. 57% of the 32,678 um2 core
       is 18,626 um2 against 18,438 um2 used by release 2.0, so 188 um2 is
       left, and hold buffers on memory inputs, operand isolation in four
       lanes and 19 gates would take about 143 um2 before any setup repair.
     - medium
     - The budget is derived in the plan (Release 2.2, Area). The memory
       clocks arrive inside the registers' spread, so hold repair added no
       buffers over release 2.0's count, and no operand isolation was added.
     - the floorplan check at global placement and on the routed design,
       the hold buffer count in the clock report
   * - H4
     - The power figure includes the testbench's idle time. The workload
       run lasts 18,229 cycles, of which its time steps take 12,800, and
       idle cycles cost the memories as much as busy ones in release 2.0 and
       almost nothing in release 2.2, so part of the gain is the bench's idle
       share, and a chip running steps back to back draws more.
     - medium
     - The locked goal stays on the whole run, release 2.0's basis. A figure
       over whole time steps only is measured for both releases on the same
       netlists and activity, and quoted in the integration guide.
     - make l4_lp_measure_2_0 and l4_lp_measure_2_2 (Power of the four-lane
       tile by memory, unit and register)
   * - H5
     - CI would be oversubscribed. It took 20.1 to 21.2 minutes on 7 cores
       with seven lanes, and a bench lane with coverage and mutants and a
       flow lane to global placement add to it.
     - medium
     - The level's bench lane runs the mutants of the lines its patch adds
       (make l4_lp_mutants) in place of the sign-off's mutant check, which
       runs in its whole sign-off, and holds the gating check.
     - CI on clean clones on 7 and 15 cores, with its times in the README

Release 2.3
-----------

The spare cells of the power-recovered tile were planned after release 2.2
and reviewed in the same way. Rows S1 to S5 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - Spares kept from the floorplan on could not be stitched or clocked.
       Scan stitching reconnects each flip-flop's scan input, the tree
       builder moves each sink's clock pin, and the scan enable's buffer
       tree and shift-mode hold repair rewire the rest; a kept instance or
       net refuses each edit, and CI's flow lane stops before the stitch,
       so CI would pass while the release build failed.
     - high
     - The floorplan script keeps only the spare gates and the tie nets.
       The spare flip-flops are stitched, clocked and repaired as every
       other flip-flop, and the level's tree script keeps them from
       resizing and removal once its hold repair is done. Before the
       stitch a spare flip-flop's scan input is on its own QN, never on a
       tie net.
     - the level's flow to the final DEF (stitch log with 16 chains of
       the spares included, shift hold at FF in the sign-off), make
       l4_sp_spares on the final DEF (every spare flip-flop in a chain,
       no spare moved or changed master since the islands' stage)
   * - S2
     - The synthesis constraint fix had already failed routing on this
       RTL. Release 2.2's trial with common.sdc overflowed four edges and
       raised hold buffers by about 480, synthesis could not read the
       sign-off's SDC helper, and with spares and constraints changed in
       one run a failure could not be traced to either.
     - high
     - The spares were laid out first on release 2.2's synthesis settings.
       The whole constraints were then tried as a run of their own, from a
       synthesis SDC of the level's own written from its files
       (scripts/l4_sp_synth_sdc.py), and kept, since that run routed
       without overflow at 56.9% and kept the clock report. A check of
       the synthesis log fails on any unread line.
     - both runs through global route, the final DEF and the clock report
       (runs/l4_sp_closure.rst, Constraints in synthesis); make
       l4_sp_synth_sdc_fault
   * - S3
     - Reach, island count, regional bias and area could not all hold. A
       uniform 8 x 5 grid reaches 28.6 um, rows beside the schedule memory
       are about 24.7 um from any free site, and 20 um everywhere needs
       55 to 60 islands, 103 to 112 um2 of the 121 um2 left.
     - medium
     - The reach is measured as the Manhattan distance from every point of
       the cell rows to the nearest spare of each kind, by region: at most
       20 um in the control regions and 30 um elsewhere. The table of 50
       islands is generated from the floorplan's rows to meet it.
     - make l4_sp_spares on the final DEF and make l4_sp_spares_floorplan
       on the islands' stage (CI), by region and kind
   * - S4
     - Packet-control fixes had no spare core-clock flip-flop: the west
       band holds 1,371 clk_core flip-flops of the packet control beside
       1,265 clk_link ones of the link port, and link-clock spares alone
       would make a status fix a new crossing.
     - medium
     - Each west-band island has one spare flip-flop on clk_core and one
       on clk_link.
     - make l4_sp_spares: the reach of the spare flip-flops of each clock
       by region, and each spare flip-flop's clock traced to its root
   * - S5
     - Chains balanced to one flip-flop is not the stitcher's rule, which
       cuts by count, never inside a synchronizer, and bounds the lengths
       within 10%.
     - medium
     - The chains keep the stitcher's rule, and their 16 lengths are
       recorded (14 of 1,079 to 1,080 flip-flops on clk_core, 2 of 639 to
       640 on clk_link).
     - the level's stitch log, the scan shift check of all 16 chains in
       make l4_sp_signoff, and the crossing check of the sign-off

Release 2.3.1
-------------

The metal-only fix on the spare-cell tile was planned after release 2.3 and
reviewed in the same way. Rows F1 to F4 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - F1
     - The equivalence pairs the flag with a same-named spare whose data
       input is tied. The RTL names every spare flip-flop
       (u_spares.u_island_NN.u_flop_a) with D on the tie net, and renaming
       a cell in the database counts as a removed and an added cell. A
       patch that adds the flag as a new register of pkt_ctrl leaves
       u_flop_a with next state 0 and the flag with no partner.
     - high
     - The RTL patch makes island 34's u_flop_a the flag register. The
       island takes a parameter and a data input that only that instance
       uses, and nonconv_flag computes the next state from the cell's
       inverted output.
     - the fix level's equiv and rtl checks; the equivalence of the
       netlist edited by the table with the patched RTL (make
       l4_sp_eco_equiv_netlist)
   * - F2
     - The read terms need whole-address selects, and bit 16 has no net to
       join. The read value is decoded from word_address[7:0] and chosen
       against memory data later, so a bit-5 term joined after that choice
       through the 8-bit decode returns bit 5 on a read of curve
       breakpoint word 0x0001_0003. The identity's bit 16 is a constant 0.
     - high
     - The RTL patch is written from the specification first, with both
       terms from nonconv_flag selected by the whole word address. The
       routed netlist already holds whole-address selects of addresses 3
       and 0 (the overrun bit's decode and its address-0 twin), found by
       evaluating the functions of the nets behind the word address
       register, so no decode is built from spares. The terms join the
       read value after the memory choice, which the whole-address selects
       keep correct.
     - bench reads of memory words at low addresses 0x03 and 0x00 in all
       five memories with the bit set (not_converged), the identity read
       in the workload run, equiv
   * - F3
     - The edits are refused on release 2.3's database, which holds
       dont_touch on the spare gates, their tie nets and the spare
       flip-flops.
     - medium
     - The edit stage lifts dont_touch on exactly the table's 13 spare
       instances and 4 tie nets, applies the edits and sets it again. Its
       log shows the first edit refused while dont_touch holds (ODB-0370).
     - the edit stage's log; make l4_sp_eco_spares (every free spare tied,
       unloaded and in its chain)
   * - F4
     - Rerouting a tapped net whole can change a held layer. A tapped net
       with an M5 segment or a V4 cut loses it when routed again, and
       [frozen] layers fails though no new wire reaches M5.
     - medium
     - Each candidate net's layers are listed from the start DEF. The
       first table tapped four nets that reach M5 to M7, and the router
       routed those four again whole, so the table was rewritten to tap
       only nets that stay on M1 to M4. A tapped net keeps every old
       wiring statement and gains only the route's new shapes, and a net
       that loses a pin is routed whole.
     - the splice log (no held layer lost or gained), [frozen] layers, the
       mask list of the hand-off (six layers: M2 to M4 and V1 to V3)

Release 2.4
-----------

Row V1 is a fault of releases 1.0 to 2.3.1, found in the delivered tile
after release 2.3.1. Its fix is release 2.4.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - V1
     - A VOLTAGE packet is written into its set before it is whole. The
       decoder chose the set at the header and wrote each payload flit as
       it arrived, and handed the packet over after the third write. A
       step that started in between, or in the cycle of the handover, ran
       on the new packet's voltages under the waiting packet's tag with no
       voltage overrun counted, and the next step ran under the new tag on
       old voltages. A link reset after one or two payload flits left them
       over a waiting packet, whose step then ran on a mix of both.
     - high
     - The decoder holds the payload in its reply buffer and writes it
       only once the packet is whole, into the set that the slot does not
       use after the cycle of the first write. The slot does not start
       from the next cycle to the cycle of the handover, and a flush does
       not stop a whole packet.
     - bench runs voltage_races (a strobe and a restart in each cycle
       around the second packet's arrival and handover) and voltage_reset
       (a link reset in each link cycle of its arrival), at four and three
       lanes; both fail on release 2.3.1's RTL

Known weaknesses
----------------

Three pieces of logic guard cases that no input within the interface
specification reaches. The mutant check leaves a survivor in each, which no
test can catch, and the table gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 32 43 20

   * - No.
     - Logic
     - Why no allowed input shows it
     - Nearest test
   * - W1
     - tx_discard in link_port drops the rest of a packet whose first flit
       reached the transmit FIFO while a flush held its pointers cleared.
       The survivor keeps only the first flit out (!tx_last inverted), so
       the tail is written.
     - The tail is written with the pointers released, but the flush clears
       them again at the packet's end unless the core has stopped seeing the
       request by then. The arbiter starts no packet while the core sees the
       request, apart from the cycle in which the last flit of the packet
       before is in the output register. At most a reply and a NORTON packet
       follow the packet in progress, so the last dropped flit comes about
       40 core cycles after the request reaches the core. The core sees the
       request for the whole link reset, at least 64 ns or 51 core cycles.
     - reset_sweep (link reset across the start of a reply)
   * - W2
     - host_read_hit in hist_update enables the read of the history bank
       that a host read addresses. The survivor enables all four banks.
     - The extra enables change only banks that nobody else reads in that
       cycle, because a reader's own enable and address take the other
       banks. Every reader takes the word in the cycle after its own read
       (the lanes keep a copy over a hold), so no reader sees the output of
       a bank that it did not read.
     - long_status (history reads among steps)
   * - W3
     - link_running gates the credit pulses. Forcing it to 1 in every use
       fails every run. The survivor forces it only in the credit pulse
       enable, and in the send enable, which tx_fifo_valid already gates.
     - The credit pulses start 31 link cycles after the reset ends. The
       core acknowledges the flush about 33 ns after the request (4 link
       cycles to raise it, 3 core cycles of synchronizer, at most 15 flits
       to a packet boundary, 2 core cycles and 3 link cycles back), within
       the 64 ns minimum reset. The request therefore falls in the first
       link cycles after the reset, long before the first credit.
     - link_reset, link_skew

The testbench had one weakness of its own, found when the 900 MHz grade
first ran it (row G6). Its race sweeps aligned the two clocks by waiting for
a core cycle that is a multiple of 4, which holds the phase with clk_core at
1.25 ns or 1.0 ns against clk_link at 1.0 ns but not at 1.111 ns, where the
overrun_races sweep failed on the RTL and both netlists. align_clocks in
eco/bench.patch now takes the count from the periods as applied and checks
the phase of every aligned start. The locked copy of eco/bench.patch now
holds that fix. While it did not, the lock check failed and no whole
sign-off could pass, since the sign-off command takes no pending row for
the lock ("the lock can't be left open"), and CI accepted that one item as
a listed miss (runs/bench_alignment.rst, The lock item in CI). The list
of misses is empty since commit 761a4e9, at which the grade's whole
sign-off and its release run end in SIGNOFF PASS (runs/release.rst,
Release 2.1). The alignment check reads the phase from the last
clk_link rise and the period measured at each start, so it assumes clocks
of fixed period, as every run applies them.
