// RAM model unit test

module fakeram_tb;

  logic clk = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [127:0] wdata = '0;
  logic [63:0] narrow_rd;
  logic [127:0] wide_rd;
  logic [127:0] reference [0:255];
  logic [127:0] expected;
  int passed = 0;
  int failed = 0;

  fakeram_256x64 u_narrow (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (narrow_rd)
  );

  fakeram_256x128 u_wide (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (wide_rd)
  );

  always #5 clk = ~clk;

  task automatic check(input string what, input logic [127:0] want);
    if (wide_rd === want && narrow_rd === want[63:0]) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: wide %h narrow %h, want %h", what, wide_rd, narrow_rd, want);
    end
  endtask

  // Apply one access on the next edge and look just after it.
  task automatic access(input logic ce_value, input logic we_value, input logic [7:0] addr_value,
                        input logic [127:0] data_value);
    ce = ce_value;
    we = we_value;
    addr = addr_value;
    wdata = data_value;
    @(posedge clk);
    #1;
    ce = 1'b0;
    we = 1'b0;
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    logic [127:0] word;
    logic [7:0] where;

    $display("fakeram: fill");
    for (int index = 0; index < 256; index++) begin
      word = random_word();
      reference[index] = word;
      access(1'b1, 1'b1, 8'(index), word);
    end

    $display("fakeram: read back");
    for (int index = 0; index < 256; index++) begin
      access(1'b1, 1'b0, 8'(index), '0);
      check($sformatf("read %0d", index), reference[index]);
    end

    $display("fakeram: output held while ce is low");
    access(1'b1, 1'b0, 8'd17, '0);
    expected = reference[17];
    access(1'b0, 1'b0, 8'd18, '0);
    check("held with ce low", expected);
    access(1'b0, 1'b1, 8'd17, random_word());
    check("ce low blocks a write", expected);
    access(1'b1, 1'b0, 8'd17, '0);
    check("word 17 unchanged", reference[17]);

    $display("fakeram: write replaces the whole word and reads the old one");
    word = ~reference[40];
    access(1'b1, 1'b1, 8'd40, word);
    check("write edge gives the old word", reference[40]);
    reference[40] = word;
    access(1'b1, 1'b0, 8'd40, '0);
    check("new word read back", word);

    $display("fakeram: random traffic");
    for (int step = 0; step < 2000; step++) begin
      where = 8'($urandom_range(0, 255));
      if ($urandom_range(0, 2) == 0) begin
        word = random_word();
        access(1'b1, 1'b1, where, word);
        check($sformatf("write %0d old word", step), reference[where]);
        reference[where] = word;
      end else begin
        access(1'b1, 1'b0, where, '0);
        check($sformatf("read %0d", step), reference[where]);
      end
    end

    $display("fakeram_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fakeram_tb failed");
    end
    $finish;
  end

endmodule
