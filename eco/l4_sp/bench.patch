diff -ruN -x __pycache__ -x '*.orig' -x '*.hex' a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 03:36:39.874855432 +0000
+++ b/tb/README.rst	2026-12-25 03:57:35.985192949 +0000
@@ -153,6 +153,17 @@
                        step, across the start of the next one, across a write
                        to CONTROL or to the flag, and across the words of a
                        register read
+not_converged          steps that converge, in one solve and in four, leave the
+                       not-converged bit of FLAGS clear, and a step that does
+                       not converge sets it, in each slot in turn. The bit stays
+                       set over converged steps and over writes of 0 or of ones
+                       to the other bits, and a write of 1 or a core reset
+                       clears it. Memory words at low addresses 0x00 and 0x03
+                       read their own contents with the bit set and clear.
+not_converged_races    the end of a step that does not converge swept cycle by
+                       cycle across a FLAGS read and a later write of 1 to the
+                       bit, the same read and write against an overrun, and a
+                       SLOT_STATUS read in place of the FLAGS read
 =====================  ==========================================================
 
 The race trials each start from a core reset, at the same phase of the two
@@ -166,9 +177,25 @@
 register write in the same way, and the same write to FLAGS must leave the
 flag set when the overrun falls in that cycle.
 
+not_converged_races starts its trials in the same way and sweeps the strobe
+that starts the step, so the end of the step moves by one core cycle a trial
+across a FLAGS read and a write of 1 to the bit, both sent at fixed times.
+The read shows the bit up to one offset, and the bit survives the write from
+a later one. The overrun bit, with the strobe of an overrun swept against the
+same read and write, gives the distance between these two turns for a bit
+that a write in the cycle of its set leaves set. The not-converged bit must
+turn at the same distance, so that its first surviving trial has the write
+in the cycle of the set. A SLOT_STATUS read sent at the time of the FLAGS
+read must show the new count from the same offset as the bit.
+
 The directed tests load a one-word schedule of empty ops into every slot,
 with all six terminals in the mask (issue_order and overruns load longer
-schedules of empty words). Each step then returns
+schedules of empty words). The not-converged tests load one word that
+captures a flux of 2.0 for saturable branch 6, whose upper breakpoint is
+1.0 in every segment, so the branch moves up one segment a solve until
+segment 7. SEGMENTS then chooses the outcome: a step from segment 0 does not
+converge, one from segment 4 converges in four solves and one from segment 7
+in one. Each step returns
 I(k) = -(g(k) x(k)) from the values that the bench writes into the history
 bank, and the bench chooses g and x so that every product is exact.
 
diff -ruN -x __pycache__ -x '*.orig' -x '*.hex' a/tb/reset_xcheck_tb.sv b/tb/reset_xcheck_tb.sv
--- a/tb/reset_xcheck_tb.sv	2026-12-25 03:36:39.874517369 +0000
+++ b/tb/reset_xcheck_tb.sv	2026-12-25 03:39:04.030018971 +0000
@@ -11,7 +11,7 @@
   localparam realtime RESET_ACTED = 32.0;
   localparam int RUN_CYCLES = 2000;
   localparam logic [13:0] TAG = 14'h2A5C;
