diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-25 03:30:01.348289142 +0000
+++ b/design.json	2026-12-25 03:30:25.714944178 +0000
@@ -7,6 +7,7 @@
     "rtl/cdc_fifo.sv",
     "rtl/link_port.sv",
     "rtl/overrun_count.sv",
+    "rtl/nonconv_flag.sv",
     "rtl/pkt_ctrl.sv",
     "rtl/fp_fma.sv",
     "rtl/sram_sched.sv",
diff -ruN a/rtl/nonconv_flag.sv b/rtl/nonconv_flag.sv
--- a/rtl/nonconv_flag.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/nonconv_flag.sv	2026-12-25 03:30:15.788422994 +0000
@@ -0,0 +1,44 @@
+// Not-converged flag
+
+module nonconv_flag (
+  input  logic        core_rst,
+
+  // steps that end without converging, any slot
+  input  logic        step_not_converged,
+
+  // register port
+  input  logic        flags_write,
+  input  logic        flag_clear,
+  input  logic [31:0] word_address,
+  output logic [16:0] read_value,
+
+  // the flag register, a spare flip-flop that has only an inverted output
+  input  logic        flag_q_n,
+  output logic        flag_d
+);
+
+  localparam logic [31:0] REG_ID = 32'h00;
+  localparam logic [31:0] REG_FLAGS = 32'h03;
+  localparam int FLAG_BIT = 5;
+  localparam int VERSION_BIT = 16;
+
+  logic flag;
+
+  assign flag = ~flag_q_n;
+
+  // A step that ends not converged in the cycle of a clearing write leaves the flag set.
+  assign flag_d = ~core_rst & ((flag & ~(flags_write & flag_clear)) | step_not_converged);
+
+  // Return the flag and the version's low bit at their whole register addresses only, because memory
+  // words share the low eight address bits.
+  always_comb begin
+    read_value = '0;
+    if (word_address == REG_FLAGS) begin
+      read_value[FLAG_BIT] = flag;
+    end
+    if (word_address == REG_ID) begin
+      read_value[VERSION_BIT] = 1'b1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/pkt_ctrl.sv b/rtl/pkt_ctrl.sv
--- a/rtl/pkt_ctrl.sv	2026-12-25 03:30:01.347356246 +0000
+++ b/rtl/pkt_ctrl.sv	2026-12-25 03:30:15.963516421 +0000
@@ -47,6 +47,7 @@
   // counters and flags
   input  logic [63:0] cnt_steps,
   input  logic [63:0] cnt_nonconv,
+  input  logic        step_not_converged,
   input  logic [63:0] cnt_late,
   input  logic [63:0] cnt_missed,
   input  logic [47:0] busy_cycles,
@@ -56,6 +57,8 @@
   input  logic        flag_inf,
   input  logic        flag_zero_pivot,
   input  logic        flag_rule,
+  input  logic        nonconv_flag_q_n,
+  output logic        nonconv_flag_d,
 
   // host port
   output logic        host_req,
@@ -100,6 +103,8 @@
   localparam logic [5:0] REG_SLOT_STATUS = 6'h06;
   localparam logic [5:0] REG_SEGMENTS = 6'h08;
 
+  // Version 3 reads as this version with bit 16 of ID set by nonconv_flag, whose terms the fix maps
+  // onto spare cells.
   localparam logic [31:0] ID_MAGIC = 32'h5846_4D45;
   localparam logic [7:0] ID_VERSION = 8'd2;
 
@@ -254,6 +259,7 @@
   logic [63:0] register_value;
   logic [1:0]  register_slot;
   logic [15:0] overrun_read;
+  logic [16:0] nonconv_read;
 
   assign word_place = locate(word_address);
   assign register_slot = word_address[1:0];
@@ -280,6 +286,7 @@
       end
     endcase
     register_value[15:0] = register_value[15:0] | overrun_read;
+    register_value[16:0] = register_value[16:0] | nonconv_read;
   end
 
   // register writes
@@ -772,6 +779,18 @@
     .read_value     (overrun_read)
   );
 
+  // not-converged flag, held in a spare flip-flop of the top
+  nonconv_flag u_nonconv_flag (
+    .core_rst           (core_rst),
+    .step_not_converged (step_not_converged),
+    .flags_write        (config_write && write_flags),
+    .flag_clear         (rx_flit[5]),
+    .word_address       (word_address),
+    .read_value         (nonconv_read),
+    .flag_q_n           (nonconv_flag_q_n),
+    .flag_d             (nonconv_flag_d)
+  );
+
   // error counters
   logic overrun;
 
