// fp_fma unit bench

module fp_fma_tb;

  localparam int DEPTH = 4;
  localparam int SHOW_LIMIT = 10;

  logic clk;
  logic enable;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic neg_product;
  logic neg_addend;
  logic [31:0] result;
  logic flag_nan;
  logic flag_inf;

  fp_fma dut (
    .clk(clk),
    .enable(enable),
    .a(a),
    .b(b),
    .c(c),
    .neg_product(neg_product),
    .neg_addend(neg_addend),
    .result(result),
    .flag_nan(flag_nan),
    .flag_inf(flag_inf)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // vectors, loaded whole
  logic [31:0] vector_a [];
  logic [31:0] vector_b [];
  logic [31:0] vector_c [];
  logic [1:0] vector_control [];
  logic [31:0] vector_result [];
  logic [1:0] vector_flags [];

  // Keep a private generator so that every simulator sees the same enable pattern.
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // vector index in each stage, or -1 for an empty stage
  int in_flight [DEPTH];

  int total;
  int loaded;
  int checked;
  int failed;
  int seed;

  task automatic load_vectors(input string path);
    int file;
    int fields;
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [31:0] word_c;
    logic [1:0] control;
    logic [31:0] expected;
    logic [1:0] flags;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "fp_fma_tb: cannot open %s", path);
    end
    fields = $fscanf(file, "%d\n", total);
    if (fields != 1 || total <= 0) begin
      $fatal(1, "fp_fma_tb: %s has no vector count", path);
    end
    vector_a = new[total];
    vector_b = new[total];
    vector_c = new[total];
    vector_control = new[total];
    vector_result = new[total];
    vector_flags = new[total];
    for (int index = 0; index < total; index++) begin
      fields = $fscanf(file, "%h %h %h %h %h %h\n", word_a, word_b, word_c, control, expected, flags);
      if (fields != 6) begin
        $fatal(1, "fp_fma_tb: %s ends after %0d of %0d vectors", path, index, total);
      end
      vector_a[index] = word_a;
      vector_b[index] = word_b;
      vector_c[index] = word_c;
      vector_control[index] = control;
      vector_result[index] = expected;
      vector_flags[index] = flags;
    end
    $fclose(file);
    $display("fp_fma_tb: %0d vectors from %s", total, path);
  endtask

  task automatic check_output(input int index);
    logic mismatch;
    mismatch = (result !== vector_result[index]) || (flag_nan !== vector_flags[index][1]) || (flag_inf !== vector_flags[index][0]);
    checked++;
    if (mismatch) begin
      failed++;
      if (failed <= SHOW_LIMIT) begin
        $display("fp_fma_tb: vector %0d: a %h b %h c %h neg %b gives %h nan %b inf %b, expected %h nan %b inf %b",
                 index, vector_a[index], vector_b[index], vector_c[index], vector_control[index],
                 result, flag_nan, flag_inf, vector_result[index], vector_flags[index][1], vector_flags[index][0]);
      end
    end
    if (checked % 20000 == 0) begin
      $display("fp_fma_tb: %0d of %0d checked, %0d failed", checked, total, failed);
    end
  endtask

  initial begin
    string path;
    int incoming;
    int held_failures;
    logic [33:0] previous;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "fp_fma_tb: give the vector file as +vectors=PATH");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ seed;
    load_vectors(path);

    for (int stage = 0; stage < DEPTH; stage++) begin
      in_flight[stage] = -1;
    end
    loaded = 0;
    checked = 0;
    failed = 0;
    held_failures = 0;
    enable = 1'b0;
    a = 32'd0;
    b = 32'd0;
    c = 32'd0;
    neg_product = 1'b0;
    neg_addend = 1'b0;
    previous = {flag_nan, flag_inf, result};

    while (checked < total) begin
      @(negedge clk);

      // hold about one cycle in eight, and drive noise while held
      enable = next_random() % 8 != 0;
      incoming = -1;
      if (enable && loaded < total) begin
        incoming = loaded;
        a = vector_a[loaded];
        b = vector_b[loaded];
        c = vector_c[loaded];
        neg_product = vector_control[loaded][1];
        neg_addend = vector_control[loaded][0];
        loaded++;
      end else begin
        a = next_random();
        b = next_random();
        c = next_random();
        neg_product = next_random() % 2 == 1;
        neg_addend = next_random() % 2 == 1;
      end

      @(posedge clk);
      #1;

      if (enable) begin
        for (int stage = DEPTH - 1; stage > 0; stage--) begin
          in_flight[stage] = in_flight[stage - 1];
        end
        in_flight[0] = incoming;
        if (in_flight[DEPTH - 1] >= 0) begin
          check_output(in_flight[DEPTH - 1]);
        end
      end else if ({flag_nan, flag_inf, result} !== previous) begin
        held_failures++;
        failed++;
        if (held_failures <= SHOW_LIMIT) begin
          $display("fp_fma_tb: output changed from %h to %h while enable was low", previous, {flag_nan, flag_inf, result});
        end
      end
      previous = {flag_nan, flag_inf, result};
    end

    $display("fp_fma: %0d passed, %0d failed", checked - failed + held_failures, failed);
    if (failed != 0) begin
      $fatal(1, "fp_fma_tb: %0d mismatches", failed);
    end
    $finish;
  end

endmodule
