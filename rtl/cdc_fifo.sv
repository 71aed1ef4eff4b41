// Dual-clock FIFO

module cdc_fifo #(
  parameter int WIDTH = 65
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_rollback,
  input  logic             write_en,
  input  logic             write_commit,
  input  logic [WIDTH-1:0] write_data,
  output logic [4:0]       write_free,
  output logic             write_released,

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_en,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  import xfmr_pkg::FIFO_DEPTH;

  localparam int ADDR_BITS = $clog2(FIFO_DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] storage [FIFO_DEPTH];

  // write side
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] commit_ptr;
  logic [PTR_BITS-1:0] shown_ptr;
  logic [PTR_BITS-1:0] shown_gray;
  logic [PTR_BITS-1:0] freed_ptr;
  logic [PTR_BITS-1:0] read_gray_sync;
  logic [PTR_BITS-1:0] read_ptr_seen;
  logic [PTR_BITS-1:0] used;
  logic                full;
  logic                write_accept;
  logic [PTR_BITS-1:0] write_ptr_next;

  // read side
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] shown_gray_sync;

  // Synchronize each Gray pointer bit on its own.
  for (genvar bit_index = 0; bit_index < PTR_BITS; bit_index++) begin : g_sync
    sync_bit u_read_to_write (
      .clk (write_clk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_sync[bit_index])
    );

    sync_bit u_write_to_read (
      .clk (read_clk),
      .d   (shown_gray[bit_index]),
      .q   (shown_gray_sync[bit_index])
    );
  end

  assign read_ptr_seen = from_gray(read_gray_sync);
  assign used = write_ptr - freed_ptr;
  assign full = used[PTR_BITS-1];
  assign write_free = 5'(FIFO_DEPTH) - 5'(used);
  assign write_accept = write_en && !full && !write_clear;
  assign write_ptr_next = write_ptr + PTR_BITS'(write_accept);
  assign write_released = (freed_ptr != read_ptr_seen) && !write_clear;

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_ptr[ADDR_BITS-1:0]] <= write_data;
    end
  end

  // Pointers are cleared by the flush alone. A rollback drops the entries
  // written since the last commit, and the reader never sees them.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_ptr <= '0;
      commit_ptr <= '0;
      shown_ptr <= '0;
      shown_gray <= '0;
      freed_ptr <= '0;
    end else begin
      if (write_rollback) begin
        write_ptr <= commit_ptr;
      end else begin
        write_ptr <= write_ptr_next;
        if (write_commit) begin
          commit_ptr <= write_ptr_next;
        end
      end

      // Show committed entries one a cycle, so that the Gray pointer moves a
      // single bit at a time even when a whole packet commits at once.
      if (shown_ptr != commit_ptr) begin
        shown_ptr <= shown_ptr + 1'b1;
        shown_gray <= to_gray(shown_ptr + 1'b1);
      end

      if (write_released) begin
        freed_ptr <= freed_ptr + 1'b1;
      end
    end
  end

  assign read_valid = (read_gray != shown_gray_sync) && !read_clear;
  assign read_data = storage[read_ptr[ADDR_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (read_en && read_valid) begin
      read_ptr <= read_ptr + 1'b1;
      read_gray <= to_gray(read_ptr + 1'b1);
    end
  end

endmodule