diff -ruN a/rtl/sched_seq.sv b/rtl/sched_seq.sv
--- a/rtl/sched_seq.sv	2026-12-25 03:30:01.347875037 +0000
+++ b/rtl/sched_seq.sv	2026-12-25 03:30:15.960857564 +0000
@@ -41,6 +41,7 @@
   // counters and flags
   output logic [63:0]  cnt_steps,
   output logic [63:0]  cnt_nonconv,
+  output logic         step_not_converged,
   output logic [63:0]  cnt_late,
   output logic [63:0]  cnt_missed,
   output logic [47:0]  busy_cycles,
@@ -480,6 +481,8 @@
     end
   end
 
+  assign step_not_converged = |(finish & moved_now);
+
   always_comb begin
     for (int slot = 0; slot < SLOTS; slot++) begin
       cnt_steps[16 * slot +: 16] = steps_count[slot];
diff -ruN a/rtl/spare_island.sv b/rtl/spare_island.sv
--- a/rtl/spare_island.sv	2026-12-25 03:30:01.347944537 +0000
+++ b/rtl/spare_island.sv	2026-12-25 03:30:15.966572000 +0000
@@ -1,9 +1,13 @@
 // Spare-cell island
 
-module spare_island (
-  input logic clk_a,
-  input logic clk_b,
-  input logic scan_en
+module spare_island #(
+  parameter bit FLOP_A_USED = 1'b0
+) (
+  input  logic clk_a,
+  input  logic clk_b,
+  input  logic scan_en,
+  input  logic flop_a_d,
+  output logic flop_a_q_n
 );
 
   logic tie_lo;
@@ -21,13 +25,23 @@
   logic oai_y;
   logic xor_y;
   logic ao_y;
+  logic flop_a_data;
 
   // Tie cells that hold every input below
   TIELOx1_ASAP7_75t_R u_tie_lo (.L(tie_lo));
   TIEHIx1_ASAP7_75t_R u_tie_hi (.H(tie_hi));
 
+  // Take the first flip-flop's data from the island's input where a fix uses it
+  if (FLOP_A_USED) begin : g_flop_a_used
+    assign flop_a_data = flop_a_d;
+  end else begin : g_flop_a_spare
+    assign flop_a_data = tie_lo;
+  end
+
+  assign flop_a_q_n = flop_a_qn;
+
   // Flip-flops, whose scan input the layout stitches into a chain
-  SDFHx1_ASAP7_75t_R u_flop_a (.CLK(clk_a), .D(tie_lo), .SE(scan_en), .SI(flop_a_qn), .QN(flop_a_qn));
+  SDFHx1_ASAP7_75t_R u_flop_a (.CLK(clk_a), .D(flop_a_data), .SE(scan_en), .SI(flop_a_qn), .QN(flop_a_qn));
   SDFHx1_ASAP7_75t_R u_flop_b (.CLK(clk_b), .D(tie_lo), .SE(scan_en), .SI(flop_b_qn), .QN(flop_b_qn));
 
   // Gates
diff -ruN a/rtl/spare_islands.sv b/rtl/spare_islands.sv
--- a/rtl/spare_islands.sv	2026-12-25 03:30:01.348058671 +0000
+++ b/rtl/spare_islands.sv	2026-12-25 03:30:21.614781551 +0000
@@ -1,61 +1,66 @@
-// Spare-cell islands of the tile, generated by scripts/l4_sp_islands.py from l4_sp/islands.txt
+// Spare-cell islands of the tile, generated by scripts/l4_sp_islands.py from l4_sp/islands.txt, with the fix of release 2.3.1 in island 34
 
 module spare_islands (
-  input logic clk_core,
-  input logic clk_link,
-  input logic scan_en
+  input  logic clk_core,
+  input  logic clk_link,
+  input  logic scan_en,
+  input  logic nonconv_flag_d,
+  output logic nonconv_flag_q_n
 );
 
   // Islands in the west band carry a link-clock flip-flop beside the core-clock one
