// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10.0;
  localparam realtime LINK_PHASE = 3.0;

  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        link_rx_credit;
  logic        link_tx_valid;
  logic [63:0] link_tx_flit;

  // Functional inputs stay unknown, since shift must not depend on them
  xfmr_engine dut (
    .clk_link       (clk_link),
    .link_rx_valid  (1'bx),
    .link_rx_flit   ({64{1'bx}}),
    .link_rx_credit (link_rx_credit),
    .link_tx_valid  (link_tx_valid),
    .link_tx_flit   (link_tx_flit),
    .link_tx_credit (1'bx),
    .clk_core       (clk_core),
    .step_strobe    (1'bx),
    .rst_core_n     (1'bx),
    .rst_link_n     (1'bx),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) clk_core = !clk_core;

  initial begin
    #(LINK_PHASE);
    forever #(PERIOD / 2) clk_link = !clk_link;
  end

  int lengths [CHAINS];
  logic [CHAINS-1:0] on_link;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int hold_faults;
  bit patterns [CHAINS][$];

  // Shift every chain of one clock until each has passed as many bits as it holds
  task automatic shift_domain(input bit link);
    int shifts;
    int longest;
    int expected_index;
    logic expected;
    string clock_name;

    clock_name = link ? "clk_link" : "clk_core";
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_link[chain] == link && lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    shifts = 2 * longest;
    $display("scan_sim: %s shifts %0d times for chains of up to %0d flip-flops", clock_name, shifts, longest);

    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      // Drive the next bit of each chain while the clock is low
      if (link) begin
        @(negedge clk_link);
      end else begin
        @(negedge clk_core);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_link[chain] == link) begin
          scan_in[chain] = patterns[chain][edge_count - 1];
        end
      end

      // Compare each scan_out after the edge, allowing one inversion a flip-flop
      if (link) begin
        @(posedge clk_link);
      end else begin
        @(posedge clk_core);
      end
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_link[chain] != link) continue;
        expected_index = edge_count - lengths[chain];
        if (expected_index < 0 || compared[chain] >= lengths[chain]) continue;
        expected = patterns[chain][expected_index] ^ lengths[chain][0];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
          if (unknowns[chain] <= 3) begin
            $display("scan_sim: chain %0d gives X at shift %0d", chain, edge_count);
          end
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $display("scan_sim: chain %0d gives %b at shift %0d, expected %b", chain, scan_out[chain], edge_count, expected);
          end
        end
      end
      if (edge_count % 500 == 0) begin
        $display("scan_sim: %s at shift %0d of %0d", clock_name, edge_count, shifts);
      end
    end
  endtask

  // Check that test_mode holds the link's valid and credit at 0 throughout
  always @(negedge clk_link) begin
    if (link_tx_valid !== 1'b0 || link_rx_credit !== 1'b0) begin
      hold_faults++;
      if (hold_faults <= 3) begin
        $display("scan_sim: at %0.1f ns link_tx_valid is %b and link_rx_credit is %b under test_mode", $realtime, link_tx_valid, link_rx_credit);
      end
    end
  end

  initial begin
    int failures;
    int mask;
    int longest;

    // Read the chain lengths and clocks
    if (!$value$plusargs("link_chains=%h", mask)) begin
      $error("scan_sim: +link_chains is missing");
      $finish;
    end
    on_link = CHAINS'(mask);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $error("scan_sim: no length for chain %0d", chain);
        $finish;
      end
    end

    // Draw a pattern for each chain, long enough for the longest chain
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < 2 * longest; bit_index++) begin
        patterns[chain].push_back(1'($urandom));
      end
      $display("scan_sim: chain %0d on %s, %0d flip-flops, %s", chain, on_link[chain] ? "clk_link" : "clk_core",
               lengths[chain], lengths[chain][0] ? "inverting" : "not inverting");
    end

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    // Report each chain and the verdict
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_sim: chain %0d %0d bits compared, %0d wrong, %0d X", chain, compared[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] > 0 || unknowns[chain] > 0 || compared[chain] != lengths[chain]) begin
        failures++;
      end
    end
    if (hold_faults > 0) begin
      $display("scan_sim: link_tx_valid or link_rx_credit was not 0 in %0d link cycles under test_mode", hold_faults);
      failures++;
    end
    if (failures > 0) begin
      $display("scan_sim: FAIL, %0d failures", failures);
      $error("scan shift check failed");
    end else begin
      $display("scan_sim: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
