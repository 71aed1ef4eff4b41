// Register file model unit test

module fakeregfile_tb;

  logic clk = 1'b0;
  logic ren = 1'b0;
  logic wen = 1'b0;
  logic [6:0] raddr = '0;
  logic [6:0] waddr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;
  logic [63:0] small_rd;
  logic [63:0] large_rd;
  logic [63:0] small_ref [0:63];
  logic [63:0] large_ref [0:127];
  int passed = 0;
  int failed = 0;

  fakeregfile_64x64 u_small (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr[5:0]),
    .waddr_in  (waddr[5:0]),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (small_rd)
  );

  fakeregfile_128x64 u_large (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (large_rd)
  );

  always #5 clk = ~clk;

  task automatic check(input string what, input logic [63:0] small_want, input logic [63:0] large_want);
    if (small_rd === small_want && large_rd === large_want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: small %h large %h, want %h and %h", what, small_rd, large_rd,
               small_want, large_want);
    end
  endtask

  // Apply one read and one write on the next edge and look just after it.
  task automatic access(input logic ren_value, input logic [6:0] raddr_value, input logic wen_value,
                        input logic [6:0] waddr_value, input logic [63:0] data_value,
                        input logic [63:0] mask_value);
    ren = ren_value;
    raddr = raddr_value;
    wen = wen_value;
    waddr = waddr_value;
    wdata = data_value;
    wmask = mask_value;
    @(posedge clk);
    #1;
    ren = 1'b0;
    wen = 1'b0;
  endtask

  function automatic logic [63:0] merge(input logic [63:0] old_word, input logic [63:0] data_value,
                                        input logic [63:0] mask_value);
    return (old_word & ~mask_value) | (data_value & mask_value);
  endfunction

  initial begin
    logic [63:0] word;
    logic [63:0] mask;
    logic [63:0] small_old;
    logic [63:0] large_old;
    logic [6:0] read_at;
    logic [6:0] write_at;
    logic read_on;
    logic write_on;

    $display("fakeregfile: fill with full masks, the small file twice over");
    for (int index = 0; index < 128; index++) begin
      word = {$urandom, $urandom};
      large_ref[index] = word;
      small_ref[index % 64] = word;
      access(1'b0, '0, 1'b1, 7'(index), word, '1);
    end

    $display("fakeregfile: read back");
    for (int index = 0; index < 128; index++) begin
      access(1'b1, 7'(index), 1'b0, '0, '0, '0);
      check($sformatf("read %0d", index), small_ref[index % 64], large_ref[index]);
    end

    $display("fakeregfile: output held while ren is low");
    access(1'b1, 7'd5, 1'b0, '0, '0, '0);
    access(1'b0, 7'd6, 1'b1, 7'd5, '1, '1);
    check("held with ren low", small_ref[5], large_ref[5]);
    small_ref[5] = '1;
    large_ref[5] = '1;

    $display("fakeregfile: masked write");
    access(1'b0, '0, 1'b1, 7'd9, 64'h0123_4567_89ab_cdef, 64'hffff_0000_ff00_000f);
    small_ref[9] = merge(small_ref[9], 64'h0123_4567_89ab_cdef, 64'hffff_0000_ff00_000f);
    large_ref[9] = merge(large_ref[9], 64'h0123_4567_89ab_cdef, 64'hffff_0000_ff00_000f);
    access(1'b1, 7'd9, 1'b0, '0, '0, '0);
    check("masked word", small_ref[9], large_ref[9]);

    $display("fakeregfile: read of the word written on the same edge");
    access(1'b1, 7'd9, 1'b1, 7'd9, '0, '1);
    check("same-edge read gives the old word", small_ref[9], large_ref[9]);
    small_ref[9] = '0;
    large_ref[9] = '0;
    access(1'b1, 7'd9, 1'b0, '0, '0, '0);
    check("new word read back", '0, '0);

    $display("fakeregfile: random traffic");
    for (int step = 0; step < 3000; step++) begin
      read_on = 1'($urandom_range(0, 1));
      write_on = 1'($urandom_range(0, 1));
      read_at = 7'($urandom_range(0, 127));
      write_at = ($urandom_range(0, 3) == 0) ? read_at : 7'($urandom_range(0, 127));
      word = {$urandom, $urandom};
      mask = {$urandom, $urandom};
      small_old = small_ref[read_at[5:0]];
      large_old = large_ref[read_at];
      if (!read_on) begin
        small_old = small_rd;
        large_old = large_rd;
      end
      access(read_on, read_at, write_on, write_at, word, mask);
      check($sformatf("step %0d", step), small_old, large_old);
      if (write_on) begin
        small_ref[write_at[5:0]] = merge(small_ref[write_at[5:0]], word, mask);
        large_ref[write_at] = merge(large_ref[write_at], word, mask);
      end
    end

    $display("fakeregfile_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fakeregfile_tb failed");
    end
    $finish;
  end

endmodule
