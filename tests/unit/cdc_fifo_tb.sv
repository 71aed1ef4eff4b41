// Dual-clock FIFO unit test

module cdc_fifo_tb;

  localparam int WIDTH = 65;
  localparam int DEPTH = 16;

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  logic write_clear = 1'b1;
  logic write_rollback = 1'b0;
  logic write_en = 1'b0;
  logic write_commit = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic [4:0] write_free;
  logic write_released;
  logic read_clear = 1'b1;
  logic read_en = 1'b0;
  logic read_valid;
  logic [WIDTH-1:0] read_data;

  cdc_fifo #(.WIDTH(WIDTH)) u_dut (
    .write_clk      (write_clk),
    .write_clear    (write_clear),
    .write_rollback (write_rollback),
    .write_en       (write_en),
    .write_commit   (write_commit),
    .write_data     (write_data),
    .write_free     (write_free),
    .write_released (write_released),
    .read_clk       (read_clk),
    .read_clear     (read_clear),
    .read_en        (read_en),
    .read_valid     (read_valid),
    .read_data      (read_data)
  );

  // clocks whose periods and phase each case sets
  realtime write_half = 0.625ns;
  realtime read_half = 0.5ns;
  logic clocks_on = 1'b0;

  always begin
    wait (clocks_on);
    #(write_half);
    write_clk = ~write_clk;
  end

  always begin
    wait (clocks_on);
    #(read_half);
    read_clk = ~read_clk;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s at %0t", what, $time);
      end
    end
  endtask

  // scoreboard
  logic [WIDTH-1:0] committed [$];
  int written = 0;
  int read_count = 0;
  int released = 0;
  int case_running = 0;
  int packets_left = 0;
  int rollback_rate = 0;
  int packet_max = 1;
  int read_rate = 1;

  // Write packets only when the free count covers them, as the core does.
  // The write still in flight is not yet in the count. A rollback cuts a
  // packet short.
  int packet_length = 0;
  int packet_index = 0;
  int serial = 0;

  always @(posedge write_clk) begin
    if (case_running != 0 && !write_clear) begin
      write_en <= 1'b0;
      write_commit <= 1'b0;
      write_rollback <= 1'b0;
      if (write_released) begin
        released++;
      end
      if (packet_length == 0 && packets_left > 0) begin
        if ($urandom_range(0, 3) != 0) begin
          packet_length = $urandom_range(1, packet_max);
          if (int'(write_free) - int'(write_en) < packet_length) begin
            packet_length = 0;
          end else begin
            packet_index = 0;
          end
        end
      end
      if (packet_length != 0) begin
        if (rollback_rate != 0 && $urandom_range(0, rollback_rate) == 0) begin
          write_rollback <= 1'b1;
          packet_length = 0;
          packets_left--;
        end else begin
          serial++;
          write_en <= 1'b1;
          write_data <= {1'b0, 32'(serial), 32'($urandom)};
          packet_index++;
          if (packet_index == packet_length) begin
            write_commit <= 1'b1;
            packet_length = 0;
            packets_left--;
          end
        end
      end
    end
  end

  // Move a packet to the committed list on the edge that writes its last word.
  logic [WIDTH-1:0] data_copy [$];

  always @(posedge write_clk) begin
    if (case_running != 0 && write_en && !write_rollback) begin
      data_copy.push_back(write_data);
      written++;
      if (write_commit) begin
        foreach (data_copy[index]) begin
          committed.push_back(data_copy[index]);
        end
        data_copy.delete();
      end
    end
    if (case_running != 0 && write_rollback) begin
      written -= data_copy.size();
      data_copy.delete();
    end
  end

  always @(posedge read_clk) begin
    if (case_running != 0 && !read_clear) begin
      if (read_en && read_valid) begin
        read_count++;
        if (committed.size() == 0) begin
          check("read of an entry that was never committed", 1'b0);
        end else begin
          check($sformatf("entry %0d in order", read_count), read_data === committed[0]);
          void'(committed.pop_front());
        end
      end
      read_en <= ($urandom_range(0, 9) < read_rate);
    end
  end

  always @(posedge write_clk) begin
    if (case_running != 0 && !write_clear) begin
      check("free count within range", write_free <= 5'(DEPTH));
    end
  end

  task automatic run_case(input string name, input realtime write_period, input realtime read_period,
                          input realtime phase, input int packets, input int max_length,
                          input int rollback_every, input int read_tenths);
    $display("cdc_fifo: %s, write %0t, read %0t, phase %0t", name, write_period, read_period, phase);
    clocks_on = 1'b0;
    #(10ns);
    write_clk = 1'b0;
    read_clk = 1'b0;
    write_half = write_period / 2;
    read_half = read_period / 2;
    write_clear = 1'b1;
    read_clear = 1'b1;
    read_en = 1'b0;
    write_en = 1'b0;
    write_commit = 1'b0;
    write_rollback = 1'b0;
    committed.delete();
    data_copy.delete();
    written = 0;
    read_count = 0;
    released = 0;
    packet_length = 0;
    packets_left = packets;
    packet_max = max_length;
    rollback_rate = rollback_every;
    read_rate = read_tenths;
    fork
      begin
        #(phase);
        clocks_on = 1'b1;
      end
    join_none
    repeat (8) @(posedge write_clk);
    repeat (8) @(posedge read_clk);
    @(negedge write_clk);
    write_clear = 1'b0;
    @(negedge read_clk);
    read_clear = 1'b0;
    case_running = 1;

    // Let the writer finish, then drain what is left.
    wait (packets_left == 0 && packet_length == 0);
    repeat (4) @(posedge write_clk);
    read_rate = 10;
    repeat (200) @(posedge read_clk);
    repeat (40) @(posedge write_clk);
    check($sformatf("%s: everything committed was read", name), committed.size() == 0);
    check($sformatf("%s: read count %0d equals writes %0d", name, read_count, written),
          read_count == written);
    check($sformatf("%s: released count %0d equals reads %0d", name, released, read_count),
          released == read_count);
    check($sformatf("%s: free count back to full", name), write_free == 5'(DEPTH));
    check($sformatf("%s: nothing left to read", name), !read_valid);
    case_running = 0;
  endtask

  task automatic run_clear_case();
    $display("cdc_fifo: clear with entries in flight");
    case_running = 0;
    read_en = 1'b0;
    write_en = 1'b0;
    @(negedge write_clk);
    for (int index = 0; index < 5; index++) begin
      write_en = 1'b1;
      write_commit = 1'b1;
      write_data = WIDTH'(index);
      @(negedge write_clk);
    end
    write_en = 1'b0;
    write_commit = 1'b0;
    repeat (10) @(negedge read_clk);
    check("entries visible before the clear", read_valid);
    check("free count after five writes", write_free == 5'(DEPTH - 5));
    @(negedge write_clk);
    write_clear = 1'b1;
    read_clear = 1'b1;
    repeat (8) @(negedge write_clk);
    repeat (8) @(negedge read_clk);
    check("nothing readable while cleared", !read_valid);
    write_clear = 1'b0;
    read_clear = 1'b0;
    repeat (10) @(negedge read_clk);
    check("nothing readable after the clear", !read_valid);
    check("free count full after the clear", write_free == 5'(DEPTH));
  endtask

  task automatic run_commit_case();
    $display("cdc_fifo: entries stay hidden until the commit");
    case_running = 0;
    read_en = 1'b0;
    @(negedge write_clk);
    for (int index = 0; index < 7; index++) begin
      write_en = 1'b1;
      write_commit = 1'b0;
      write_data = WIDTH'(index + 100);
      @(negedge write_clk);
    end
    write_en = 1'b0;
    repeat (20) @(negedge read_clk);
    check("uncommitted entries hidden", !read_valid);
    check("uncommitted entries take space", write_free == 5'(DEPTH - 7));
    @(negedge write_clk);
    write_rollback = 1'b1;
    @(negedge write_clk);
    write_rollback = 1'b0;
    check("rollback returns the space", write_free == 5'(DEPTH));
    for (int index = 0; index < 3; index++) begin
      write_en = 1'b1;
      write_commit = (index == 2);
      write_data = WIDTH'(index + 200);
      @(negedge write_clk);
    end
    write_en = 1'b0;
    write_commit = 1'b0;
    repeat (20) @(negedge read_clk);
    @(negedge read_clk);
    for (int index = 0; index < 3; index++) begin
      check($sformatf("committed entry %0d readable", index), read_valid && read_data == WIDTH'(index + 200));
      read_en = 1'b1;
      @(negedge read_clk);
      read_en = 1'b0;
    end
    repeat (4) @(negedge read_clk);
    check("rolled back entries never appear", !read_valid);
  endtask

  task automatic run_full_case();
    $display("cdc_fifo: writes to a full FIFO are dropped");
    case_running = 0;
    read_en = 1'b0;
    @(negedge write_clk);
    for (int index = 0; index < DEPTH + 3; index++) begin
      write_en = 1'b1;
      write_commit = 1'b1;
      write_data = WIDTH'(index + 300);
      @(negedge write_clk);
    end
    write_en = 1'b0;
    write_commit = 1'b0;
    check("free count zero when full", write_free == 5'd0);
    repeat (30) @(negedge read_clk);
    for (int index = 0; index < DEPTH; index++) begin
      check($sformatf("full entry %0d", index), read_valid && read_data == WIDTH'(index + 300));
      read_en = 1'b1;
      @(negedge read_clk);
      read_en = 1'b0;
    end
    repeat (4) @(negedge read_clk);
    check("the extra writes were dropped", !read_valid);
    repeat (DEPTH + 8) @(negedge write_clk);
    check("free count full after the reads", write_free == 5'(DEPTH));
  endtask

  initial begin
    run_case("core to link", 1.25ns, 1.0ns, 0.0ns, 300, 16, 0, 7);
    run_case("core to link, rollbacks", 1.25ns, 1.0ns, 0.37ns, 300, 16, 12, 7);
    run_case("link to core", 1.0ns, 1.25ns, 0.0ns, 300, 1, 0, 8);
    run_case("link to core, shifted", 1.0ns, 1.25ns, 0.61ns, 300, 1, 0, 6);
    run_case("equal clocks, late read", 1.0ns, 1.0ns, 0.49ns, 300, 8, 0, 5);
    run_case("equal clocks, early read", 1.0ns, 1.0ns, 0.51ns, 300, 8, 20, 9);
    run_case("fast writer", 0.7ns, 2.3ns, 0.2ns, 200, 16, 0, 9);
    run_case("fast reader", 2.3ns, 0.7ns, 1.1ns, 200, 16, 9, 3);
    run_commit_case();
    run_full_case();
    run_clear_case();

    $display("cdc_fifo_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "cdc_fifo_tb failed");
    end
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "cdc_fifo_tb: watchdog");
  end

endmodule
