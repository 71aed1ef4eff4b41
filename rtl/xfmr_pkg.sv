// Transformer engine package

package xfmr_pkg;

  // sizes
  localparam int CONTEXTS = 4;
  localparam int SAT_BRANCHES = 8;
  localparam int RECORDS = 16;
  localparam int TERMINALS = 6;
  localparam int SEGMENTS = 8;
  localparam int BROADCASTS = 16;
  localparam int LANE_REGS = 4;
  localparam int MAX_SOLVES = 4;
  localparam int DEFAULT_LANES = 3;

  // issue pipeline, in cycles after the issue cycle
  localparam int SCHED_READ_STAGE = 1;
  localparam int FANOUT_STAGE = 2;
  localparam int BANK_ADDRESS_STAGE = 3;
  localparam int OPERAND_STAGE = 4;
  localparam int FMA_LATENCY = 4;
  localparam int WRITE_STAGE = 9;

  // issue distances that the schedule compiler keeps
  localparam int MIN_DISTANCE = 2;
  localparam int DEPENDENT_DISTANCE = 5;
  localparam int RECIP_LATENCY = 8;
  localparam int RECIP_DISTANCE = 13;

  // curve loop, in cycles after the flux is on the write bus
  localparam int CURVE_COMPARE_STAGE = 3;
  localparam int RESTAMP_STAGE = 7;
  localparam int HOLD_DECIDE_STAGE = 4;

  // cycles from a schedule's last word to the solve decision
  localparam int END_WAIT = 18;

  // issue choice offset, in words a slot
  // Of 0, 8, 16, 24 and 32, 16 gave the shortest estimated workload step at three lanes.
  localparam int SLOT_STAGGER = 16;

  // link receiver waits this many link cycles after its reset before the first credit
  localparam int CREDIT_START_DELAY = 32;
  localparam int FIFO_DEPTH = 16;

  // factor bank words of one slot, and where saturable branch b keeps its conductance
  localparam int SLOT_WORDS = 32;
  localparam int COND_WORD = 28;

  // history bank words of one slot
  localparam int HIST_VOLT_SET0 = 0;
  localparam int HIST_VOLT_SET1 = 3;
  localparam int HIST_TERM_G = 6;
  localparam int HIST_TERM_X = 9;
  localparam int HIST_NORTON_I = 12;
  localparam int HIST_RECORD = 16;

  // register select codes of an op's X and Y operands
  localparam logic [4:0] SEL_BCAST0 = 5'd0;
  localparam logic [4:0] SEL_LREG0 = 5'd16;
  localparam logic [4:0] SEL_RECIP0 = 5'd24;
  localparam logic [4:0] SEL_RECIP1 = 5'd25;
  localparam logic [4:0] SEL_ZERO = 5'd26;
  localparam logic [4:0] SEL_ONE = 5'd27;
  localparam logic [4:0] SEL_TWO = 5'd28;

  // destination kinds; a capture op uses the field as the capture index's top bits
  localparam logic [2:0] DEST_NONE = 3'd0;
  localparam logic [2:0] DEST_BANK = 3'd1;
  localparam logic [2:0] DEST_BANK_OTHER = 3'd2;
  localparam logic [2:0] DEST_LREG = 3'd3;
  localparam logic [2:0] DEST_BCAST = 3'd4;
  localparam logic [2:0] DEST_BANK_BCAST = 3'd5;

  // flag kinds
  localparam logic [1:0] FLAG_NONE = 2'd0;
  localparam logic [1:0] FLAG_PIVOT0 = 2'd1;
  localparam logic [1:0] FLAG_PIVOT1 = 2'd2;
  localparam logic [1:0] FLAG_CAPTURE = 2'd3;

  // capture indexes
  localparam int CAPTURE_TERMINAL = 16;

  // one lane op, 32 bits
  typedef struct packed {
    logic dist_bit;
    logic bank_is_a;
    logic hist;
    logic [1:0] bank;
    logic [6:0] addr;
    logic [4:0] xsel;
    logic [4:0] ysel;
    logic neg;
    logic [2:0] dest;
    logic [3:0] dsel;
    logic [1:0] flag;
  } op_t;

  // packet types
  localparam logic [3:0] PKT_VOLTAGE = 4'd1;
  localparam logic [3:0] PKT_NORTON = 4'd2;
  localparam logic [3:0] PKT_CONFIG_WRITE = 4'd3;
  localparam logic [3:0] PKT_STATUS_READ = 4'd4;
  localparam logic [3:0] PKT_STATUS = 4'd5;

  // status reply codes
  localparam logic [2:0] CODE_OK = 3'd0;
  localparam logic [2:0] CODE_BAD_ADDRESS = 3'd1;
  localparam logic [2:0] CODE_BAD_COUNT = 3'd2;

endpackage
