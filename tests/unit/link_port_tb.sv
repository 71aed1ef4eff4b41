// Link port unit test

module link_port_tb;

  // clocks, set from plusargs for other phase relations
  int link_ps = 1000;
  int core_ps = 1250;
  int phase_ps = 0;
  int skew = 0;
  logic clk_link = 1'b0;
  logic clk_core = 1'b0;

  initial begin
    void'($value$plusargs("link_ps=%d", link_ps));
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("skew=%d", skew));
  end

  initial begin
    #1ps;
    forever begin
      #(link_ps * 1ps / 2);
      clk_link = ~clk_link;
    end
  end

  initial begin
    #1ps;
    #(phase_ps * 1ps);
    forever begin
      #(core_ps * 1ps / 2);
      clk_core = ~clk_core;
    end
  end

  // device under test
  logic        rst_link_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        link_rx_valid = 1'b0;
  logic [63:0] link_rx_flit = '0;
  logic        link_rx_credit;
  logic        link_tx_valid;
  logic [63:0] link_tx_flit;
  logic        link_tx_credit = 1'b0;
  logic        core_rst = 1'b1;
  logic        rx_valid;
  logic        rx_sop;
  logic [63:0] rx_flit;
  logic        rx_ready = 1'b0;
  logic        rx_flushed;
  logic [4:0]  tx_space;
  logic        tx_valid = 1'b0;
  logic [63:0] tx_flit = '0;
  logic        tx_last = 1'b0;

  link_port u_dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL %s at %0t", what, $time);
      end
    end
  endtask

  // neighbor reset: follows rst_link_n through its own synchronizer, and
  // leaves reset skew cycles after this end
  logic neighbor_rst = 1'b1;
  int neighbor_epoch = 0;
  int release_countdown = -1;
  logic [2:0] neighbor_sync = '0;

  always @(posedge clk_link) begin
    neighbor_sync <= {neighbor_sync[1:0], rst_link_n};
    if (!neighbor_sync[2]) begin
      if (!neighbor_rst) begin
        neighbor_epoch++;
      end
      neighbor_rst <= 1'b1;
      release_countdown = (skew > 0) ? skew : 0;
    end else if (neighbor_rst) begin
      if (release_countdown <= 0) begin
        neighbor_rst <= 1'b0;
      end else begin
        release_countdown--;
      end
    end
  end

  // neighbor sender: packets of 0 to 15 payload flits, one flit per credit
  typedef struct {
    logic sop;
    logic [63:0] flit;
  } rx_entry_t;

  rx_entry_t rx_expected [$];
  int sender_credits = 0;
  int sender_rate = 7;
  logic sender_on = 1'b1;
  logic sender_ignores_credits = 1'b0;
  int sender_left = 0;
  int sender_serial = 0;
  int sender_index = 0;

  always @(posedge clk_link) begin
    link_rx_valid <= 1'b0;
    if (neighbor_rst) begin
      sender_credits = 0;
      sender_left = 0;
    end else begin
      if (link_rx_credit) begin
        sender_credits++;
        check("sender holds at most 16 credits", sender_credits <= 16);
      end
      if (sender_on && (sender_credits > 0 || sender_ignores_credits)
          && $urandom_range(0, 9) < sender_rate) begin
        rx_entry_t entry;
        if (sender_left == 0) begin
          sender_serial++;
          sender_left = $urandom_range(0, 15);
          sender_index = 0;
          entry.sop = 1'b1;
          entry.flit = {4'h3, 2'b00, 4'(sender_left), 22'(sender_serial), 8'(neighbor_epoch), 24'hABCDEF};
        end else begin
          sender_left--;
          sender_index++;
          entry.sop = 1'b0;
          entry.flit = {4'h9, 2'b11, 4'(sender_left), 22'(sender_serial), 8'(neighbor_epoch), 24'(sender_index)};
        end
        link_rx_valid <= 1'b1;
        link_rx_flit <= entry.flit;
        rx_expected.push_back(entry);
        if (sender_credits > 0) begin
          sender_credits--;
        end
      end
    end
  end

  // neighbor receiver: a 16-entry buffer that returns a credit for every
  // flit that it consumes, and 16 credits 32 cycles after its reset
  logic [63:0] receive_buffer [$];
  int receiver_rate = 8;
  int receiver_owed = 0;
  int receiver_delay = 0;
  int credits_given = 0;
  int flits_received = 0;

  // parser of the packets that the core side wrote
  int parse_left = -1;
  int parse_serial = 0;
  int parse_length = 0;
  int parse_index = 0;

  typedef struct {
    int serial;
    int length;
    int clears;
  } tx_packet_t;

  tx_packet_t tx_expected [$];
  int tx_clears = 0;
  int tx_delivered = 0;
  int tx_lost = 0;

  task automatic packet_arrived(input int serial, input int length);
    while (tx_expected.size() != 0 && tx_expected[0].serial < serial) begin
      check($sformatf("packet %0d lost only to a flush", tx_expected[0].serial),
            tx_expected[0].clears < tx_clears);
      tx_lost++;
      void'(tx_expected.pop_front());
    end
    if (tx_expected.size() == 0 || tx_expected[0].serial != serial) begin
      check($sformatf("packet %0d was committed", serial), 1'b0);
    end else begin
      check($sformatf("packet %0d length", serial), tx_expected[0].length == length);
      void'(tx_expected.pop_front());
      tx_delivered++;
    end
  endtask

  task automatic parse_flit(input logic [63:0] flit);
    if (parse_left < 0) begin
      check("packet starts with a header", flit[63:60] == 4'hA);
      parse_length = int'(flit[57:54]);
      parse_serial = int'(flit[53:32]);
      parse_left = parse_length;
      parse_index = 0;
    end else begin
      check($sformatf("payload %0d of packet %0d", parse_index, parse_serial),
            flit == {4'h5, 28'(parse_serial), 32'(parse_index)});
      parse_index++;
      parse_left--;
    end
    if (parse_left == 0) begin
      packet_arrived(parse_serial, parse_length);
      parse_left = -1;
    end
  endtask

  always @(posedge clk_link) begin
    link_tx_credit <= 1'b0;
    if (neighbor_rst) begin
      receive_buffer.delete();
      receiver_owed = 16;
      receiver_delay = 0;
      credits_given = 0;
      flits_received = 0;
      parse_left = -1;
    end else begin
      if (link_tx_valid) begin
        flits_received++;
        check("flit sent only against a credit", flits_received <= credits_given);
        receive_buffer.push_back(link_tx_flit);
        check("neighbor buffer within 16", receive_buffer.size() <= 16);
      end
      if (receive_buffer.size() != 0 && $urandom_range(0, 9) < receiver_rate) begin
        parse_flit(receive_buffer.pop_front());
        receiver_owed++;
      end
      if (receiver_delay < 32) begin
        receiver_delay++;
      end else if (receiver_owed > 0) begin
        link_tx_credit <= 1'b1;
        receiver_owed--;
        credits_given++;
      end
    end
  end

  // core side reader
  int reader_rate = 8;
  int rx_read = 0;
  int rx_flushes = 0;
  int rx_skipped = 0;
  logic expect_sop = 1'b0;
  logic allow_gaps = 1'b0;

  always @(posedge clk_core) begin
    rx_ready <= ($urandom_range(0, 9) < reader_rate);
    if (rx_flushed) begin
      rx_flushes++;
      rx_expected.delete();
      expect_sop = 1'b1;
    end
    if (rx_valid && rx_ready && !core_rst) begin
      rx_read++;
      while (allow_gaps && rx_expected.size() != 0 && rx_flit != rx_expected[0].flit) begin
        void'(rx_expected.pop_front());
        rx_skipped++;
      end
      if (rx_expected.size() == 0) begin
        check("received flit was sent", 1'b0);
      end else begin
        check($sformatf("received flit %0d matches", rx_read), rx_flit == rx_expected[0].flit);
        check($sformatf("start bit of flit %0d", rx_read), rx_sop == rx_expected[0].sop);
        if (expect_sop) begin
          check("first flit after a flush starts a packet", rx_sop);
        end
        void'(rx_expected.pop_front());
      end
      expect_sop = 1'b0;
    end
  end

  // core side writer: waits for space, then writes the packet in consecutive
  // cycles. It decides a cycle ahead as the packet controller does, or two
  // cycles ahead when it lags, which the port must also survive.
  logic writer_random = 1'b1;
  logic writer_lags = 1'b0;
  int writer_rate = 3;
  int writer_request = 0;
  int writer_left = 0;
  int writer_serial = 0;
  int writer_index = 0;
  int writer_length = 0;
  int writer_flits = 0;

  always @(posedge clk_core) begin
    int length;
    int space;
    logic started;
    tx_valid <= 1'b0;
    tx_last <= 1'b0;
    space = int'(tx_space) - int'(tx_valid);
    started = 1'b0;
    if (core_rst) begin
      writer_left = 0;
    end else if (writer_left == 0) begin
      length = 0;
      if (writer_request != 0) begin
        length = writer_request;
      end else if (writer_random && $urandom_range(0, 9) < writer_rate) begin
        length = $urandom_range(1, 16);
      end
      if (length != 0 && space >= length) begin
        writer_serial++;
        writer_left = length;
        writer_length = length - 1;
        writer_index = 0;
        writer_request = 0;
        writer_lags = ($urandom_range(0, 3) == 0);
        started = 1'b1;
      end
    end
    if (writer_left != 0 && !core_rst && !(writer_lags && started)) begin
      writer_left--;
      tx_valid <= 1'b1;
      tx_last <= (writer_left == 0);
      if (writer_index == 0) begin
        tx_flit <= {4'hA, 2'b00, 4'(writer_length), 22'(writer_serial), 32'h0};
      end else begin
        tx_flit <= {4'h5, 28'(writer_serial), 32'(writer_index - 1)};
      end
      writer_index++;
      writer_flits++;
    end
  end

  // Record each packet that is written whole, with the count of clears at
  // its first flit, and count the clears that may drop it after.
  int clears_at_first = 0;
  logic packet_going = 1'b0;

  always @(posedge clk_core) begin
    if (core_rst) begin
      packet_going = 1'b0;
    end else if (tx_valid && !packet_going) begin
      clears_at_first = tx_clears;
      packet_going = !tx_last;
    end else if (tx_valid && tx_last) begin
      packet_going = 1'b0;
    end
    if (tx_valid && tx_last && !core_rst) begin
      tx_packet_t packet;
      packet.serial = int'(tx_flit[53:32]);
      packet.length = int'(tx_flit[57:54]);
      if (tx_flit[63:60] != 4'hA) begin
        packet.serial = int'(tx_flit[59:32]);
        packet.length = int'(tx_flit[31:0]) + 1;
      end
      packet.clears = clears_at_first;
      tx_expected.push_back(packet);
    end
    if (u_dut.tx_clear) begin
      tx_clears++;
    end
  end

  // protocol checks
  logic flush_req_last = 1'b1;
  int link_resets = 0;
  int release_edges = -1;
  int first_credit_edge = -1;
  int credit_run = 0;
  int credit_runs_full = 0;
  logic flush_done_at_delay = 1'b0;
  int late_acks = 0;
  logic test_mode_last = 1'b0;
  int rx_read_ptr_at_reset = 0;

  always @(posedge clk_link) begin
    if (link_tx_valid || link_rx_credit) begin
      check("no flit or credit before the acknowledgement", !flush_req_last);
      check("nothing sent in test mode", !test_mode_last);
    end
    flush_req_last = u_dut.flush_req;
    test_mode_last = test_mode;

    // Time the first credit after a reset and measure the burst.
    if (release_edges >= 0) begin
      release_edges++;
      if (release_edges == 35) begin
        flush_done_at_delay = !u_dut.flush_req;
      end
      if (link_rx_credit && first_credit_edge < 0) begin
        first_credit_edge = release_edges;
      end
      if (first_credit_edge >= 0) begin
        if (link_rx_credit) begin
          credit_run++;
        end else begin
          release_edges = -1;
          if (credit_run >= 16) begin
            credit_runs_full++;
          end
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (u_dut.flush_req_core) begin
      check("no space shown during a flush", tx_space == '0);
    end
  end

  // tasks for the sequences below
  task automatic link_reset(input realtime length, input int expect_burst);
    @(negedge clk_link);
    rst_link_n = 1'b0;
    link_resets++;
    #(length);
    @(negedge clk_link);
    rst_link_n = 1'b1;
    release_edges = 0;
    first_credit_edge = -1;
    credit_run = 0;
    if (expect_burst != 0) begin
      wait (release_edges < 0);
      if (flush_done_at_delay) begin
        check($sformatf("first credit at edge 36 after the release, seen at %0d", first_credit_edge),
              first_credit_edge == 36);
      end else begin
        late_acks++;
        check("first credit after the late acknowledgement", first_credit_edge > 36);
      end
      check($sformatf("16 credits in a row, %0d seen", credit_run), credit_run >= 16);
    end
  endtask

  // Drive the reset between edges, away from the edges that sample it.
  task automatic core_reset(input int cycles);
    @(negedge clk_core);
    core_rst = 1'b1;
    repeat (cycles) @(negedge clk_core);
    core_rst = 1'b0;
  endtask

  task automatic quiet(input int cycles);
    logic sender_was_on;
    logic writer_was_random;
    sender_was_on = sender_on;
    writer_was_random = writer_random;
    sender_on = 1'b0;
    writer_random = 1'b0;
    reader_rate = 10;
    receiver_rate = 10;
    repeat (cycles) @(posedge clk_core);
    sender_on = sender_was_on;
    writer_random = writer_was_random;
    reader_rate = 8;
    receiver_rate = 8;
  endtask

  task automatic check_drained(input string when);
    check($sformatf("%s: every sent flit read, %0d left", when, rx_expected.size()), rx_expected.size() == 0);
    check($sformatf("%s: every committed packet delivered, %0d left", when, tx_expected.size()),
          tx_expected.size() == 0);
    check($sformatf("%s: sender has all 16 credits, %0d", when, sender_credits), sender_credits == 16);
    check($sformatf("%s: link side has all 16 credits, %0d", when, u_dut.credit_count),
          u_dut.credit_count == 5'd16);
    check($sformatf("%s: transmit space 16, %0d", when, tx_space), tx_space == 5'd16);
  endtask

  // Start a 16-flit packet and return once its first flit is on tx_valid.
  task automatic start_long_packet();
    wait (writer_left == 0);
    writer_request = 16;
    wait (writer_left != 0);
    @(posedge clk_core);
  endtask

  initial begin
    $display("link_port: power-up, link %0d ps, core %0d ps, phase %0d ps, neighbor skew %0d",
             link_ps, core_ps, phase_ps, skew);
    #(100ns);
    @(negedge clk_core);
    core_rst = 1'b0;
    link_reset(1ns, 1);

    // Count flushes from here, because the pulse at power-up starts unknown.
    rx_flushes = 0;
    link_resets = 0;

    $display("link_port: random traffic both ways");
    repeat (3000) @(posedge clk_core);
    quiet(300);
    check_drained("after random traffic");
    $display("link_port: %0d flits read, %0d packets delivered", rx_read, tx_delivered);

    $display("link_port: link reset at each cycle of a 16-flit write");
    for (int offset = 0; offset < 24; offset++) begin
      writer_random = 1'b0;
      start_long_packet();
      repeat (offset) @(posedge clk_core);
      #((offset % 5) * 170ps);
      link_reset(64ns + (offset % 7) * 0.3ns, 1);
      check($sformatf("one flush for link reset %0d", link_resets), rx_flushes == link_resets);
      writer_random = 1'b1;
      repeat (200) @(posedge clk_core);
    end
    $display("link_port: link reset just before a 16-flit write");
    for (int offset = 0; offset < 10; offset++) begin
      writer_random = 1'b0;
      wait (writer_left == 0);
      repeat (20) @(posedge clk_core);
      fork
        link_reset(64ns + offset * 0.7ns, 1);
        begin
          repeat (offset) @(posedge clk_core);
          writer_request = 16;
        end
      join
      writer_random = 1'b1;
      repeat (200) @(posedge clk_core);
    end
    $display("link_port: link reset against a slow core, acknowledged after the reset");
    begin
      int core_ps_before;
      int late_before;
      core_ps_before = core_ps;
      late_before = late_acks;
      quiet(100);
      core_ps = 8000;
      for (int offset = 0; offset < 8; offset++) begin
        writer_random = 1'b0;
        start_long_packet();
        repeat (offset) @(posedge clk_core);
        link_reset(64ns, 1);
        writer_random = 1'b1;
        repeat (40) @(posedge clk_core);
      end
      quiet(60);
      core_ps = core_ps_before;
      check($sformatf("late acknowledgements seen, %0d", late_acks - late_before), late_acks > late_before);
    end
    quiet(300);
    check_drained("after link resets");

    $display("link_port: core reset at each flit of a 16-flit write");
    for (int offset = 0; offset < 18; offset++) begin
      int read_ptr_before;
      writer_random = 1'b0;
      start_long_packet();
      repeat (offset) @(posedge clk_core);
      fork
        core_reset(52);
        begin
          @(negedge clk_core);
          read_ptr_before = int'(u_dut.u_rx_fifo.read_ptr);
          repeat (52) begin
            @(negedge clk_core);
            check("receive FIFO not read during a core reset",
                  int'(u_dut.u_rx_fifo.read_ptr) == read_ptr_before);
          end
        end
      join
      writer_random = 1'b1;
      repeat (150) @(posedge clk_core);
    end
    quiet(300);
    check_drained("after core resets");

    $display("link_port: both resets together");
    for (int offset = 0; offset < 6; offset++) begin
      repeat (37 + offset * 11) @(posedge clk_core);
      fork
        core_reset(60 + offset);
        link_reset(64ns + offset * 1.1ns, 1);
      join
      repeat (200) @(posedge clk_core);
    end
    quiet(300);
    check_drained("after both resets");

    $display("link_port: test mode holds the link outputs");
    repeat (100) @(posedge clk_core);
    @(negedge clk_link);
    test_mode = 1'b1;
    repeat (300) @(posedge clk_core);
    @(negedge clk_link);
    test_mode = 1'b0;
    repeat (100) @(posedge clk_core);
    quiet(300);
    check_drained("after test mode");

    $display("link_port: flits beyond a full receive FIFO are dropped");
    reader_rate = 0;
    sender_on = 1'b0;
    writer_random = 1'b0;
    repeat (40) @(posedge clk_link);
    // The head register can take one flit beyond the 16 entries, and the
    // flits kept need not be the first ones.
    begin
      int read_before;
      int kept;
      read_before = rx_read;
      rx_skipped = 0;
      allow_gaps = 1'b1;
      sender_ignores_credits = 1'b1;
      sender_on = 1'b1;
      sender_rate = 10;
      repeat (24) @(posedge clk_link);
      sender_on = 1'b0;
      sender_ignores_credits = 1'b0;
      sender_rate = 7;
      repeat (20) @(posedge clk_core);
      reader_rate = 10;
      repeat (60) @(posedge clk_core);
      kept = rx_read - read_before;
      check($sformatf("16 or 17 of 24 flits kept, %0d seen", kept), kept == 16 || kept == 17);
      check($sformatf("the rest dropped, %0d skipped and %0d left", rx_skipped, rx_expected.size()),
            rx_skipped + rx_expected.size() + kept == 24);
      allow_gaps = 1'b0;
    end
    reader_rate = 8;
    link_reset(64ns, 1);
    sender_on = 1'b1;
    writer_random = 1'b1;
    repeat (1000) @(posedge clk_core);
    quiet(300);
    check_drained("after recovery from overflow");

    $display("link_port: %0d flits read, %0d packets delivered, %0d lost to flushes, %0d link resets, %0d acknowledged late",
             rx_read, tx_delivered, tx_lost, link_resets, late_acks);
    $display("link_port_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "link_port_tb failed");
    end
    $finish;
  end

  initial begin
    #(1ms);
    $fatal(1, "link_port_tb: watchdog");
  end

endmodule