-  localparam logic [63:0] ID_VALUE = {32'h5846_4D45, 8'd0, 8'd2, 8'd4, 8'(xfmr_pkg::DEFAULT_LANES)};
+  localparam logic [63:0] ID_VALUE = {32'h5846_4D45, 8'd0, 8'd3, 8'd4, 8'(xfmr_pkg::DEFAULT_LANES)};
 
   logic        clk_core = 1'b0;
   logic        clk_link = 1'b0;
diff -ruN -x __pycache__ -x '*.orig' -x '*.hex' a/tb/xfmr_tb.sv b/tb/xfmr_tb.sv
--- a/tb/xfmr_tb.sv	2026-12-25 03:36:39.874576860 +0000
+++ b/tb/xfmr_tb.sv	2026-12-25 03:43:46.827654990 +0000
@@ -21,6 +21,21 @@
   // Race trials send their register write this many cycles after the first strobe.
   localparam int WRITE_SENT = 12;
 
+  // The not-converged tests give one saturable branch of each slot a one-word schedule at word 120 that
+  // captures a flux of 2.0, against breakpoints that put it above every segment. A step started at
+  // segment 0 then moves in all four solves and does not converge, one started at segment 4 converges
+  // in the fourth solve, and one started at segment 7 in the first.
+  localparam int CAPTURE_BASE = 120;
+  localparam int CAPTURE_BRANCH = 6;
+  localparam logic [63:0] CAPTURE_SETUP = SLOT_SETUP | (64'(1 << CAPTURE_BRANCH) << 8) | 64'(CAPTURE_BASE);
+  localparam int LAGGING = 0;
+  localparam int CONVERGES_LATE = 4;
+  localparam int CONVERGES_AT_ONCE = 7;
+
+  // Memory words at low addresses 0x00 and 0x03, and two patterns for them: bits 5 and 16 clear, and set
+  localparam logic [63:0] PATTERN_CLEAR = 64'h5A5A_A5A5_0F0E_C3C3;
+  localparam logic [63:0] PATTERN_SET = ~PATTERN_CLEAR;
+
   // Addresses from 0x2C to 0xFF hold no register and read as 0, so a 15-word read there gives a known 16-flit reply.
   localparam logic [31:0] UNUSED_REGISTERS = 32'h2C;
   localparam logic [63:0] ALL = '1;
@@ -661,8 +676,8 @@
     reply_word(id_tag, 0, id);
     reply_word(count_tag, 0, busy);
     reply_word(count_tag, 1, solves);
-    if (id[63:32] != ID_VALUE[63:32]) begin
-      fail($sformatf("workload: ID reads %016h", id));
+    if (id != ID_VALUE) begin
+      fail($sformatf("workload: ID reads %016h, expected %016h", id, ID_VALUE));
     end
     if (solves[31:0] == 32'd0) begin
       fail("workload: SOLVES is 0");
@@ -1956,6 +1971,461 @@
     race_reads(REG_FLAGS, 1, FLAG_OVERRUN, first_idle - 2);
   endtask
 
+  // not-converged steps
+
+  // one op: history word 48 (0.0) plus 1.0 x 2.0, captured as the flux of the branch
+  function automatic logic [31:0] capture_op(int branch);
+    return {1'b0, 1'b0, 1'b1, 2'd0, 6'd48, 1'b0, 5'd27, 5'd28, 1'b0, 3'd0, 4'(branch), 2'd3};
+  endfunction
+
+  // load the capture schedule, the curves of the branch and its history words in every slot
+  task automatic load_capture();
+    words_t curve;
+    words_t conductances;
+    int tag;
+    for (int segment = 0; segment < 8; segment++) begin
+      curve.push_back({32'h3F80_0000, 32'hFF80_0000});
+      conductances.push_back({32'd0, build::f32(real'(segment + 1))});
+    end
+    write_words(MEM_SCHEDULE + 32'(2 * CAPTURE_BASE), '{64'(capture_op(CAPTURE_BRANCH)), 64'd0});
+    for (int s = 0; s < 4; s++) begin
+      write_words(MEM_BREAKPOINTS + 32'(64 * s + 8 * CAPTURE_BRANCH), curve);
+      write_words(MEM_CONDUCTANCES + 32'(64 * s + 8 * CAPTURE_BRANCH), conductances);
+      write_words(MEM_HISTORY + 32'(256 * s + 16 + 2 * CAPTURE_BRANCH), '{64'd0, 64'd0});
+      write_words(MEM_HISTORY + 32'(256 * s + 48), '{64'd0});
+    end
+    read_words(MEM_SCHEDULE + 32'(2 * CAPTURE_BASE), '{64'(capture_op(CAPTURE_BRANCH)), 64'd0}, compare_all, 1'b0, tag);
+    read_words(MEM_BREAKPOINTS + 32'(64 * 3 + 8 * CAPTURE_BRANCH), curve, compare_all, 1'b0, tag);
+    drain(STEP_LIMIT);
+  endtask
+
+  function automatic logic [63:0] segment_word(int segment);
+    return 64'(segment) << (3 * CAPTURE_BRANCH);
+  endfunction
+
+  // set the starting segment of each slot; the slots must be idle
+  task automatic start_segments(int segments[4]);
+    int tag;
+    words_t values;
+    for (int s = 0; s < 4; s++) begin
+      values.push_back(segment_word(segments[s]));
+    end
+    write_words(REG_SEGMENTS, values);
+    read_words(REG_SEGMENTS, values, compare_all, 1'b0, tag);
+  endtask
+
+  task automatic expect_flags(logic [63:0] flags);
+    int tag;
+    read_words(REG_FLAGS, '{flags}, compare_all, 1'b0, tag);
+  endtask
+
+  // steps and not-converged steps of each slot, and the segments that the steps ended on
+  task automatic expect_steps(int steps[4], int lagging[4], int segments[4]);
+    int tag;
+    words_t values;
+    words_t ends;
+    for (int s = 0; s < 4; s++) begin
+      values.push_back((64'(lagging[s]) << 16) | 64'(steps[s]));
+      ends.push_back(segment_word(segments[s]));
+    end
+    read_words(REG_SLOT_STATUS, values, build::same_words(64'hFFFF_FFFF, 4), 1'b0, tag);
+    read_words(REG_SEGMENTS, ends, compare_all, 1'b0, tag);
+  endtask
+
+  // memory words at low addresses 0x00 and 0x03 of every memory
+  function automatic words_t low_words();
+    words_t addresses;
+    addresses.push_back(MEM_BREAKPOINTS);
+    addresses.push_back(MEM_CONDUCTANCES);
+    addresses.push_back(MEM_HISTORY + 32'h300);
+    addresses.push_back(MEM_FACTOR + 32'h200);
+    addresses.push_back(MEM_SCHEDULE + 32'h100);
+    return addresses;
+  endfunction
+
+  // write a pattern at both words of each block; the slots must be idle
+  task automatic write_low_words(logic [63:0] pattern);
+    words_t addresses;
+    addresses = low_words();
+    foreach (addresses[i]) begin
+      if (addresses[i] == MEM_SCHEDULE + 32'h100) begin
+        write_words(addresses[i], '{pattern, pattern, pattern, pattern});
+      end else begin
+        write_words(addresses[i], '{pattern});
+        write_words(addresses[i] + 32'd3, '{pattern});
+      end
+    end
+  endtask
+
+  task automatic read_low_words(logic [63:0] pattern, logic [63:0] flags);
+    words_t addresses;
+    int tag;
+    addresses = low_words();
+    foreach (addresses[i]) begin
+      read_words(addresses[i], '{pattern}, compare_all, 1'b0, tag);
+      read_words(addresses[i] + 32'd3, '{pattern}, compare_all, 1'b0, tag);
+      read_words(addresses[i], '{pattern, 64'd0, 64'd0, pattern}, '{ALL, NONE, NONE, ALL}, 1'b0, tag);
+    end
+
+    // registers whose addresses end in 0 or 3 but are not ID or FLAGS
+    read_words(REG_ID, '{ID_VALUE, 64'd0, 64'd0, flags}, '{ALL, NONE, NONE, ALL}, 1'b0, tag);
+    read_words(REG_SLOT_CONFIG + 32'd3, '{CAPTURE_SETUP}, compare_all, 1'b0, tag);
+    read_words(REG_OVERRUN, build::same_words(64'd0, 4), compare_all, 1'b0, tag);
+    read_words(32'h40, build::same_words(64'd0, 4), compare_all, 1'b0, tag);
+    read_words(32'hC0, build::same_words(64'd0, 4), compare_all, 1'b0, tag);
+    drain(STEP_LIMIT);
+  endtask
+
+  task automatic test_not_converged();
+    int steps[4] = '{default: 0};
+    int lagging[4] = '{default: 0};
+    int segments[4];
+    int tag;
+
+    stage = "not converged setup";
+    configure(4'h0);
+    load_capture();
+    write_words(REG_SLOT_CONFIG, build::same_words(CAPTURE_SETUP, 4));
+    write_words(REG_CONTROL, '{64'hF});
+    expect_flags(64'd0);
+    drain(STEP_LIMIT);
+
+    // converged steps, in one solve and in four, leave the bit clear
+    for (int round = 0; round < 2; round++) begin
+      stage = round == 0 ? "steps converged in one solve" : "steps converged in four solves";
+      if (round == 0) begin
+        start_segments('{default: CONVERGES_AT_ONCE});
+      end else begin
+        start_segments('{default: CONVERGES_LATE});
+      end
+      checked_step(4'hF);
+      foreach (steps[s]) begin
+        steps[s]++;
+      end
+      expect_steps(steps, lagging, '{default: CONVERGES_AT_ONCE});
+      expect_flags(64'd0);
+      drain(STEP_LIMIT);
+    end
+
+    // each slot sets the bit from clear while the other three converge
+    for (int slot = 0; slot < 4; slot++) begin
+      stage = $sformatf("slot %0d does not converge", slot);
+      foreach (segments[s]) begin
+        segments[s] = s == slot ? LAGGING : CONVERGES_AT_ONCE;
+      end
+      start_segments(segments);
+      checked_step(4'hF);
+      foreach (steps[s]) begin
+        steps[s]++;
+      end
+      lagging[slot]++;
+      segments[slot] = LAGGING + 4;
+      expect_steps(steps, lagging, segments);
+      expect_flags(FLAG_NOT_CONVERGED);
+      write_words(REG_FLAGS, '{FLAG_NOT_CONVERGED});
+      expect_flags(64'd0);
+      drain(STEP_LIMIT);
+      note($sformatf("%s: the bit was set, then cleared by a write of 1", stage));
+    end
+
+    // the bit stays set over converged steps and writes that leave bit 5 at 0
+    stage = "not-converged bit kept";
+    start_segments('{LAGGING, CONVERGES_AT_ONCE, CONVERGES_AT_ONCE, CONVERGES_AT_ONCE});
+    checked_step(4'hF);
+    start_segments('{CONVERGES_LATE, CONVERGES_LATE, CONVERGES_AT_ONCE, CONVERGES_AT_ONCE});
+    checked_step(4'hF);
+    foreach (steps[s]) begin
+      steps[s] += 2;
+    end
+    lagging[0]++;
+    expect_steps(steps, lagging, '{default: CONVERGES_AT_ONCE});
+    expect_flags(FLAG_NOT_CONVERGED);
+    write_words(REG_FLAGS, '{64'd0});
+    expect_flags(FLAG_NOT_CONVERGED);
+    write_words(REG_FLAGS, '{64'h1F});
+    expect_flags(FLAG_NOT_CONVERGED);
+    write_words(REG_FLAGS, '{~FLAG_NOT_CONVERGED});
+    expect_flags(FLAG_NOT_CONVERGED);
+    drain(STEP_LIMIT);
+
+    // memory words at low addresses 0x00 and 0x03 read their own contents, with the bit set and clear
+    stage = "memory words with the bit set";
+    write_words(REG_CONTROL, '{64'h0});
+    read_state(64'd0, 64'h000F);
+    write_low_words(PATTERN_CLEAR);
+    read_low_words(PATTERN_CLEAR, FLAG_NOT_CONVERGED);
+    write_low_words(PATTERN_SET);
+    read_low_words(PATTERN_SET, FLAG_NOT_CONVERGED);
+    stage = "memory words with the bit clear";
+    write_words(REG_FLAGS, '{FLAG_NOT_CONVERGED});
+    read_low_words(PATTERN_SET, 64'd0);
+    write_low_words(PATTERN_CLEAR);
+    read_low_words(PATTERN_CLEAR, 64'd0);
+    note("memory words at low addresses 0x00 and 0x03: their own contents with the bit set and clear");
+
+    // a core reset clears the bit with the counts
+    stage = "core reset after a step that did not converge";
+    write_words(REG_CONTROL, '{64'hF});
+    start_segments('{CONVERGES_AT_ONCE, CONVERGES_AT_ONCE, CONVERGES_AT_ONCE, LAGGING});
+    checked_step(4'hF);
+    expect_flags(FLAG_NOT_CONVERGED);
+    drain(STEP_LIMIT);
+    wait_link_quiet();
+    reset_pulse(1'b1, 1'b0, 70);
+    read_registers_after_core_reset();
+    expect_flags(64'd0);
+    drain(STEP_LIMIT);
+
+    // and the bit is set again after the reset
+    stage = "not converged after the core reset";
+    write_words(REG_SLOT_CONFIG, build::same_words(CAPTURE_SETUP, 4));
+    write_words(REG_CONTROL, '{64'hF});
+    start_segments('{CONVERGES_AT_ONCE, CONVERGES_AT_ONCE, LAGGING, CONVERGES_AT_ONCE});
+    checked_step(4'hF);
+    expect_steps('{default: 1}, '{0, 0, 1, 0}, '{CONVERGES_AT_ONCE, CONVERGES_AT_ONCE, LAGGING + 4, CONVERGES_AT_ONCE});
+    expect_flags(FLAG_NOT_CONVERGED);
+    drain(STEP_LIMIT);
+  endtask
+
+  // races of the not-converged bit with a register read and a FLAGS write
+
+  // start a trial from a core reset, with one slot on the capture schedule
+  task automatic fresh_capture(int slot, int segment);
+    int tag;
+    wait_link_quiet();
+    reset_pulse(1'b1, 1'b0, 70);
+    write_words(REG_SLOT_CONFIG + 32'(slot), '{CAPTURE_SETUP});
+    write_words(REG_SEGMENTS + 32'(slot), '{segment_word(segment)});
+    write_words(REG_CONTROL, '{64'(1 << slot)});
+    read_words(REG_CONTROL, '{64'(1 << slot)}, compare_all, 1'b0, tag);
+    drain(STEP_LIMIT);
+  endtask
+
+  // Strobe at the offsets from an aligned start, read one register at read_sent and write clear to
+  // FLAGS at write_sent. Returns the word read, and FLAGS, SLOT_STATUS and OVERRUN once the slot is done.
+  task automatic race_trial(int slot, int segment, int offsets[$], logic [31:0] address, int read_sent,
+                            logic [63:0] clear, int write_sent, output logic [63:0] seen,
+                            output logic [63:0] flags, output logic [63:0] status, output logic [63:0] overruns);
+    longint start;
+    int first;
+    int tag;
+    logic [63:0] state;
+    fresh_capture(slot, segment);
+    first_voltages(4'(1 << slot), first);
+    align_clocks(start);
+    fork
+      strobe_at(offsets);
+      begin
+        wait_core(read_sent);
+        read_capture(address, 1, tag);
+        wait_core(write_sent - read_sent);
+        write_words(REG_FLAGS, '{clear});
+      end
+    join
+    drain(STEP_LIMIT);
+    reply_word(tag, 0, seen);
+    read_slot(slot, state, flags, status, overruns);
+  endtask
+
+  // offset of the last trial before a sweep turns from early to late outcomes, or -1
+  function automatic int last_early(string outcomes, byte early, byte late);
+    int turn;
+    turn = turning_point(outcomes, early, late);
+    return turn < 0 ? -1 : turn - 1;
+  endfunction
+
+  // find the earliest send time of a FLAGS read that shows the bit, by halving the interval
+  task automatic first_showing_read(int slot, output int sent);
+    longint start;
+    int first;
+    int latency;
+    int early;
+    string tried;
+    logic [63:0] seen;
+    logic [63:0] flags;
+    logic [63:0] status;
+    logic [63:0] overruns;
+
+    stage = $sformatf("step length of slot %0d on the capture schedule", slot);
+    fresh_capture(slot, LAGGING);
+    first_voltages(4'(1 << slot), first);
+    align_clocks(start);
+    strobe_at('{0});
+    drain(STEP_LIMIT);
+    latency = int'(norton_arrival[slot] - start);
+
+    early = 0;
+    sent = latency + 20;
+    tried = "";
+    while (sent - early > 1 || tried == "") begin
+      stage = $sformatf("slot %0d, FLAGS read at %0d against a step strobed at 0", slot,
+                        tried == "" ? sent : (early + sent) / 2);
+      race_trial(slot, LAGGING, '{0}, REG_FLAGS, tried == "" ? sent : (early + sent) / 2, 64'd0,
+                 tried == "" ? sent : (early + sent) / 2, seen, flags, status, overruns);
+      if (seen != 64'd0 && seen != FLAG_NOT_CONVERGED) begin
+        fail($sformatf("%s: FLAGS read %016h", stage, seen));
+      end
+      if (tried == "") begin
+        if (seen != FLAG_NOT_CONVERGED) begin
+          fail($sformatf("%s: the bit does not show 20 cycles after the NORTON packet", stage));
+        end
+      end else if (seen == FLAG_NOT_CONVERGED) begin
+        sent = (early + sent) / 2;
+      end else begin
+        early = (early + sent) / 2;
+      end
+      tried = {tried, seen == FLAG_NOT_CONVERGED ? "1" : "0"};
+    end
+    note($sformatf("slot %0d: the NORTON packet arrives %0d cycles after the strobe, and a FLAGS read sent from %0d cycles shows the bit (trials %s)",
+                   slot, latency, sent, tried));
+  endtask
+
+  // sweep the set against a FLAGS read and a later write of 1 to the bit; returns the last offset whose
+  // set the read sees and the first whose set the write leaves
+  task automatic sweep_set(int slot, int read_sent, int write_sent, output int seen_last, output int kept_first);
+    string reads;
+    string ends;
+    logic [63:0] seen;
+    logic [63:0] flags;
+    logic [63:0] status;
+    logic [63:0] overruns;
+    int kept;
+
+    reads = "";
+    ends = "";
+    kept = 0;
+    for (int offset = 0; offset < 40 && kept < 2; offset++) begin
+      stage = $sformatf("slot %0d not converged, strobe at %0d", slot, offset);
+      race_trial(slot, LAGGING, '{offset}, REG_FLAGS, read_sent, FLAG_NOT_CONVERGED, write_sent,
+                 seen, flags, status, overruns);
+      if (status[31:0] != 32'h0001_0001 || overruns != 64'd0) begin
+        fail($sformatf("%s: SLOT_STATUS %016h and OVERRUN %0d, expected one step that did not converge",
+                       stage, status, overruns));
+      end
+      if ((seen != 64'd0 && seen != FLAG_NOT_CONVERGED) || (flags != 64'd0 && flags != FLAG_NOT_CONVERGED)) begin
+        fail($sformatf("%s: FLAGS read %016h during the step and %016h after it", stage, seen, flags));
+      end
+      reads = {reads, seen == FLAG_NOT_CONVERGED ? "1" : "0"};
+      ends = {ends, flags == FLAG_NOT_CONVERGED ? "S" : "C"};
+      kept = flags == FLAG_NOT_CONVERGED ? kept + 1 : 0;
+    end
+    note($sformatf("slot %0d: strobes from 0 give reads %s and, after the write, %s", slot, reads, ends));
+    seen_last = last_early(reads, "1", "0");
+    kept_first = last_early(ends, "C", "S") + 1;
+    if (seen_last < 0 || kept_first <= 0 || kept_first <= seen_last) begin
+      fail($sformatf("slot %0d: the reads %s and the ends %s do not each turn once, the write after the read",
+                     slot, reads, ends));
+    end
+  endtask
+
+  // the same read and write against an overrun, the overrun strobe swept; the step itself converges
+  task automatic sweep_overrun(int slot, int read_sent, int write_sent, output int seen_last, output int kept_first);
+    string reads;
+    string ends;
+    logic [63:0] seen;
+    logic [63:0] flags;
+    logic [63:0] status;
+    logic [63:0] overruns;
+    int first_strobe;
+    int kept;
+
+    reads = "";
+    ends = "";
+    kept = 0;
+    first_strobe = read_sent - 24;
+    if (first_strobe < 0) begin
+      fail($sformatf("slot %0d: a read sent at %0d leaves no room for the first strobe", slot, read_sent));
+    end
+    for (int offset = read_sent - 6; offset < read_sent + 40 && kept < 2; offset++) begin
+      stage = $sformatf("slot %0d overrun, strobes at %0d and %0d", slot, first_strobe, offset);
+      race_trial(slot, CONVERGES_LATE, '{first_strobe, offset}, REG_FLAGS, read_sent, FLAG_OVERRUN, write_sent,
+                 seen, flags, status, overruns);
+      if (status[31:0] != 32'h0000_0001 || overruns != 64'd1) begin
+        fail($sformatf("%s: SLOT_STATUS %016h and OVERRUN %0d, expected one converged step and one overrun",
+                       stage, status, overruns));
+      end
+      if ((seen != 64'd0 && seen != FLAG_OVERRUN) || (flags != 64'd0 && flags != FLAG_OVERRUN)) begin
+        fail($sformatf("%s: FLAGS read %016h during the step and %016h after it", stage, seen, flags));
+      end
+      reads = {reads, seen == FLAG_OVERRUN ? "1" : "0"};
+      ends = {ends, flags == FLAG_OVERRUN ? "S" : "C"};
+      kept = flags == FLAG_OVERRUN ? kept + 1 : 0;
+    end
+    note($sformatf("slot %0d: overrun strobes from %0d give reads %s and, after the write, %s",
+                   slot, read_sent - 6, reads, ends));
+    seen_last = last_early(reads, "1", "0");
+    kept_first = last_early(ends, "C", "S") + 1;
+    if (seen_last < 0 || kept_first <= 0 || kept_first <= seen_last) begin
+      fail($sformatf("slot %0d: the overrun reads %s and ends %s do not each turn once, the write after the read",
+                     slot, reads, ends));
+    end
+    seen_last += read_sent - 6;
+    kept_first += read_sent - 6;
+  endtask
+
+  // SLOT_STATUS read at the same time as FLAGS, around the offset where FLAGS turns
+  task automatic sweep_count(int slot, int read_sent, int write_sent, int seen_last);
+    string reads;
+    logic [63:0] seen;
+    logic [63:0] flags;
+    logic [63:0] status;
+    logic [63:0] overruns;
+
+    reads = "";
+    for (int offset = seen_last - 2; offset <= seen_last + 2; offset++) begin
+      stage = $sformatf("slot %0d not converged, strobe at %0d, SLOT_STATUS read", slot, offset);
+      race_trial(slot, LAGGING, '{offset}, REG_SLOT_STATUS + 32'(slot), read_sent, FLAG_NOT_CONVERGED, write_sent,
+                 seen, flags, status, overruns);
+      if (seen[31:16] > 16'd1 || status[31:0] != 32'h0001_0001) begin
+        fail($sformatf("%s: SLOT_STATUS read %016h during the step and %016h after it", stage, seen, status));
+      end
+      reads = {reads, seen[31:16] == 16'd1 ? "1" : "0"};
+    end
+    note($sformatf("slot %0d: SLOT_STATUS read at the time of the FLAGS reads, strobes from %0d: %s",
+                   slot, seen_last - 2, reads));
+    if (reads != "11100") begin
+      fail($sformatf("slot %0d: the count shows in reads %s, where FLAGS shows the bit in 11100", slot, reads));
+    end
+  endtask
+
+  task automatic test_not_converged_races();
+    int slot = 1;
+    int first_sent;
+    int read_sent;
+    int write_sent;
+    int set_seen;
+    int set_kept;
+    int overrun_seen;
+    int overrun_kept;
+    int write_offset;
+
+    stage = "not-converged races setup";
+    configure(4'h0);
+    load_capture();
+    first_showing_read(slot, first_sent);
+    read_sent = first_sent + 4;
+    write_sent = read_sent + 6;
+    sweep_set(slot, read_sent, write_sent, set_seen, set_kept);
+    sweep_overrun(slot, read_sent, write_sent, overrun_seen, overrun_kept);
+    sweep_count(slot, read_sent, write_sent, set_seen);
+
+    // The overrun bit shows where a read in its set cycle returns it clear, and a write in that cycle
+    // leaves it set, so its two turns are as far apart as the write is from the read. A write in the
+    // cycle of the not-converged set must give the same distance.
+    write_offset = set_seen + overrun_kept - overrun_seen;
+    note($sformatf("slot %0d: the read sees sets up to %0d (overruns up to %0d), the write leaves sets from %0d (overruns from %0d)",
+                   slot, set_seen, overrun_seen, set_kept, overrun_kept));
+    if (set_kept > write_offset) begin
+      fail($sformatf("slot %0d: the step strobed at %0d ends not converged in the cycle of the write, and the write cleared the bit",
+                     slot, write_offset));
+    end
+    if (set_kept < write_offset) begin
+      fail($sformatf("slot %0d: the step strobed at %0d ends not converged in the cycle before the write, and the write left the bit set",
+                     slot, set_kept));
+    end
+    note($sformatf("slot %0d: a write of 1 to the bit in the cycle of its set, strobe at %0d, leaves it set", slot, write_offset));
+  endtask
+
   // run
 
   function automatic string_list_t split_names(string names);
@@ -2004,6 +2474,8 @@
       "issue_order": test_issue_order();
       "overruns": test_overruns();
       "overrun_races": test_overrun_races();
+      "not_converged": test_not_converged();
+      "not_converged_races": test_not_converged_races();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN -x __pycache__ -x '*.orig' -x '*.hex' a/tb/xfmr_tb_pkg.sv b/tb/xfmr_tb_pkg.sv
--- a/tb/xfmr_tb_pkg.sv	2026-12-25 03:36:39.874809576 +0000
+++ b/tb/xfmr_tb_pkg.sv	2026-12-25 03:39:04.029398950 +0000
@@ -28,8 +28,9 @@
   localparam logic [31:0] REG_SEGMENTS = 32'h20;
   localparam logic [31:0] REG_OVERRUN = 32'h28;
 
-  // overrun bit of FLAGS
+  // overrun and not-converged bits of FLAGS
   localparam logic [63:0] FLAG_OVERRUN = 64'h10;
+  localparam logic [63:0] FLAG_NOT_CONVERGED = 64'h20;
 
   // memories
   localparam logic [31:0] MEM_BREAKPOINTS = 32'h0001_0000;
@@ -38,7 +39,7 @@
   localparam logic [31:0] MEM_FACTOR = 32'h0004_0000;
   localparam logic [31:0] MEM_SCHEDULE = 32'h0005_0000;
 
-  localparam logic [63:0] ID_VALUE = {32'h5846_4D45, 8'd0, 8'd2, 8'd4, 8'(xfmr_pkg::DEFAULT_LANES)};
+  localparam logic [63:0] ID_VALUE = {32'h5846_4D45, 8'd0, 8'd3, 8'd4, 8'(xfmr_pkg::DEFAULT_LANES)};
 
   // link
   localparam int FIFO_ENTRIES = 16;
diff -ruN -x __pycache__ -x '*.orig' -x '*.hex' a/tests/model/test_cases.py b/tests/model/test_cases.py
--- a/tests/model/test_cases.py	2026-12-25 03:36:39.877218004 +0000
+++ b/tests/model/test_cases.py	2026-12-25 03:40:50.955831458 +0000
@@ -25,7 +25,7 @@
 
 def test_every_case_file_is_current():
     names = [function.__name__ for function in make_cases.CASES]
-    assert len(names) == 12
+    assert len(names) == 13
     for name in names:
         path = os.path.join(CASE_FOLDER, name + ".hex")
         assert os.path.isfile(path), "missing %s; run model/make_cases.py" % path
@@ -225,6 +225,20 @@
     return replies
 
 
+def test_not_converged_sets_the_flag_in_each_slot():
+    session = session_of("not_converged")
+    engine = session.engine
+    assert engine.nonconv == [1, 1, 1, 1] and engine.flags == 0
+    lagging = [result.slot for result in session.step_results if not result.converged]
+    assert lagging == [0, 1, 2, 3]
+    reads = status_replies(session)
+    flags = [reads[tag][0] for tag in sorted(reads) if tag >= 0x400 and len(reads[tag]) == 1
+             and reads[tag][0] in (0, 0x20)]
+    assert flags[:6] == [0, 0x20, 0x20, 0x20, 0x20, 0]
+    identity = next(payload for tag, payload in reads.items() if tag >= 0x400 and len(payload) == 8)
+    assert identity[0] >> 16 & 0xFF == 3 and identity[3] == 0x20
+
+
 def test_step_overruns_tell_the_slots_apart():
     session = session_of("step_overruns")
     engine = session.engine
@@ -349,7 +363,7 @@
     session = session_of("config_readback")
     assert session.engine.err_dropped == 239
     text = session.text()
-    identity = "%016x" % (0x58464D45 << 32 | 2 << 16 | 4 << 8 | params.get()["DEFAULT_LANES"])
+    identity = "%016x" % (0x58464D45 << 32 | 3 << 16 | 4 << 8 | params.get()["DEFAULT_LANES"])
     assert identity in text
     codes = []
     pending = 0
diff -ruN -x __pycache__ -x '*.orig' -x '*.hex' a/tests/model/test_engine.py b/tests/model/test_engine.py
--- a/tests/model/test_engine.py	2026-12-25 03:36:39.877322319 +0000
+++ b/tests/model/test_engine.py	2026-12-25 03:39:20.810604477 +0000
@@ -253,6 +253,27 @@
         assert engine.holds == min(needed - 1, 4)
 
 
+def test_not_converged_flag():
+    for needed, flags in ((4, 0), (5, 0x20)):
+        engine = step_engine(needed)
+        engine.flags = 0x10
+        engine.voltage_waiting[0] = True
+        engine.strobe_pending[0] = True
+        engine.try_start(0)
+        assert engine.flags == 0x10 | flags, needed
+
+    # only a 1 in bit 5 clears it, and a core reset clears it
+    engine.receive(packets.config_write(packets.REG_FLAGS, [0x1F]))
+    assert engine.flags == 0x20
+    engine.receive(packets.config_write(packets.REG_FLAGS, [0xFFFFFFFFFFFFFFDF, 0]))
+    assert engine.flags == 0x20 and engine.read_register(packets.REG_FLAGS) == 0x20
+    engine.receive(packets.config_write(packets.REG_FLAGS, [0x20]))
+    assert engine.flags == 0
+    engine.flags = 0x20
+    engine.reset_core()
+    assert engine.flags == 0
+
+
 def test_history_update_and_norton():
     words = [(5, [op(0, 0, 0, dest=isa.DEST_BCAST, dsel=0)]),
              (2, [capture(0, hist=True, word=16, half=1, x=bcast(0), y=ONE, bank_is_a=0)]),
@@ -302,7 +323,7 @@
     assert engine.receive(packets.status_read(0x100, 1))[0].header.code == 1
     assert engine.receive(packets.status_read(0x08, 1))[0].payload == [0]
     identity = engine.receive(packets.status_read(0, 1))[0].payload[0]
-    assert identity == 0x58464D45_00020400 | params.get()["DEFAULT_LANES"]
+    assert identity == 0x58464D45_00030400 | params.get()["DEFAULT_LANES"]
     # a STATUS_READ with a payload is a bad packet with no reply
     bad = packets.Packet(packets.Header(packets.STATUS_READ, length=1, count=1), [0])
     assert engine.receive(bad) == [] and engine.err_bad == 1
--- a/design.json	2026-12-25 03:36:39.874429445 +0000
+++ b/design.json	2026-12-25 03:39:14.061568175 +0000
@@ -40,7 +40,7 @@
     "data": ["tests/cases"],
     "plusargs": [
       "+test=cases +cases=config_readback,single_step,dependent_words,lane_registers +link_phase_ns=0.1 +credit_delay=3",
-      "+test=cases +cases=saturation,zero_pivot,special_operands +link_phase_ns=0.45 +credit_delay=6",
+      "+test=cases +cases=saturation,zero_pivot,special_operands,not_converged +link_phase_ns=0.45 +credit_delay=6",
       "+test=cases +cases=config_while_running,late_and_early,bad_packets,step_overruns +link_phase_ns=0.7 +credit_delay=9",
       "+test=workload +link_phase_ns=0.3 +credit_delay=2 +watchdog_us=400",
       "+test=both_resets,core_reset +seed=11 +link_phase_ns=0.2 +credit_delay=5 +verilator+rand+reset+2 +verilator+seed+5",
@@ -50,7 +50,7 @@
       "+test=both_resets,link_skew +seed=15 +link_phase_ns=0.55 +credit_delay=12 +verilator+rand+reset+2 +verilator+seed+42",
       "+test=starvation +seed=16 +link_phase_ns=0.0 +credit_delay=8",
       "+test=long_status +seed=17 +link_phase_ns=0.75 +credit_delay=1",
-      "+test=issue_order +seed=18 +link_phase_ns=0.65 +credit_delay=6"
+      "+test=issue_order,not_converged,not_converged_races +seed=18 +link_phase_ns=0.65 +credit_delay=6"
     ]
   },
   "spec": "doc/interface.rst",
