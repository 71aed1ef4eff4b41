// Link port

module link_port (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        test_mode,
  input  logic        link_rx_valid,
  input  logic [63:0] link_rx_flit,
  output logic        link_rx_credit,
  output logic        link_tx_valid,
  output logic [63:0] link_tx_flit,
  input  logic        link_tx_credit,

  input  logic        clk_core,
  input  logic        core_rst,
  output logic        rx_valid,
  output logic        rx_sop,
  output logic [63:0] rx_flit,
  input  logic        rx_ready,
  output logic        rx_flushed,
  output logic [4:0]  tx_space,
  input  logic        tx_valid,
  input  logic [63:0] tx_flit,
  input  logic        tx_last
);

  import xfmr_pkg::CREDIT_START_DELAY;
  import xfmr_pkg::FIFO_DEPTH;

  localparam int DELAY_BITS = $clog2(CREDIT_START_DELAY + 1);

  // link reset synchronizer
  logic link_reset_n_sync;
  logic link_rst;

  sync_bit u_link_reset_sync (
    .clk (clk_link),
    .d   (rst_link_n),
    .q   (link_reset_n_sync)
  );

  assign link_rst = !link_reset_n_sync;

  // boundary registers
  logic        rx_valid_in;
  logic [63:0] rx_flit_in;
  logic        tx_credit_in;

  // These take no reset, because a reset gate would sit in the short input
  // path. Everything that reads them is held by the reset.
  always_ff @(posedge clk_link) begin
    rx_valid_in <= link_rx_valid;
    rx_flit_in <= link_rx_flit;
    tx_credit_in <= link_tx_credit;
  end

  // flush handshake, link side
  logic flush_req;
  logic flush_ack;
  logic flush_ack_link;
  logic link_running;

  sync_bit u_ack_sync (
    .clk (clk_link),
    .d   (flush_ack),
    .q   (flush_ack_link)
  );

  // Hold the request from the first reset cycle until the core acknowledges
  // after the reset. A request raised again while an old acknowledgement is
  // still high is safe, because the core keeps its pointers cleared for as
  // long as it sees the request.
  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      flush_req <= 1'b1;
    end else if (flush_ack_link) begin
      flush_req <= 1'b0;
    end
  end

  assign link_running = !flush_req;

  // receive framing
  logic       rx_accept;
  logic       expect_header;
  logic [3:0] payload_left;
  logic [3:0] header_length;

  assign rx_accept = rx_valid_in && link_running;
  assign header_length = rx_flit_in[57:54];

  always_ff @(posedge clk_link) begin
    if (!link_running) begin
      expect_header <= 1'b1;
      payload_left <= '0;
    end else if (rx_accept) begin
      if (expect_header) begin
        payload_left <= header_length;
        expect_header <= (header_length == '0);
      end else begin
        payload_left <= payload_left - 1'b1;
        expect_header <= (payload_left == 4'd1);
      end
    end
  end

  // receive FIFO
  logic        rx_write_released;
  logic        rx_fifo_valid;
  logic [64:0] rx_fifo_data;
  logic        rx_fifo_read;
  logic        flush_req_core;

  cdc_fifo #(.WIDTH(65)) u_rx_fifo (
    .write_clk      (clk_link),
    .write_clear    (!link_running),
    .write_rollback (1'b0),
    .write_en       (rx_accept),
    .write_commit   (1'b1),
    .write_data     ({expect_header, rx_flit_in}),
    .write_free     (),
    .write_released (rx_write_released),
    .read_clk       (clk_core),
    .read_clear     (flush_req_core),
    .read_en        (rx_fifo_read),
    .read_valid     (rx_fifo_valid),
    .read_data      (rx_fifo_data)
  );

  // receive credits
  logic [DELAY_BITS-1:0] credit_delay;
  logic                  credit_start;
  logic [4:0]            credits_owed;
  logic                  rx_credit_out;
  logic                  credit_send;

  assign credit_start = (credit_delay == DELAY_BITS'(CREDIT_START_DELAY - 1));
  assign credit_send = link_running && credit_start && (credits_owed != '0) && !test_mode;

  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      credit_delay <= '0;
    end else if (!credit_start) begin
      credit_delay <= credit_delay + 1'b1;
    end
  end

  // Owe a credit for every entry from the reset on. Entries freed by the core
  // add to it, and each pulse sent takes one off.
  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      credits_owed <= 5'(FIFO_DEPTH);
      rx_credit_out <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 5'(rx_write_released) - 5'(credit_send);
      rx_credit_out <= credit_send;
    end
  end

  // transmit credits and flits
  logic [4:0]  credit_count;
  logic        tx_valid_out;
  logic        tx_fifo_valid;
  logic [64:0] tx_fifo_data;
  logic        flit_send;

  assign flit_send = link_running && tx_fifo_valid && (credit_count != '0) && !test_mode;

  always_ff @(posedge clk_link) begin
    if (link_rst) begin
      credit_count <= '0;
      tx_valid_out <= 1'b0;
    end else begin
      credit_count <= credit_count + 5'(tx_credit_in) - 5'(flit_send);
      tx_valid_out <= flit_send;
    end
  end

  // Gate the two strobes after their flip-flops, which shift scan data while
  // test_mode is 1, so that the neighbor tile sees neither.
  assign link_tx_valid = tx_valid_out & ~test_mode;
  assign link_rx_credit = rx_credit_out & ~test_mode;

  always_ff @(posedge clk_link) begin
    if (flit_send) begin
      link_tx_flit <= tx_fifo_data[63:0];
    end
  end

  // flush handshake, core side
  logic tx_write;
  logic tx_first;
  logic tx_discard;
  logic tx_discard_now;
  logic packet_open;
  logic in_packet;
  logic in_packet_next;
  logic tx_clear;
  logic flush_done;
  logic flush_seen;

  sync_bit u_req_sync (
    .clk (clk_core),
    .d   (flush_req),
    .q   (flush_req_core)
  );

  // A packet whose first flit comes while the pointers are held cleared is
  // dropped whole, so that a writer that starts late never leaves a tail.
  assign tx_first = tx_valid && !packet_open;
  assign tx_discard_now = tx_first ? flush_done : tx_discard;
  assign tx_write = tx_valid && !core_rst && !tx_discard_now;
  assign in_packet_next = !core_rst && (tx_write ? !tx_last : in_packet);

  // Clear the transmit pointers at the first packet boundary after the
  // request, and hold them cleared until the request falls. A core reset is
  // always a boundary, so the flush is answered during a core reset too.
  assign tx_clear = flush_req_core && !in_packet_next;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      in_packet <= 1'b0;
      packet_open <= 1'b0;
      tx_discard <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      if (tx_valid) begin
        packet_open <= !tx_last;
        tx_discard <= tx_discard_now && !tx_last;
      end
    end
  end

  // These follow the synchronized request and need no reset of their own.
  // The acknowledgement trails the clear by a cycle, so that the cleared
  // pointer reaches the link side no later than the acknowledgement.
  always_ff @(posedge clk_core) begin
    flush_done <= tx_clear;
    flush_ack <= flush_done;
    flush_seen <= flush_req_core;
    rx_flushed <= flush_req_core && !flush_seen;
  end

  // transmit FIFO
  logic [4:0] tx_free;

  cdc_fifo #(.WIDTH(65)) u_tx_fifo (
    .write_clk      (clk_core),
    .write_clear    (tx_clear),
    .write_rollback (core_rst),
    .write_en       (tx_write),
    .write_commit   (tx_last),
    .write_data     ({tx_last, tx_flit}),
    .write_free     (tx_free),
    .write_released (),
    .read_clk       (clk_link),
    .read_clear     (!link_running),
    .read_en        (flit_send),
    .read_valid     (tx_fifo_valid),
    .read_data      (tx_fifo_data)
  );

  assign tx_space = flush_req_core ? '0 : tx_free;

  // receive head register
  logic rx_load;
  logic rx_pop;

  // The head and the read pointer stay as they are through a core reset, so
  // that no entry is freed and no credit returned while the core is reset.
  assign rx_pop = rx_valid && rx_ready && !core_rst;
  assign rx_load = rx_fifo_valid && !core_rst && (!rx_valid || rx_pop);
  assign rx_fifo_read = rx_load;

  always_ff @(posedge clk_core) begin
    if (flush_req_core) begin
      rx_valid <= 1'b0;
    end else if (rx_load) begin
      rx_valid <= 1'b1;
    end else if (rx_pop) begin
      rx_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rx_load) begin
      rx_sop <= rx_fifo_data[64];
      rx_flit <= rx_fifo_data[63:0];
    end
  end

endmodule
