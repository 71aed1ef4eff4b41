// Transformer engine tile

module xfmr_engine
  import xfmr_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic        clk_link,
  input  logic        link_rx_valid,
  input  logic [63:0] link_rx_flit,
  output logic        link_rx_credit,
  output logic        link_tx_valid,
  output logic [63:0] link_tx_flit,
  input  logic        link_tx_credit,
  input  logic        clk_core,
  input  logic        step_strobe,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // core reset synchronizer
  logic core_reset_n_sync;
  logic core_rst;

  sync_bit u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_reset_n_sync)
  );

  assign core_rst = !core_reset_n_sync;

  // link port to packet control
  logic        rx_valid;
  logic        rx_sop;
  logic [63:0] rx_flit;
  logic        rx_ready;
  logic        rx_flushed;
  logic [4:0]  tx_space;
  logic        tx_valid;
  logic [63:0] tx_flit;
  logic        tx_last;

  // slot configuration
  logic [3:0]  cfg_enable;
  logic [31:0] cfg_sched_base;
  logic [31:0] cfg_sat_mask;
  logic [63:0] cfg_lin_mask;
  logic [23:0] cfg_term_mask;
  logic [31:0] act_sat_mask;
  logic [63:0] act_lin_mask;
  logic [23:0] act_term_mask;
  logic [3:0]  active_set;
  logic [55:0] step_tag;

  // step control
  logic        volt_valid;
  logic [1:0]  volt_slot;
  logic [13:0] volt_tag;
  logic [3:0]  slot_busy;
  logic [3:0]  volt_waiting;
  logic [3:0]  strobe_pending;
  logic        hist_start;
  logic [1:0]  hist_start_slot;
  logic        history_done;
  logic [1:0]  history_done_slot;
  logic        norton_done;
  logic [1:0]  norton_done_slot;
  logic        seg_changed;
  logic [1:0]  seg_changed_slot;

  // counters and flags
  logic [63:0] cnt_steps;
  logic [63:0] cnt_nonconv;
  logic [63:0] cnt_late;
  logic [63:0] cnt_missed;
  logic [47:0] busy_cycles;
  logic [31:0] solves;
  logic [31:0] holds;
  logic        flag_nan;
  logic        flag_inf;
  logic        flag_zero_pivot;
  logic        flag_rule;
  logic        xbar_flag_nan;
  logic        xbar_flag_inf;
  logic        hist_flag_nan;
  logic        hist_flag_inf;

  assign flag_nan = xbar_flag_nan || hist_flag_nan;
  assign flag_inf = xbar_flag_inf || hist_flag_inf;

  // issue engine to the curve search and the history unit
  logic        cap_valid;
  logic [1:0]  cap_slot;
  logic [6:0]  cap_index;
  logic [31:0] cap_value;
  logic        lane_hist_rd_valid;
  logic [1:0]  lane_hist_rd_slot;
  logic [5:0]  lane_hist_rd_word;
  logic [63:0] lane_hist_rd_data;
  logic        hold;
  logic        restamp_valid;
  logic [1:0]  restamp_bank;
  logic [6:0]  restamp_word;
  logic [63:0] restamp_data;

  // host port
  logic        host_req;
  logic        host_we;
  logic [2:0]  host_target;
  logic [1:0]  host_index;
  logic [8:0]  host_addr;
  logic [63:0] host_wdata;
  logic        host_ack_curve;
  logic [63:0] host_rdata_curve;
  logic        host_ack_hist;
  logic [63:0] host_rdata_hist;
  logic        host_ack_fact;
  logic [63:0] host_rdata_fact;
  logic        host_ack_sched;
  logic [63:0] host_rdata_sched;

  // NORTON packets
  logic        norton_req;
  logic        norton_grant;
  logic        norton_tx_valid;
  logic [63:0] norton_tx_flit;
  logic        norton_tx_last;
  logic        norton_rd_valid;
  logic [1:0]  norton_rd_slot;
  logic [5:0]  norton_rd_word;
  logic [63:0] norton_rd_data;

  // schedule word and lanes
  logic [127:0]        sched_word;
  logic                sched_valid;
  logic [1:0]          sched_slot;
  logic [511:0]        broadcast_view;
  logic [63:0]         recip_view;
  logic [255:0]        bank_data;
  logic [63:0]         hist_data;
  logic                recip_valid;
  logic [1:0]          recip_slot;
  logic                recip_parity;
  logic [31:0]         recip_value;
  logic                recip_next_valid;
  logic [1:0]          recip_next_slot;
  logic                recip_next_parity;
  logic [LANES-1:0]    lanes_next_write_valid;
  logic [2*LANES-1:0]  lanes_next_write_slot;
  logic [32*LANES-1:0] lanes_next_write_op;
  logic [LANES-1:0]    lanes_write_valid;
  logic [2*LANES-1:0]  lanes_write_slot;
  logic [32*LANES-1:0] lanes_write_op;
  logic [32*LANES-1:0] lanes_result;
  logic [32*LANES-1:0] lanes_last_result;
  logic [LANES-1:0]    lanes_flag_nan;
  logic [LANES-1:0]    lanes_flag_inf;

  link_port u_link_port (
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .test_mode      (test_mode),
    .link_rx_valid  (link_rx_valid),
    .link_rx_flit   (link_rx_flit),
    .link_rx_credit (link_rx_credit),
    .link_tx_valid  (link_tx_valid),
    .link_tx_flit   (link_tx_flit),
    .link_tx_credit (link_tx_credit),
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .rx_valid       (rx_valid),
    .rx_sop         (rx_sop),
    .rx_flit        (rx_flit),
    .rx_ready       (rx_ready),
    .rx_flushed     (rx_flushed),
    .tx_space       (tx_space),
    .tx_valid       (tx_valid),
    .tx_flit        (tx_flit),
    .tx_last        (tx_last)
  );

  pkt_ctrl #(
    .LANES (LANES)
  ) u_pkt_ctrl (
    .clk              (clk_core),
    .core_rst         (core_rst),
    .test_enable      (scan_en),
    .rx_valid         (rx_valid),
    .rx_sop           (rx_sop),
    .rx_flit          (rx_flit),
    .rx_ready         (rx_ready),
    .rx_flushed       (rx_flushed),
    .tx_space         (tx_space),
    .tx_valid         (tx_valid),
    .tx_flit          (tx_flit),
    .tx_last          (tx_last),
    .norton_req       (norton_req),
    .norton_grant     (norton_grant),
    .norton_tx_valid  (norton_tx_valid),
    .norton_tx_flit   (norton_tx_flit),
    .norton_tx_last   (norton_tx_last),
    .cfg_enable       (cfg_enable),
    .cfg_sched_base   (cfg_sched_base),
    .cfg_sat_mask     (cfg_sat_mask),
    .cfg_lin_mask     (cfg_lin_mask),
    .cfg_term_mask    (cfg_term_mask),
    .active_set       (active_set),
    .volt_valid       (volt_valid),
    .volt_slot        (volt_slot),
    .volt_tag         (volt_tag),
    .slot_busy        (slot_busy),
    .volt_waiting     (volt_waiting),
    .strobe_pending   (strobe_pending),
    .cnt_steps        (cnt_steps),
    .cnt_nonconv      (cnt_nonconv),
    .cnt_late         (cnt_late),
    .cnt_missed       (cnt_missed),
    .busy_cycles      (busy_cycles),
    .solves           (solves),
    .holds            (holds),
    .flag_nan         (flag_nan),
    .flag_inf         (flag_inf),
    .flag_zero_pivot  (flag_zero_pivot),
    .flag_rule        (flag_rule),
    .host_req         (host_req),
    .host_we          (host_we),
    .host_target      (host_target),
    .host_index       (host_index),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_ack_curve   (host_ack_curve),
    .host_rdata_curve (host_rdata_curve),
    .host_ack_hist    (host_ack_hist),
    .host_rdata_hist  (host_rdata_hist),
    .host_ack_fact    (host_ack_fact),
    .host_rdata_fact  (host_rdata_fact),
    .host_ack_sched   (host_ack_sched),
    .host_rdata_sched (host_rdata_sched)
  );

  sched_seq #(
    .LANES (LANES)
  ) u_sched_seq (
    .clk               (clk_core),
    .core_rst          (core_rst),
    .hold              (hold),
    .step_strobe       (step_strobe),
    .cfg_enable        (cfg_enable),
    .cfg_sched_base    (cfg_sched_base),
    .cfg_sat_mask      (cfg_sat_mask),
    .cfg_lin_mask      (cfg_lin_mask),
    .cfg_term_mask     (cfg_term_mask),
    .act_sat_mask      (act_sat_mask),
    .act_lin_mask      (act_lin_mask),
    .act_term_mask     (act_term_mask),
    .active_set        (active_set),
    .step_tag          (step_tag),
    .volt_valid        (volt_valid),
    .volt_slot         (volt_slot),
    .volt_tag          (volt_tag),
    .slot_busy         (slot_busy),
    .volt_waiting      (volt_waiting),
    .strobe_pending    (strobe_pending),
    .hist_start        (hist_start),
    .hist_start_slot   (hist_start_slot),
    .history_done      (history_done),
    .history_done_slot (history_done_slot),
    .norton_done       (norton_done),
    .norton_done_slot  (norton_done_slot),
    .seg_changed       (seg_changed),
    .seg_changed_slot  (seg_changed_slot),
    .cnt_steps         (cnt_steps),
    .cnt_nonconv       (cnt_nonconv),
    .cnt_late          (cnt_late),
    .cnt_missed        (cnt_missed),
    .busy_cycles       (busy_cycles),
    .solves            (solves),
    .holds             (holds),
    .flag_rule         (flag_rule),
    .host_req          (host_req),
    .host_we           (host_we),
    .host_target       (host_target),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_ack_sched    (host_ack_sched),
    .host_rdata_sched  (host_rdata_sched),
    .sched_word        (sched_word),
    .sched_valid       (sched_valid),
    .sched_slot        (sched_slot)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fma_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk                    (clk_core),
      .core_rst               (core_rst),
      .test_enable            (scan_en),
      .hold                   (hold),
      .sched_word             (sched_word),
      .sched_valid            (sched_valid),
      .sched_slot             (sched_slot),
      .broadcast_view         (broadcast_view),
      .recip_view             (recip_view),
      .bank_data              (bank_data),
      .hist_data              (hist_data),
      .recip_valid            (recip_valid),
      .recip_slot             (recip_slot),
      .recip_parity           (recip_parity),
      .recip_value            (recip_value),
      .recip_next_valid       (recip_next_valid),
      .recip_next_slot        (recip_next_slot),
      .recip_next_parity      (recip_next_parity),
      .lanes_next_write_valid (lanes_next_write_valid),
      .lanes_next_write_slot  (lanes_next_write_slot),
      .lanes_next_write_op    (lanes_next_write_op),
      .lanes_write_valid      (lanes_write_valid),
      .lanes_write_slot       (lanes_write_slot),
      .lanes_write_op         (lanes_write_op),
      .lanes_result           (lanes_result),
      .lanes_last_result      (lanes_last_result),
      .next_write_valid       (lanes_next_write_valid[lane]),
      .next_write_slot        (lanes_next_write_slot[2*lane +: 2]),
      .next_write_op          (lanes_next_write_op[32*lane +: 32]),
      .write_valid            (lanes_write_valid[lane]),
      .write_slot             (lanes_write_slot[2*lane +: 2]),
      .write_op               (lanes_write_op[32*lane +: 32]),
      .result                 (lanes_result[32*lane +: 32]),
      .last_result            (lanes_last_result[32*lane +: 32]),
      .flag_nan               (lanes_flag_nan[lane]),
      .flag_inf               (lanes_flag_inf[lane])
    );
  end

  lane_xbar #(
    .LANES (LANES)
  ) u_lane_xbar (
    .clk                    (clk_core),
    .core_rst               (core_rst),
    .test_enable            (scan_en),
    .hold                   (hold),
    .sched_word             (sched_word),
    .sched_valid            (sched_valid),
    .sched_slot             (sched_slot),
    .lanes_next_write_valid (lanes_next_write_valid),
    .lanes_next_write_slot  (lanes_next_write_slot),
    .lanes_next_write_op    (lanes_next_write_op),
    .lanes_result           (lanes_result),
    .lanes_flag_nan         (lanes_flag_nan),
    .lanes_flag_inf         (lanes_flag_inf),
    .broadcast_view         (broadcast_view),
    .recip_view             (recip_view),
    .bank_data              (bank_data),
    .hist_data              (hist_data),
    .recip_valid            (recip_valid),
    .recip_slot             (recip_slot),
    .recip_parity           (recip_parity),
    .recip_value            (recip_value),
    .recip_next_valid       (recip_next_valid),
    .recip_next_slot        (recip_next_slot),
    .recip_next_parity      (recip_next_parity),
    .lane_hist_rd_valid     (lane_hist_rd_valid),
    .lane_hist_rd_slot      (lane_hist_rd_slot),
    .lane_hist_rd_word      (lane_hist_rd_word),
    .lane_hist_rd_data      (lane_hist_rd_data),
    .cap_valid              (cap_valid),
    .cap_slot               (cap_slot),
    .cap_index              (cap_index),
    .cap_value              (cap_value),
    .restamp_valid          (restamp_valid),
    .restamp_bank           (restamp_bank),
    .restamp_word           (restamp_word),
    .restamp_data           (restamp_data),
    .host_req               (host_req),
    .host_we                (host_we),
    .host_target            (host_target),
    .host_index             (host_index),
    .host_addr              (host_addr),
    .host_wdata             (host_wdata),
    .host_ack_fact          (host_ack_fact),
    .host_rdata_fact        (host_rdata_fact),
    .flag_nan               (xbar_flag_nan),
    .flag_inf               (xbar_flag_inf),
    .flag_zero_pivot        (flag_zero_pivot)
  );

  curve_search u_curve_search (
    .clk              (clk_core),
    .core_rst         (core_rst),
    .test_enable      (scan_en),
    .act_sat_mask     (act_sat_mask),
    .cap_valid        (cap_valid),
    .cap_slot         (cap_slot),
    .cap_index        (cap_index),
    .cap_value        (cap_value),
    .seg_changed      (seg_changed),
    .seg_changed_slot (seg_changed_slot),
    .hold             (hold),
    .restamp_valid    (restamp_valid),
    .restamp_bank     (restamp_bank),
    .restamp_word     (restamp_word),
    .restamp_data     (restamp_data),
    .host_req         (host_req),
    .host_we          (host_we),
    .host_target      (host_target),
    .host_index       (host_index),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_ack_curve   (host_ack_curve),
    .host_rdata_curve (host_rdata_curve)
  );

  hist_update u_hist_update (
    .clk                (clk_core),
    .core_rst           (core_rst),
    .test_enable        (scan_en),
    .act_sat_mask       (act_sat_mask),
    .act_lin_mask       (act_lin_mask),
    .act_term_mask      (act_term_mask),
    .active_set         (active_set),
    .hist_start         (hist_start),
    .hist_start_slot    (hist_start_slot),
    .history_done       (history_done),
    .history_done_slot  (history_done_slot),
    .cap_valid          (cap_valid),
    .cap_slot           (cap_slot),
    .cap_index          (cap_index),
    .cap_value          (cap_value),
    .lane_hist_rd_valid (lane_hist_rd_valid),
    .lane_hist_rd_slot  (lane_hist_rd_slot),
    .lane_hist_rd_word  (lane_hist_rd_word),
    .lane_hist_rd_data  (lane_hist_rd_data),
    .norton_rd_valid    (norton_rd_valid),
    .norton_rd_slot     (norton_rd_slot),
    .norton_rd_word     (norton_rd_word),
    .norton_rd_data     (norton_rd_data),
    .host_req           (host_req),
    .host_we            (host_we),
    .host_target        (host_target),
    .host_index         (host_index),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_ack_hist      (host_ack_hist),
    .host_rdata_hist    (host_rdata_hist),
    .flag_nan           (hist_flag_nan),
    .flag_inf           (hist_flag_inf)
  );

  norton_out u_norton_out (
    .clk               (clk_core),
    .core_rst          (core_rst),
    .test_enable       (scan_en),
    .history_done      (history_done),
    .history_done_slot (history_done_slot),
    .step_tag          (step_tag),
    .norton_rd_valid   (norton_rd_valid),
    .norton_rd_slot    (norton_rd_slot),
    .norton_rd_word    (norton_rd_word),
    .norton_rd_data    (norton_rd_data),
    .norton_req        (norton_req),
    .norton_grant      (norton_grant),
    .norton_tx_valid   (norton_tx_valid),
    .norton_tx_flit    (norton_tx_flit),
    .norton_tx_last    (norton_tx_last),
    .norton_done       (norton_done),
    .norton_done_slot  (norton_done_slot)
  );

endmodule
