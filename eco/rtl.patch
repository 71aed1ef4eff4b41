diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 15:24:53.076150631 +0000
+++ b/design.json	2026-12-23 15:24:53.248737549 +0000
@@ -6,6 +6,7 @@
     "rtl/clk_gate.sv",
     "rtl/cdc_fifo.sv",
     "rtl/link_port.sv",
+    "rtl/overrun_count.sv",
     "rtl/pkt_ctrl.sv",
     "rtl/fp_fma.sv",
     "rtl/sram_sched.sv",
diff -ruN a/rtl/overrun_count.sv b/rtl/overrun_count.sv
--- a/rtl/overrun_count.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/overrun_count.sv	2026-12-23 15:24:53.082315876 +0000
@@ -0,0 +1,68 @@
+// Step overrun counters
+
+module overrun_count (
+  input  logic        clk,
+  input  logic        core_rst,
+
+  // strobe and slot state
+  input  logic        strobe_edge,
+  input  logic [3:0]  slot_enable,
+  input  logic [3:0]  slot_busy,
+  input  logic [3:0]  strobe_pending,
+
+  // register port
+  input  logic        flags_write,
+  input  logic        flag_clear,
+  input  logic [31:0] word_address,
+  output logic [15:0] read_value
+);
+
+  localparam logic [29:0] REG_OVERRUN = 30'h0A;
+  localparam logic [31:0] REG_FLAGS = 32'h03;
+  localparam int FLAG_BIT = 4;
+
+  logic [3:0]  overrun;
+  logic [15:0] count [4];
+  logic        flag;
+
+  // find strobes that meet a running slot with no strobe pending
+  always_comb begin
+    for (int slot = 0; slot < 4; slot++) begin
+      overrun[slot] = strobe_edge & slot_enable[slot] & slot_busy[slot] & ~strobe_pending[slot];
+    end
+  end
+
+  // count them by slot
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      for (int slot = 0; slot < 4; slot++) begin
+        count[slot] <= '0;
+      end
+    end else begin
+      for (int slot = 0; slot < 4; slot++) begin
+        count[slot] <= count[slot] + 16'(overrun[slot]);
+      end
+    end
+  end
+
+  // An overrun in the cycle of a clearing write leaves the flag set.
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      flag <= 1'b0;
+    end else begin
+      flag <= (flag & ~(flags_write & flag_clear)) | (|overrun);
+    end
+  end
+
+  // return OVERRUN and the flag's FLAGS bit, and 0 at other addresses
+  always_comb begin
+    read_value = '0;
+    if (word_address[31:2] == REG_OVERRUN) begin
+      read_value = count[word_address[1:0]];
+    end
+    if (word_address == REG_FLAGS) begin
+      read_value[FLAG_BIT] = flag;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/pkt_ctrl.sv b/rtl/pkt_ctrl.sv
--- a/rtl/pkt_ctrl.sv	2026-12-23 15:24:53.075253067 +0000
+++ b/rtl/pkt_ctrl.sv	2026-12-23 15:24:56.641199121 +0000
@@ -42,6 +42,7 @@
   input  logic [3:0]  slot_busy,
   input  logic [3:0]  volt_waiting,
   input  logic [3:0]  strobe_pending,
+  input  logic        strobe_edge,
 
   // counters and flags
   input  logic [63:0] cnt_steps,
@@ -95,7 +96,7 @@
   localparam logic [5:0] REG_SEGMENTS = 6'h08;
 
   localparam logic [31:0] ID_MAGIC = 32'h5846_4D45;
-  localparam logic [7:0] ID_VERSION = 8'd1;
+  localparam logic [7:0] ID_VERSION = 8'd2;
 
   // decoder states
   typedef enum logic [3:0] {
@@ -247,6 +248,7 @@
   place_t      word_place;
   logic [63:0] register_value;
   logic [1:0]  register_slot;
+  logic [15:0] overrun_read;
 
   assign word_place = locate(word_address);
   assign register_slot = word_address[1:0];
@@ -272,6 +274,7 @@
         end
       end
     endcase
+    register_value[15:0] = register_value[15:0] | overrun_read;
   end
 
   // register writes
@@ -730,6 +733,20 @@
     end
   end
 
+  // step overrun counters and their flag
+  overrun_count u_overrun_count (
+    .clk            (clk),
+    .core_rst       (core_rst),
+    .strobe_edge    (strobe_edge),
+    .slot_enable    (control_enable),
+    .slot_busy      (slot_busy),
+    .strobe_pending (strobe_pending),
+    .flags_write    (config_write && write_flags),
+    .flag_clear     (rx_flit[4]),
+    .word_address   (word_address),
+    .read_value     (overrun_read)
+  );
+
   // error counters
   logic overrun;
 
diff -ruN a/rtl/sched_seq.sv b/rtl/sched_seq.sv
--- a/rtl/sched_seq.sv	2026-12-23 15:24:53.075385084 +0000
+++ b/rtl/sched_seq.sv	2026-12-23 15:24:53.247983204 +0000
@@ -27,6 +27,7 @@
   output logic [3:0]   slot_busy,
   output logic [3:0]   volt_waiting,
   output logic [3:0]   strobe_pending,
+  output logic         strobe_edge,
   output logic         hist_start,
   output logic [1:0]   hist_start_slot,
   input  logic         history_done,
@@ -96,7 +97,6 @@
   // step events
   logic strobe_sample;
   logic strobe_last;
-  logic strobe_edge;
   logic [3:0] distance;
   logic [SLOTS-1:0] start;
   logic [SLOTS-1:0] distance_here;
diff -ruN a/rtl/xfmr_engine.sv b/rtl/xfmr_engine.sv
--- a/rtl/xfmr_engine.sv	2026-12-23 15:24:53.075992864 +0000
+++ b/rtl/xfmr_engine.sv	2026-12-23 15:24:56.640726675 +0000
@@ -67,6 +67,7 @@
   logic [3:0]  slot_busy;
   logic [3:0]  volt_waiting;
   logic [3:0]  strobe_pending;
+  logic        strobe_edge;
   logic        hist_start;
   logic [1:0]  hist_start_slot;
   logic        history_done;
@@ -219,6 +220,7 @@
     .slot_busy        (slot_busy),
     .volt_waiting     (volt_waiting),
     .strobe_pending   (strobe_pending),
+    .strobe_edge      (strobe_edge),
     .cnt_steps        (cnt_steps),
     .cnt_nonconv      (cnt_nonconv),
     .cnt_late         (cnt_late),
@@ -269,6 +271,7 @@
     .slot_busy         (slot_busy),
     .volt_waiting      (volt_waiting),
     .strobe_pending    (strobe_pending),
+    .strobe_edge       (strobe_edge),
     .hist_start        (hist_start),
     .hist_start_slot   (hist_start_slot),
     .history_done      (history_done),
