// Transformer engine testbench package

package xfmr_tb_pkg;

  // packet types
  localparam logic [3:0] TYPE_VOLTAGE = 4'd1;
  localparam logic [3:0] TYPE_NORTON = 4'd2;
  localparam logic [3:0] TYPE_CONFIG_WRITE = 4'd3;
  localparam logic [3:0] TYPE_STATUS_READ = 4'd4;
  localparam logic [3:0] TYPE_STATUS = 4'd5;

  // status reply codes
  localparam logic [2:0] CODE_OK = 3'd0;
  localparam logic [2:0] CODE_BAD_ADDRESS = 3'd1;
  localparam logic [2:0] CODE_BAD_COUNT = 3'd2;

  // registers
  localparam logic [31:0] REG_ID = 32'h00;
  localparam logic [31:0] REG_CONTROL = 32'h01;
  localparam logic [31:0] REG_STATE = 32'h02;
  localparam logic [31:0] REG_FLAGS = 32'h03;
  localparam logic [31:0] REG_ERRORS = 32'h04;
  localparam logic [31:0] REG_BUSY_CYCLES = 32'h05;
  localparam logic [31:0] REG_SOLVES = 32'h06;
  localparam logic [31:0] REG_HOLDS = 32'h07;
  localparam logic [31:0] REG_SLOT_CONFIG = 32'h10;
  localparam logic [31:0] REG_SLOT_STATUS = 32'h18;
  localparam logic [31:0] REG_SEGMENTS = 32'h20;

  // memories
  localparam logic [31:0] MEM_BREAKPOINTS = 32'h0001_0000;
  localparam logic [31:0] MEM_CONDUCTANCES = 32'h0002_0000;
  localparam logic [31:0] MEM_HISTORY = 32'h0003_0000;
  localparam logic [31:0] MEM_FACTOR = 32'h0004_0000;
  localparam logic [31:0] MEM_SCHEDULE = 32'h0005_0000;

  localparam logic [63:0] ID_VALUE = {32'h5846_4D45, 8'd0, 8'd1, 8'd4, 8'(xfmr_pkg::DEFAULT_LANES)};

  // link
  localparam int FIFO_ENTRIES = 16;
  localparam int CREDIT_START = 32;
  localparam int MAX_FLITS = 16;

  // case file commands
  localparam logic [7:0] CMD_SEND = 8'h01;
  localparam logic [7:0] CMD_STROBE = 8'h02;
  localparam logic [7:0] CMD_WAIT = 8'h03;
  localparam logic [7:0] CMD_EXPECT = 8'h04;
  localparam logic [7:0] CMD_DRAIN = 8'h05;
  localparam logic [7:0] CMD_END = 8'h06;
  localparam logic [7:0] CMD_DEADLINE = 8'h07;

  typedef logic [63:0] words_t[$];

  // A mask bit of 1 compares that data bit.
  typedef struct {
    logic optional;
    int flits;
    longint cycle;
    logic [63:0] data[MAX_FLITS];
    logic [63:0] mask[MAX_FLITS];
  } packet_t;

  function automatic logic [3:0] kind_of(logic [63:0] flit);
    return flit[63:60];
  endfunction

  function automatic logic [1:0] slot_of(logic [63:0] flit);
    return flit[59:58];
  endfunction

  function automatic logic [3:0] length_of(logic [63:0] flit);
    return flit[57:54];
  endfunction

  function automatic logic [4:0] count_of(logic [63:0] flit);
    return flit[53:49];
  endfunction

  function automatic logic [2:0] code_of(logic [63:0] flit);
    return flit[48:46];
  endfunction

  function automatic logic [13:0] tag_of(logic [63:0] flit);
    return flit[45:32];
  endfunction

  function automatic logic [31:0] address_of(logic [63:0] flit);
    return flit[31:0];
  endfunction

  function automatic bit packets_match(packet_t expected, packet_t received);
    if (expected.flits != received.flits) begin
      return 1'b0;
    end
    for (int i = 0; i < expected.flits; i++) begin
      if (((expected.data[i] ^ received.data[i]) & expected.mask[i]) !== 64'd0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Static methods are compiled once instead of at every call.
  class build;

    static function logic [63:0] header(logic [3:0] kind, logic [1:0] slot, logic [3:0] length,
                                        logic [4:0] count, logic [2:0] code, logic [13:0] tag,
                                        logic [31:0] address);
      return {kind, slot, length, count, code, tag, address};
    endfunction

    // Convert only values that FP32 holds exactly; the mantissa is cut, not rounded.
    static function logic [31:0] f32(real value);
      logic [63:0] bits;
      if (value == 0.0) begin
        return 32'd0;
      end
      bits = $realtobits(value);
      return {bits[63], 8'(bits[62:52] - 11'd896), bits[51:29]};
    endfunction

    static function packet_t packet(logic [63:0] header_flit, bit optional);
      packet_t started;
      started.optional = optional;
      started.flits = 1;
      started.cycle = 0;
      foreach (started.data[i]) begin
        started.data[i] = '0;
        started.mask[i] = '0;
      end
      started.data[0] = header_flit;
      started.mask[0] = '1;
      return started;
    endfunction

    static function packet_t append(packet_t grown, logic [63:0] flit, logic [63:0] mask);
      grown.data[grown.flits] = flit;
      grown.mask[grown.flits] = mask;
      grown.flits++;
      return grown;
    endfunction

    static function packet_t status_reply(logic [31:0] address, int tag, words_t values, words_t masks, bit optional);
      packet_t reply;
      reply = packet(header(TYPE_STATUS, 2'd0, 4'(values.size()), 5'(values.size()), CODE_OK, 14'(tag), address), optional);
      foreach (values[i]) begin
        reply = append(reply, values[i], i < masks.size() ? masks[i] : '1);
      end
      return reply;
    endfunction

    // Terminal values of the bench's slots, chosen so that every product is exact
    static function real conductance(int slot, int terminal);
      return real'(terminal + 1) + 0.25 * real'(slot);
    endfunction

    static function real node_voltage(int slot, int terminal);
      return real'(terminal + 2) - 0.5 * real'(slot);
    endfunction

    static function words_t history_words(int slot);
      words_t words;
      for (int pair = 0; pair < 3; pair++) begin
        words.push_back({f32(conductance(slot, 2 * pair + 1)), f32(conductance(slot, 2 * pair))});
      end
      for (int pair = 0; pair < 3; pair++) begin
        words.push_back({f32(node_voltage(slot, 2 * pair + 1)), f32(node_voltage(slot, 2 * pair))});
      end
      return words;
    endfunction

    // History words 6 to 14 of a slot after its first step: g, x and I
    static function words_t history_after_step(int slot);
      words_t words;
      real g;
      real x;
      words = history_words(slot);
      for (int pair = 0; pair < 3; pair++) begin
        g = conductance(slot, 2 * pair);
        x = node_voltage(slot, 2 * pair);
        words.push_back({32'd0, f32(-(g * x))});
        g = conductance(slot, 2 * pair + 1);
        x = node_voltage(slot, 2 * pair + 1);
        words[words.size() - 1][63:32] = f32(-(g * x));
      end
      return words;
    endfunction

    static function packet_t norton_packet(int slot, int tag, bit optional);
      packet_t expected;
      real g;
      real x;
      expected = packet(header(TYPE_NORTON, 2'(slot), 4'd6, 5'd0, 3'd0, 14'(tag), 32'd0), optional);
      for (int k = 0; k < 6; k++) begin
        g = conductance(slot, k);
        x = node_voltage(slot, k);
        expected = append(expected, {f32(-(g * x)), f32(g)}, '1);
      end
      return expected;
    endfunction

    static function words_t voltage_packet(int slot, int tag);
      words_t flits;
      flits.push_back(header(TYPE_VOLTAGE, 2'(slot), 4'd3, 5'd0, 3'd0, 14'(tag), 32'd0));
      for (int w = 0; w < 3; w++) begin
        flits.push_back({f32(real'(10 * slot + 2 * w + 1) + 0.5), f32(real'(10 * slot + 2 * w) + 0.5)});
      end
      return flits;
    endfunction

    static function words_t breakpoint_words();
      words_t words;
      for (int i = 0; i < 15; i++) begin
        words.push_back({32'h4100_0000 + 32'(i), 32'hC100_0000 + 32'(i)});
      end
      return words;
    endfunction

    static function words_t same_words(logic [63:0] value, int count);
      words_t words;
      for (int i = 0; i < count; i++) begin
        words.push_back(value);
      end
      return words;
    endfunction

  endclass

  task automatic fail(string reason);
    $display("[%0.3f ns] BENCH FAIL %s", $realtime, reason);
    $fatal(1, reason);
  endtask

  task automatic note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endtask

  function automatic string kind_name(logic [3:0] kind);
    case (kind)
      TYPE_VOLTAGE: return "VOLTAGE";
      TYPE_NORTON: return "NORTON";
      TYPE_CONFIG_WRITE: return "CONFIG_WRITE";
      TYPE_STATUS_READ: return "STATUS_READ";
      TYPE_STATUS: return "STATUS";
      default: return $sformatf("type %0d", kind);
    endcase
  endfunction

endpackage
