// pivot_recip unit bench

module pivot_recip_tb;
  import xfmr_pkg::*;

  localparam int SHOW_LIMIT = 10;

  logic clk;
  logic core_rst;
  logic hold;
  logic in_valid;
  logic [1:0] in_slot;
  logic in_parity;
  logic [31:0] in_value;
  logic out_valid;
  logic [1:0] out_slot;
  logic out_parity;
  logic [31:0] out_value;
  logic flag_zero_pivot;
  logic flag_nan;

  pivot_recip dut (
    .clk(clk),
    .core_rst(core_rst),
    .hold(hold),
    .in_valid(in_valid),
    .in_slot(in_slot),
    .in_parity(in_parity),
    .in_value(in_value),
    .out_valid(out_valid),
    .out_slot(out_slot),
    .out_parity(out_parity),
    .out_value(out_value),
    .flag_zero_pivot(flag_zero_pivot),
    .flag_nan(flag_nan)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // vectors, loaded whole
  logic [31:0] vector_pivot [];
  logic [31:0] vector_result [];
  logic [1:0] vector_flags [];

  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // what each pipeline stage holds: a vector index or -1, with its slot and parity
  int in_flight [RECIP_LATENCY];
  logic [2:0] tag_in_flight [RECIP_LATENCY];

  int total;
  int next_vector;
  int checked;
  int failed;
  int seed;

  task automatic load_vectors(input string path);
    int file;
    int fields;
    logic [31:0] pivot;
    logic [31:0] expected;
    logic [1:0] flags;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "pivot_recip_tb: cannot open %s", path);
    end
    fields = $fscanf(file, "%d\n", total);
    if (fields != 1 || total <= 0) begin
      $fatal(1, "pivot_recip_tb: %s has no vector count", path);
    end
    vector_pivot = new[total];
    vector_result = new[total];
    vector_flags = new[total];
    for (int index = 0; index < total; index++) begin
      fields = $fscanf(file, "%h %h %h\n", pivot, expected, flags);
      if (fields != 3) begin
        $fatal(1, "pivot_recip_tb: %s ends after %0d of %0d vectors", path, index, total);
      end
      vector_pivot[index] = pivot;
      vector_result[index] = expected;
      vector_flags[index] = flags;
    end
    $fclose(file);
    $display("pivot_recip_tb: %0d vectors from %s", total, path);
  endtask

  task automatic report(input string message);
    failed++;
    if (failed <= SHOW_LIMIT) begin
      $display("pivot_recip_tb: %s", message);
    end
  endtask

  task automatic check_output();
    int index;
    index = in_flight[RECIP_LATENCY - 1];
    if (index < 0) begin
      if (out_valid !== 1'b0 || flag_zero_pivot !== 1'b0 || flag_nan !== 1'b0) begin
        report($sformatf("out_valid %b zero %b nan %b in an empty slot", out_valid, flag_zero_pivot, flag_nan));
      end
      return;
    end
    checked++;
    if (out_valid !== 1'b1) begin
      report($sformatf("vector %0d: out_valid is %b", index, out_valid));
    end else if ({out_slot, out_parity} !== tag_in_flight[RECIP_LATENCY - 1]) begin
      report($sformatf("vector %0d: slot and parity %b, expected %b", index, {out_slot, out_parity}, tag_in_flight[RECIP_LATENCY - 1]));
    end else if (out_value !== vector_result[index] || {flag_zero_pivot, flag_nan} !== vector_flags[index]) begin
      report($sformatf("vector %0d: 1/%h gives %h zero %b nan %b, expected %h zero %b nan %b",
                       index, vector_pivot[index], out_value, flag_zero_pivot, flag_nan,
                       vector_result[index], vector_flags[index][1], vector_flags[index][0]));
    end
    if (checked % 20000 == 0) begin
      $display("pivot_recip_tb: %0d of %0d checked, %0d failed", checked, total, failed);
    end
  endtask

  // Reset at a few points to see that the pipeline empties. The vectors that
  // had not come out yet are sent again afterwards.
  function automatic logic reset_due(input int cycle);
    return cycle == 3000 || cycle == 50000 || cycle == 50001;
  endfunction

  initial begin
    string path;
    int incoming;
    int cycle;
    int earliest;
    logic [2:0] tag;
    logic [37:0] previous;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "pivot_recip_tb: give the vector file as +vectors=PATH");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h7F4A_7C15 ^ seed;
    load_vectors(path);

    next_vector = 0;
    checked = 0;
    failed = 0;
    cycle = 0;
    hold = 1'b0;
    in_valid = 1'b0;
    in_slot = 2'd0;
    in_parity = 1'b0;
    in_value = 32'd0;

    // start from reset
    core_rst = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    if (out_valid !== 1'b0 || flag_zero_pivot !== 1'b0 || flag_nan !== 1'b0) begin
      report("outputs not cleared by reset");
    end
    for (int stage = 0; stage < RECIP_LATENCY; stage++) begin
      in_flight[stage] = -1;
      tag_in_flight[stage] = 3'd0;
    end
    previous = {out_valid, out_slot, out_parity, out_value, flag_zero_pivot, flag_nan};

    while (checked < total) begin
      @(negedge clk);
      cycle++;

      // hold one cycle in six, leave one in four empty, and drive noise when idle
      core_rst = reset_due(cycle);
      hold = next_random() % 6 == 0;
      in_valid = next_random() % 4 != 0 && next_vector < total;
      tag = 3'(next_random());
      in_slot = tag[2:1];
      in_parity = tag[0];
      incoming = -1;
      if (in_valid) begin
        in_value = vector_pivot[next_vector];
        if (!hold && !core_rst) begin
          incoming = next_vector;
          next_vector++;
        end
      end else begin
        in_value = next_random();
      end

      @(posedge clk);
      #1;

      if (core_rst) begin
        earliest = next_vector;
        for (int stage = 0; stage < RECIP_LATENCY - 1; stage++) begin
          if (in_flight[stage] >= 0 && in_flight[stage] < earliest) begin
            earliest = in_flight[stage];
          end
        end
        for (int stage = 0; stage < RECIP_LATENCY; stage++) begin
          in_flight[stage] = -1;
        end
        next_vector = earliest;
        if (out_valid !== 1'b0 || flag_zero_pivot !== 1'b0 || flag_nan !== 1'b0) begin
          report($sformatf("cycle %0d: outputs not cleared by reset", cycle));
        end
        $display("pivot_recip_tb: reset in cycle %0d, sending again from vector %0d", cycle, earliest);
      end else if (!hold) begin
        for (int stage = RECIP_LATENCY - 1; stage > 0; stage--) begin
          in_flight[stage] = in_flight[stage - 1];
          tag_in_flight[stage] = tag_in_flight[stage - 1];
        end
        in_flight[0] = incoming;
        tag_in_flight[0] = tag;
        check_output();
      end else if ({out_valid, out_slot, out_parity, out_value, flag_zero_pivot, flag_nan} !== previous) begin
        report($sformatf("cycle %0d: outputs changed during hold", cycle));
      end
      previous = {out_valid, out_slot, out_parity, out_value, flag_zero_pivot, flag_nan};
    end

    $display("pivot_recip: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "pivot_recip_tb: %0d mismatches", failed);
    end
    $finish;
  end

endmodule
