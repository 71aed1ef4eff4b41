// Link partner model

module link_partner
  import xfmr_tb_pkg::*;
(
  input  logic clk_link,
  input  logic reset_n,
  input  longint core_cycle,

  output logic link_rx_valid,
  output logic [63:0] link_rx_flit,
  input  logic link_rx_credit,
  input  logic link_tx_valid,
  input  logic [63:0] link_tx_flit,
  output logic link_tx_credit,

  input  logic hold_sends,
  input  logic hold_credits,
  input  logic whole_packets,
  input  int reserve_credits,
  input  int credit_delay
);

  // The engine's outputs are judged only once its reset synchronizer has acted.
  localparam int RESET_SETTLE = 8;

  logic [63:0] send_queue[$];
  packet_t received[$];
  longint credit_due[$];
  longint link_cycle = 0;
  int send_credits = 0;
  int credits_counted = 0;
  int send_remaining = 0;
  int engine_credits = 0;
  int initial_credits = 0;
  int reset_cycles = 0;
  int release_cycles = 0;
  int flits_sent = 0;
  int flits_received = 0;
  int packets_received = 0;
  int receive_remaining = 0;
  logic receiving = 1'b0;
  packet_t assembling;
  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15;

  initial begin
    link_rx_valid = 1'b0;
    link_rx_flit = '0;
    link_tx_credit = 1'b0;
    assembling = build::packet(64'd0, 1'b0);
  end

  task automatic send(logic [63:0] flit);
    send_queue.push_back(flit);
  endtask

  function automatic int pending();
    return send_queue.size();
  endfunction

  // Drop flits that have not left yet, but only between packets.
  task automatic discard_unsent();
    if (send_remaining != 0) begin
      fail($sformatf("the partner was asked to discard flits in the middle of a packet (%0d flits left)", send_remaining));
    end
    send_queue.delete();
  endtask

  function automatic logic [63:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
    return noise;
  endfunction

  function automatic bit may_send();
    int needed;
    if (send_queue.size() == 0 || send_credits <= reserve_credits) begin
      return 1'b0;
    end
    if (send_remaining > 0) begin
      return 1'b1;
    end
    if (hold_sends) begin
      return 1'b0;
    end
    needed = whole_packets ? int'(length_of(send_queue[0])) + 1 : 1;
    return send_credits - reserve_credits >= needed;
  endfunction

  task automatic check_header(logic [63:0] flit);
    if ($isunknown(flit)) begin
      fail($sformatf("the engine sent a header with unknown bits: %016h", flit));
    end
    case (kind_of(flit))
      TYPE_NORTON: begin
        if (length_of(flit) != 4'd6) begin
          fail($sformatf("NORTON header %016h states %0d payload flits, not 6", flit, length_of(flit)));
        end
      end
      TYPE_STATUS: begin
        if (code_of(flit) == CODE_OK) begin
          if (count_of(flit) == 5'd0 || count_of(flit) > 5'd15 || 5'(length_of(flit)) != count_of(flit)) begin
            fail($sformatf("STATUS header %016h with code ok has count %0d and length %0d",
                           flit, count_of(flit), length_of(flit)));
          end
        end else if (code_of(flit) == CODE_BAD_ADDRESS || code_of(flit) == CODE_BAD_COUNT) begin
          if (length_of(flit) != 4'd0) begin
            fail($sformatf("STATUS header %016h with code %0d has payload", flit, code_of(flit)));
          end
        end else begin
          fail($sformatf("STATUS header %016h has the unknown code %0d", flit, code_of(flit)));
        end
      end
      default: begin
        fail($sformatf("the engine sent a header of type %0d: %016h", kind_of(flit), flit));
      end
    endcase
  endtask

  // Split received flits into packets
  task automatic take_flit(logic [63:0] flit);
    if (!receiving) begin
      check_header(flit);
      assembling = build::packet(flit, 1'b0);
      receive_remaining = int'(length_of(flit));
      receiving = 1'b1;
    end else begin
      assembling = build::append(assembling, flit, '1);
      receive_remaining--;
    end
    if (receive_remaining == 0) begin
      receiving = 1'b0;
      packets_received++;
      assembling.cycle = core_cycle;
      received.push_back(assembling);
    end
  endtask

  task automatic in_reset();
    if (reset_cycles >= RESET_SETTLE) begin
      if (link_tx_valid === 1'b1) begin
        fail("the engine sent a flit while the link was held in reset");
      end
      if (link_rx_credit === 1'b1) begin
        fail("the engine returned a credit while the link was held in reset");
      end
    end
    reset_cycles++;
    release_cycles = 0;
    send_queue.delete();
    credit_due.delete();
    send_credits = 0;
    credits_counted = 0;
    send_remaining = 0;
    engine_credits = 0;
    initial_credits = FIFO_ENTRIES;
    receiving = 1'b0;
    receive_remaining = 0;
    link_rx_valid <= 1'b0;
    link_rx_flit <= next_noise();
    link_tx_credit <= 1'b0;
  endtask

  always @(posedge clk_link) begin
    logic credit_given;
    logic [63:0] flit;

    credit_given = link_tx_credit;
    link_cycle++;

    if (!reset_n) begin
      in_reset();
    end else begin
      reset_cycles = 0;
      release_cycles++;
      if ($isunknown({link_tx_valid, link_rx_credit})) begin
        fail($sformatf("link_tx_valid or link_rx_credit is unknown (%b %b)", link_tx_valid, link_rx_credit));
      end

      // count credits from the engine
      if (link_rx_credit) begin
        send_credits++;
        credits_counted++;
        if (send_credits > FIFO_ENTRIES) begin
          fail($sformatf("the engine returned %0d credits for its %0d entries", send_credits, FIFO_ENTRIES));
        end
      end

      // send the next flit
      if (may_send()) begin
        flit = send_queue.pop_front();
        if (send_remaining > 0) begin
          send_remaining--;
        end else begin
          send_remaining = int'(length_of(flit));
        end
        send_credits--;
        flits_sent++;
        link_rx_valid <= 1'b1;
        link_rx_flit <= flit;
      end else begin
        link_rx_valid <= 1'b0;
        link_rx_flit <= next_noise();
      end

      // receive, against the credits that the engine could have seen
      if (link_tx_valid) begin
        if (engine_credits <= 0) begin
          fail($sformatf("the engine sent the flit %016h without a credit", link_tx_flit));
        end
        engine_credits--;
        flits_received++;
        credit_due.push_back(link_cycle + longint'(credit_delay));
        take_flit(link_tx_flit);
      end
      if (credit_given) begin
        engine_credits++;
      end

      // return credits
      if (release_cycles >= CREDIT_START && initial_credits > 0) begin
        initial_credits--;
        link_tx_credit <= 1'b1;
      end else if (!hold_credits && credit_due.size() > 0 && credit_due[0] <= link_cycle) begin
        void'(credit_due.pop_front());
        link_tx_credit <= 1'b1;
      end else begin
        link_tx_credit <= 1'b0;
      end
    end
  end

endmodule
