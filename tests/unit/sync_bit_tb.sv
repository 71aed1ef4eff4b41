// Synchronizer unit test

module sync_bit_tb;

  logic clk = 1'b0;
  logic d = 1'b0;
  logic q3;
  logic q2;
  int passed = 0;
  int failed = 0;

  sync_bit u_three (.clk(clk), .d(d), .q(q3));
  sync_bit #(.STAGES(2)) u_two (.clk(clk), .d(d), .q(q2));

  always #5 clk = ~clk;

  task automatic check(input string what, input logic got, input logic want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %b, want %b", what, got, want);
    end
  endtask

  initial begin
    $display("sync_bit: settle at 0");
    repeat (4) @(posedge clk);
    #1;
    check("settled three", q3, 1'b0);
    check("settled two", q2, 1'b0);

    // Count the edges that a rising input takes to appear.
    $display("sync_bit: latency of a rising input");
    d = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      #1;
      check($sformatf("three stages after %0d edges", edge_count), q3, edge_count >= 3);
      check($sformatf("two stages after %0d edges", edge_count), q2, edge_count >= 2);
    end

    $display("sync_bit: latency of a falling input");
    d = 1'b0;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      #1;
      check($sformatf("falling, three stages after %0d edges", edge_count), q3, edge_count < 3);
    end

    $display("sync_bit_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sync_bit_tb failed");
    end
    $finish;
  end

endmodule