-  spare_island u_island_00 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_01 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_02 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_03 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_04 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_05 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_06 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_07 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_08 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_09 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_10 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_11 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_12 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_13 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_14 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_15 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_16 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_17 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_18 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_19 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en));
-  spare_island u_island_20 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en));
-  spare_island u_island_21 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_22 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_23 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_24 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en));
-  spare_island u_island_25 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en));
-  spare_island u_island_26 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_27 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_28 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en));
-  spare_island u_island_29 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_30 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en));
-  spare_island u_island_31 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en));
-  spare_island u_island_32 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_33 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_34 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_35 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en));
-  spare_island u_island_36 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_37 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en));
-  spare_island u_island_38 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en));
-  spare_island u_island_39 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_40 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_41 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_42 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_43 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_44 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en));
-  spare_island u_island_45 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
-  spare_island u_island_46 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en));
-  spare_island u_island_47 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en));
-  spare_island u_island_48 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en));
-  spare_island u_island_49 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en));
+  spare_island u_island_00 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_01 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_02 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_03 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_04 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_05 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_06 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_07 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_08 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_09 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_10 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_11 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_12 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_13 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_14 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_15 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_16 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_17 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_18 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_19 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_20 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_21 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_22 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_23 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_24 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_25 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_26 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_27 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_28 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_29 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_30 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_31 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_32 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_33 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+
+  // Release 2.3.1 holds the not-converged flag of FLAGS in this island's first flip-flop
+  spare_island #(.FLOP_A_USED(1'b1)) u_island_34 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(nonconv_flag_d), .flop_a_q_n(nonconv_flag_q_n));
+
+  spare_island u_island_35 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_36 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_37 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_38 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_39 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_40 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_41 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_42 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_43 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_44 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_45 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_46 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_47 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_48 (.clk_a(clk_core), .clk_b(clk_link), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
+  spare_island u_island_49 (.clk_a(clk_core), .clk_b(clk_core), .scan_en(scan_en), .flop_a_d(1'b0), .flop_a_q_n());
 
 endmodule
diff -ruN a/rtl/xfmr_engine.sv b/rtl/xfmr_engine.sv
--- a/rtl/xfmr_engine.sv	2026-12-25 03:30:01.348115958 +0000
+++ b/rtl/xfmr_engine.sv	2026-12-25 03:30:15.965140571 +0000
@@ -80,6 +80,9 @@
   // counters and flags
   logic [63:0] cnt_steps;
   logic [63:0] cnt_nonconv;
+  logic        step_not_converged;
+  logic        nonconv_flag_d;
+  logic        nonconv_flag_q_n;
   logic [63:0] cnt_late;
   logic [63:0] cnt_missed;
   logic [47:0] busy_cycles;
@@ -226,6 +229,7 @@
     .strobe_edge      (strobe_edge),
     .cnt_steps        (cnt_steps),
     .cnt_nonconv      (cnt_nonconv),
+    .step_not_converged (step_not_converged),
     .cnt_late         (cnt_late),
     .cnt_missed       (cnt_missed),
     .busy_cycles      (busy_cycles),
@@ -235,6 +239,8 @@
     .flag_inf         (flag_inf),
     .flag_zero_pivot  (flag_zero_pivot),
     .flag_rule        (flag_rule),
+    .nonconv_flag_q_n (nonconv_flag_q_n),
+    .nonconv_flag_d   (nonconv_flag_d),
     .host_req         (host_req),
     .host_we          (host_we),
     .host_target      (host_target),
@@ -289,6 +295,7 @@
     .seg_changed_slot  (seg_changed_slot),
     .cnt_steps         (cnt_steps),
     .cnt_nonconv       (cnt_nonconv),
+    .step_not_converged (step_not_converged),
     .cnt_late          (cnt_late),
     .cnt_missed        (cnt_missed),
     .busy_cycles       (busy_cycles),
@@ -490,9 +497,11 @@
 
   // Spare cells for metal-only fixes, with no function in any mode
   spare_islands u_spares (
-    .clk_core (clk_core),
-    .clk_link (clk_link),
-    .scan_en  (scan_en)
+    .clk_core         (clk_core),
+    .clk_link         (clk_link),
+    .scan_en          (scan_en),
+    .nonconv_flag_d   (nonconv_flag_d),
+    .nonconv_flag_q_n (nonconv_flag_q_n)
   );
 
 endmodule
