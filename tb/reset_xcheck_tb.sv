// Reset check in four states

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 1.25;
  localparam realtime LINK_PERIOD = 1.0;
  localparam realtime LINK_PHASE = 0.3;
  localparam realtime RESET_LENGTH = 64.0;
  localparam realtime RESET_ACTED = 32.0;
  localparam int RUN_CYCLES = 2000;
  localparam logic [13:0] TAG = 14'h2A5C;
  localparam logic [63:0] ID_VALUE = 64'h5846_4D45_0001_0403;

  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_link_n = 1'b0;
  logic        link_rx_valid = 1'b0;
  logic [63:0] link_rx_flit = {64{1'bx}};
  logic        link_tx_credit = 1'b0;
  logic        link_rx_credit;
  logic        link_tx_valid;
  logic [63:0] link_tx_flit;
  logic [15:0] scan_out;

  xfmr_engine dut (
    .clk_link       (clk_link),
    .link_rx_valid  (link_rx_valid),
    .link_rx_flit   (link_rx_flit),
    .link_rx_credit (link_rx_credit),
    .link_tx_valid  (link_tx_valid),
    .link_tx_flit   (link_tx_flit),
    .link_tx_credit (link_tx_credit),
    .clk_core       (clk_core),
    .step_strobe    (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ({16{1'bx}}),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #(LINK_PHASE);
    forever #(LINK_PERIOD / 2) clk_link = !clk_link;
  end

  bit checking = 1'b0;
  int unknown_controls = 0;
  int unknown_flits = 0;
  int checked = 0;
  int credits = 0;
  int sent = 0;
  logic [63:0] received [$];

  // Stop a run that hangs waiting for the engine
  initial begin
    #(10us);
    $display("xcheck: FAIL, no end after 10 us");
    $error("reset check timed out");
    $finish;
  end

  // Check the outputs in the middle of every link cycle
  always @(negedge clk_link) begin
    if (checking) begin
      checked++;
      if ($isunknown(link_tx_valid) || $isunknown(link_rx_credit)) begin
        unknown_controls++;
        if (unknown_controls <= 5) begin
          $display("xcheck: at %0.2f ns link_tx_valid is %b and link_rx_credit is %b", $realtime, link_tx_valid, link_rx_credit);
        end
      end else if (link_tx_valid && $isunknown(link_tx_flit)) begin
        unknown_flits++;
        if (unknown_flits <= 5) begin
          $display("xcheck: at %0.2f ns link_tx_flit is %h while link_tx_valid is 1", $realtime, link_tx_flit);
        end
      end
      if (link_rx_credit === 1'b1) begin
        credits++;
      end
      if (link_tx_valid === 1'b1) begin
        received.push_back(link_tx_flit);
      end
    end
  end

  initial begin
    int failures;
    logic [63:0] header;

    // Hold both resets for the minimum time with both clocks running, and check
    // the outputs from the time by which the synchronizers and the flush have acted
    $display("xcheck: both resets low for %0.0f ns from an unknown state", RESET_LENGTH);
    #(RESET_ACTED);
    checking = 1'b1;
    $display("xcheck: outputs checked from %0.2f ns on", $realtime);
    #(RESET_LENGTH - RESET_ACTED);
    @(negedge clk_link);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    $display("xcheck: resets released at %0.2f ns", $realtime);

    // Give the engine its transmit credits, as the neighbor's receiver would
    repeat (40) @(negedge clk_link);
    repeat (16) begin
      link_tx_credit = 1'b1;
      @(negedge clk_link);
    end
    link_tx_credit = 1'b0;

    // Read the ID register once a receive credit has come back
    wait (credits > 0);
    @(negedge clk_link);
    link_rx_valid = 1'b1;
    link_rx_flit = {4'd4, 2'd0, 4'd0, 5'd1, 3'd0, TAG, 32'h0};
    @(negedge clk_link);
    link_rx_valid = 1'b0;
    link_rx_flit = {64{1'bx}};
    sent++;
    $display("xcheck: %0d credits returned, STATUS_READ of ID sent at %0.2f ns", credits, $realtime);

    repeat (RUN_CYCLES) @(negedge clk_link);

    // Judge the run
    failures = 0;
    if (unknown_controls > 0) begin
      $display("xcheck: a control output was X in %0d link cycles", unknown_controls);
      failures++;
    end
    if (unknown_flits > 0) begin
      $display("xcheck: link_tx_flit was X in %0d cycles with link_tx_valid 1", unknown_flits);
      failures++;
    end
    if (credits != 16 + sent) begin
      $display("xcheck: %0d credits returned, expected %0d", credits, 16 + sent);
      failures++;
    end
    if (received.size() != 2) begin
      $display("xcheck: %0d flits received, expected a STATUS packet of 2", received.size());
      failures++;
    end else begin
      header = received[0];
      if (header[63:60] != 4'd5 || header[57:54] != 4'd1 || header[53:49] != 5'd1 || header[48:46] != 3'd0 ||
          header[45:32] != TAG || header[31:0] != 32'h0) begin
        $display("xcheck: STATUS header %h does not answer the read", header);
        failures++;
      end
      if (received[1] !== ID_VALUE) begin
        $display("xcheck: ID reads %h, expected %h", received[1], ID_VALUE);
        failures++;
      end
    end
    $display("xcheck: %0d link cycles checked, %0d credits, %0d flits received", checked, credits, received.size());
    if (failures > 0) begin
      $display("xcheck: FAIL, %0d failures", failures);
      $error("reset check failed");
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule
