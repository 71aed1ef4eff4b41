// NORTON packet writer

module norton_out
  import xfmr_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_enable,

  input  logic        history_done,
  input  logic [1:0]  history_done_slot,
  input  logic [55:0] step_tag,

  output logic        norton_rd_valid,
  output logic [1:0]  norton_rd_slot,
  output logic [5:0]  norton_rd_word,
  input  logic [63:0] norton_rd_data,

  output logic        norton_req,
  input  logic        norton_grant,
  output logic        norton_tx_valid,
  output logic [63:0] norton_tx_flit,
  output logic        norton_tx_last,

  output logic        norton_done,
  output logic [1:0]  norton_done_slot
);

  localparam int PAIRS = TERMINALS / 2;
  localparam int READS = 2 * PAIRS;
  localparam logic [3:0] PAYLOAD_FLITS = 4'(TERMINALS);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    REQUEST,
    SEND
  } state_t;

  state_t state;
  logic [3:0] pending;
  logic [1:0] slot;
  logic [13:0] tag;

  // pick the lowest waiting slot
  logic [1:0] next_slot;

  always_comb begin
    next_slot = 2'd0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      if (pending[index]) begin
        next_slot = 2'(index);
      end
    end
  end

  // Reads alternate between the g word and the I word of each terminal pair
  // (words 6, 12, 7, 13, 8, 14), so that a pair is complete every second read.
  logic [2:0] read_count;
  logic [2:0] data_count;
  logic data_valid;
  logic [2:0] send_count;

  function automatic logic [5:0] read_word(input logic [2:0] count);
    if (count[0]) begin
      return 6'(HIST_NORTON_I) + {4'd0, count[2:1]};
    end
    return 6'(HIST_TERM_G) + {4'd0, count[2:1]};
  endfunction

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      pending <= 4'd0;
      norton_rd_valid <= 1'b0;
      read_count <= 3'd0;
      data_valid <= 1'b0;
      norton_req <= 1'b0;
      norton_tx_valid <= 1'b0;
      norton_tx_last <= 1'b0;
      send_count <= 3'd0;
      norton_done <= 1'b0;
    end else begin
      norton_done <= 1'b0;
      data_valid <= norton_rd_valid;

      case (state)
        IDLE: begin
          if (pending != 4'd0) begin
            state <= READ;
            pending[next_slot] <= 1'b0;
            norton_rd_valid <= 1'b1;
            read_count <= 3'd0;
          end
        end

        READ: begin
          if (read_count == 3'(READS - 1)) begin
            norton_rd_valid <= 1'b0;
          end else begin
            read_count <= read_count + 3'd1;
          end
          if (data_valid && data_count == 3'(READS - 1)) begin
            state <= REQUEST;
            norton_req <= 1'b1;
          end
        end

        REQUEST: begin
          if (norton_grant) begin
            state <= SEND;
            norton_req <= 1'b0;
            norton_tx_valid <= 1'b1;
            send_count <= 3'd0;
          end
        end

        default: begin
          if (send_count == 3'(TERMINALS)) begin
            state <= IDLE;
            norton_tx_valid <= 1'b0;
            norton_tx_last <= 1'b0;
            norton_done <= 1'b1;
          end else begin
            norton_tx_last <= send_count == 3'(TERMINALS - 1);
            send_count <= send_count + 3'd1;
          end
        end
      endcase

      if (history_done) begin
        pending[history_done_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && pending != 4'd0) begin
      slot <= next_slot;
      tag <= step_tag[14 * next_slot +: 14];
    end
  end

  always_ff @(posedge clk) begin
    data_count <= read_count;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      norton_rd_word <= read_word(3'd0);
    end else if (state == READ && read_count != 3'(READS - 1)) begin
      norton_rd_word <= read_word(read_count + 3'd1);
    end
  end

  assign norton_rd_slot = slot;
  assign norton_done_slot = slot;

  // packet words

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_store
    logic [63:0] g_word;
    logic [63:0] i_word;
    logic g_clk;
    logic i_clk;

    clk_gate u_gate_g (
      .clk         (clk),
      .enable      (data_valid && data_count == 3'(2 * pair)),
      .test_enable (test_enable),
      .gated_clk   (g_clk)
    );

    clk_gate u_gate_i (
      .clk         (clk),
      .enable      (data_valid && data_count == 3'(2 * pair + 1)),
      .test_enable (test_enable),
      .gated_clk   (i_clk)
    );

    always_ff @(posedge g_clk) begin
      g_word <= norton_rd_data;
    end

    always_ff @(posedge i_clk) begin
      i_word <= norton_rd_data;
    end
  end

  // flit output

  logic [63:0] header;
  logic [63:0] payload;
  logic flit_clk;

  assign header = {PKT_NORTON, slot, PAYLOAD_FLITS, 5'd0, CODE_OK, tag, 32'd0};

  always_comb begin
    logic [63:0] g_pair;
    logic [63:0] i_pair;
    case (send_count[2:1])
      2'd0: begin
        g_pair = g_store[0].g_word;
        i_pair = g_store[0].i_word;
      end
      2'd1: begin
        g_pair = g_store[1].g_word;
        i_pair = g_store[1].i_word;
      end
      default: begin
        g_pair = g_store[2].g_word;
        i_pair = g_store[2].i_word;
      end
    endcase
    if (send_count[0]) begin
      payload = {i_pair[63:32], g_pair[63:32]};
    end else begin
      payload = {i_pair[31:0], g_pair[31:0]};
    end
  end

  clk_gate u_gate_flit (
    .clk         (clk),
    .enable      ((state == REQUEST && norton_grant) || (state == SEND && send_count != 3'(TERMINALS))),
    .test_enable (test_enable),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (state == REQUEST) begin
      norton_tx_flit <= header;
    end else begin
      norton_tx_flit <= payload;
    end
  end

  // checks

  // The synchronizer and the registers behind it power up at random, so
  // core_rst can read 0 before any reset has reached them. The checks wait
  // for the first reset cycle. Only the checks read this flag, so synthesis
  // drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !core_rst) begin
      assert (!(norton_grant && state != REQUEST))
        else $error("norton_out: grant without a waiting packet");
    end
  end

endmodule
