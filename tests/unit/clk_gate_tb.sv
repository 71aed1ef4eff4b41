// Clock gate unit test

module clk_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic [7:0] source = 8'd0;
  logic [7:0] gated_copy = 8'd0;
  logic [7:0] plain_copy = 8'd0;
  int gated_edges = 0;
  int passed = 0;
  int failed = 0;

  clk_gate u_dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always #5 clk = ~clk;

  always_ff @(posedge clk) begin
    source <= source + 8'd1;
    plain_copy <= source;
  end

  always_ff @(posedge gated_clk) begin
    gated_copy <= source;
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // Flag a gated clock that is high while the input clock is low.
  always @(gated_clk) begin
    if (gated_clk === 1'b1 && clk !== 1'b1) begin
      failed++;
      $display("FAIL gated clock high at %0t while clk is low", $time);
    end
  end

  task automatic check(input string what, input int got, input int want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0d, want %0d", what, got, want);
    end
  endtask

  task automatic count_edges(input int cycles, output int counted);
    int start;
    start = gated_edges;
    repeat (cycles) @(posedge clk);
    #1;
    counted = gated_edges - start;
  endtask

  initial begin
    int counted;

    // Change the enable only while the clock is high, where the latch is closed.
    $display("clk_gate: disabled");
    @(posedge clk);
    #1;
    count_edges(5, counted);
    check("edges while disabled", counted, 0);

    $display("clk_gate: enabled");
    enable = 1'b1;
    count_edges(5, counted);
    check("edges while enabled", counted, 5);
    check("gated flop sees the old value", gated_copy, plain_copy);

    $display("clk_gate: test enable alone");
    enable = 1'b0;
    test_enable = 1'b1;
    count_edges(4, counted);
    check("edges with test enable", counted, 4);

    $display("clk_gate: enable dropped while the clock is low");
    test_enable = 1'b0;
    enable = 1'b1;
    @(negedge clk);
    #1;
    enable = 1'b0;
    count_edges(3, counted);
    check("edges after a low-phase disable", counted, 0);

    $display("clk_gate: enable pulse inside the high phase");
    @(posedge clk);
    #1;
    enable = 1'b1;
    #2;
    enable = 1'b0;
    count_edges(2, counted);
    check("edges after a high-phase pulse", counted, 0);

    $display("clk_gate_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "clk_gate_tb failed");
    end
    $finish;
  end

endmodule
