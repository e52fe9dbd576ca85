module orbg_generator_tb #(
  parameter int TILES = 16,
  parameter int SEED = 1
);

  localparam int QUERIES = 3072;
  localparam int HIT_DELAY = 5;
  localparam int LANE_W = $clog2(TILES);

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #339 core_clk = !core_clk;

  // stimulus
  logic        test_start = 1'b0;
  logic [1:0]  test_context = 2'd0;
  logic [11:0] test_cap = 12'd1;
  logic [7:0]  test_n = 8'd128;
  logic        test_written = 1'b1;
  logic [15:0] test_syndrome = 16'd0;
  logic        result_ready = 1'b1;
  logic [TILES-1:0] hit = '0;

  logic                   gen_busy;
  logic                   gen_release;
  logic [TILES-1:0]       gen_valid;
  logic [TILES-1:0][5:0]  gen_enable;
  logic [TILES-1:0][41:0] gen_rank;
  logic [15:0]            gen_syndrome;
  logic                   gen_batch_valid;
  logic [1:0]             gen_batch_context;
  logic [8:0]             gen_batch_index;
  logic                   gen_batch_last;
  logic                   halt;
  logic                   replay_request;
  logic [8:0]             replay_batch;
  logic                   replay_capture;
  logic                   codeword_done;
  logic                   result_valid;
  logic [1:0]             result_context;
  logic [11:0]            result_count;
  logic                   result_abandon;
  logic [5:0]             result_enable;
  logic [41:0]            result_rank;

  orbg_generator #(
    .TILES(TILES)
  ) dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_start(test_start),
    .test_context(test_context),
    .test_cap(test_cap),
    .test_n(test_n),
    .test_written(test_written),
    .test_syndrome(test_syndrome),
    .gen_busy(gen_busy),
    .gen_release(gen_release),
    .gen_valid(gen_valid),
    .gen_enable(gen_enable),
    .gen_rank(gen_rank),
    .gen_syndrome(gen_syndrome),
    .gen_batch_valid(gen_batch_valid),
    .gen_batch_context(gen_batch_context),
    .gen_batch_index(gen_batch_index),
    .gen_batch_last(gen_batch_last),
    .halt(halt),
    .replay_request(replay_request),
    .replay_batch(replay_batch),
    .replay_capture(replay_capture),
    .codeword_done(codeword_done)
  );

  orbg_hit_collector #(
    .TILES(TILES)
  ) collector (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_start(test_start),
    .test_context(test_context),
    .test_cap(test_cap),
    .test_written(test_written),
    .hit(hit),
    .gen_batch_valid(gen_batch_valid),
    .gen_batch_context(gen_batch_context),
    .gen_batch_index(gen_batch_index),
    .gen_batch_last(gen_batch_last),
    .gen_enable(gen_enable),
    .gen_rank(gen_rank),
    .halt(halt),
    .replay_request(replay_request),
    .replay_batch(replay_batch),
    .replay_capture(replay_capture),
    .codeword_done(codeword_done),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_context(result_context),
    .result_count(result_count),
    .result_abandon(result_abandon),
    .result_enable(result_enable),
    .result_rank(result_rank)
  );

  // reference query order: increasing rank tuples by logistic weight, then flips, then lexicographic
  int seq_flips [QUERIES];
  int seq_rank [QUERIES][6];

  function automatic bit next_tuple(inout int ranks[6], input int flips, input int total);
    for (int i = flips - 2; i >= 0; i--) begin
      int trial[6];
      int sum;
      trial = ranks;
      trial[i] = ranks[i] + 1;
      sum = 0;
      for (int j = 0; j <= i; j++) begin
        sum = sum + trial[j];
      end
      for (int j = i + 1; j < flips - 1; j++) begin
        trial[j] = trial[j - 1] + 1;
        sum = sum + trial[j];
      end
      trial[flips - 1] = total - sum;
      if (trial[flips - 1] > trial[flips - 2]) begin
        ranks = trial;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic build_sequence();
    int q;
    q = 1;
    seq_flips[0] = 0;
    for (int i = 0; i < 6; i++) begin
      seq_rank[0][i] = 0;
    end
    for (int weight = 1; q < QUERIES; weight++) begin
      for (int flips = 1; flips <= 6 && q < QUERIES; flips++) begin
        int ranks[6];
        int total;
        int sum;
        bit more;
        total = weight - flips;
        ranks = '{0, 0, 0, 0, 0, 0};
        sum = 0;
        for (int j = 0; j < flips - 1; j++) begin
          ranks[j] = j;
          sum = sum + j;
        end
        ranks[flips - 1] = total - sum;
        more = (flips == 1) ? (total >= 0) : (ranks[flips - 1] > ranks[flips - 2]);
        while (more && q < QUERIES) begin
          seq_flips[q] = flips;
          for (int j = 0; j < 6; j++) begin
            seq_rank[q][j] = (j < flips) ? ranks[j] : 0;
          end
          q = q + 1;
          more = (flips > 1) && next_tuple(ranks, flips, total);
        end
      end
    end
  endtask

  // scoreboard state
  int errors = 0;
  int checked_batches = 0;
  int checked_lanes = 0;
  int codewords = 0;

  int  cw_cap;
  int  cw_n;
  int  cw_written;
  int  cw_context;
  int  cw_target;
  int  cw_extra;
  int  expected_next_batch;
  bit  cw_running;
  int  cw_halt_batch;
  int  last_batch_index;

  function automatic int largest(input int q);
    return (seq_flips[q] == 0) ? 0 : seq_rank[q][seq_flips[q] - 1];
  endfunction

  function automatic bit lane_enabled(input int q);
    return (q < cw_cap) && (largest(q) < cw_n);
  endfunction

  // hits are seen by the collector HIT_DELAY cycles after the batch leaves the output register
  logic [HIT_DELAY:0][TILES-1:0] hit_pipe;

  always_ff @(posedge core_clk) begin
    logic [TILES-1:0] fresh;
    fresh = '0;
    if (gen_batch_valid && gen_batch_context == 2'(cw_context)) begin
      for (int lane = 0; lane < TILES; lane++) begin
        int q;
        q = int'(gen_batch_index) * TILES + lane;
        if (gen_valid[lane] && (q == cw_target || q == cw_extra)) begin
          fresh[lane] = 1'b1;
        end
      end
    end
    hit_pipe <= {hit_pipe[HIT_DELAY-1:0], fresh};
  end

  assign hit = hit_pipe[HIT_DELAY - 1];

  // every lane of every issued batch against the reference
  always @(negedge core_clk) begin
    if (rst_n && gen_batch_valid) begin
      int b;
      b = int'(gen_batch_index);
      checked_batches++;
      if (!cw_running) begin
        $error("batch %0d issued while no codeword runs", b);
        errors++;
      end
      if (b != expected_next_batch) begin
        $error("batch %0d issued, expected batch %0d", b, expected_next_batch);
        errors++;
      end
      if (gen_batch_context != 2'(cw_context)) begin
        $error("batch context %0d, expected %0d", gen_batch_context, cw_context);
        errors++;
      end
      if (gen_release && b < (cw_cap - 1) / TILES) begin
        $error("release high while batch %0d is issued before the last", b);
        errors++;
      end
      if (cw_halt_batch >= 0 && b > cw_halt_batch + 6) begin
        $error("batch %0d follows hit batch %0d by more than six", b, cw_halt_batch);
        errors++;
      end
      expected_next_batch = b + 1;
      last_batch_index = b;
      for (int lane = 0; lane < TILES; lane++) begin
        int q;
        q = b * TILES + lane;
        if (gen_valid[lane] != ((q < QUERIES) && lane_enabled(q))) begin
          $error("batch %0d lane %0d valid %0d, expected %0d", b, lane, gen_valid[lane], lane_enabled(q));
          errors++;
        end
        if (q < cw_cap) begin
          checked_lanes++;
          for (int port = 0; port < 6; port++) begin
            bit en;
            int rk;
            en = port < seq_flips[q];
            rk = en ? seq_rank[q][port] : 0;
            if (gen_enable[lane][port] != en || (en && int'(gen_rank[lane][7*port +: 7]) != rk)) begin
              $error("batch %0d lane %0d (query %0d) port %0d: enable %0d rank %0d, expected %0d %0d",
                     b, lane, q + 1, port, gen_enable[lane][port], gen_rank[lane][7*port +: 7], en, rk);
              errors++;
            end
          end
        end
      end
      if (gen_syndrome != test_syndrome) begin
        $error("syndrome %h, expected %h", gen_syndrome, test_syndrome);
        errors++;
      end
    end
  end

  // one codeword from start to result
  task automatic run_codeword(input int cap, input int n, input int written, input int target, input int extra,
                              input int backpressure);
    int expected_count;
    int expected_abandon;
    int hit_query;
    int waited;
    // most codewords start in the first idle cycle, the rest a few cycles later
    while (gen_busy) begin
      @(negedge core_clk);
    end
    if ($urandom % 4 == 0) begin
      repeat (1 + $urandom % 3) @(negedge core_clk);
    end
    if (!gen_release) begin
      $error("release low while idle");
      errors++;
    end
    cw_cap = cap;
    cw_n = n;
    cw_written = written;
    cw_context = (cw_context + 1) % 4;
    cw_target = target;
    cw_extra = extra;
    cw_halt_batch = -1;
    expected_next_batch = 0;
    last_batch_index = -1;
    cw_running = written != 0;
    test_start = 1'b1;
    test_context = 2'(cw_context);
    test_cap = 12'(cap);
    test_n = 8'(n);
    test_written = written != 0;
    test_syndrome = 16'($urandom);
    @(negedge core_clk);
    test_start = 1'b0;

    // the first enabled query at or after the target that the bench makes hit
    hit_query = -1;
    for (int q = 0; q < cap && hit_query < 0; q++) begin
      if ((q == target || q == extra) && lane_enabled(q)) begin
        hit_query = q;
      end
    end
    if (written == 0) begin
      expected_count = 0;
      expected_abandon = 1;
    end else if (hit_query >= 0) begin
      expected_count = hit_query + 1;
      expected_abandon = 0;
      cw_halt_batch = hit_query / TILES;
    end else begin
      expected_count = cap;
      expected_abandon = 1;
    end

    waited = 0;
    while (!(result_valid && result_ready)) begin
      @(negedge core_clk);
      result_ready = (backpressure == 0) || ($urandom % 4 == 0);
      waited++;
      if (waited > 2000) begin
        $error("no result for cap %0d n %0d", cap, n);
        errors++;
        break;
      end
    end
    cw_running = 1'b0;
    codewords++;
    if (int'(result_count) != expected_count || int'(result_abandon) != expected_abandon ||
        int'(result_context) != cw_context) begin
      $error("cap %0d n %0d target %0d: count %0d abandon %0d context %0d, expected %0d %0d %0d",
             cap, n, target, result_count, result_abandon, result_context,
             expected_count, expected_abandon, cw_context);
      errors++;
    end
    if (expected_abandon == 0) begin
      for (int port = 0; port < 6; port++) begin
        bit en;
        int rk;
        en = port < seq_flips[hit_query];
        rk = en ? seq_rank[hit_query][port] : 0;
        if (result_enable[port] != en || (en && int'(result_rank[7*port +: 7]) != rk)) begin
          $error("hit query %0d port %0d: enable %0d rank %0d, expected %0d %0d",
                 hit_query + 1, port, result_enable[port], result_rank[7*port +: 7], en, rk);
          errors++;
        end
      end
    end else if (result_enable != 6'd0) begin
      $error("abandon with enable %b", result_enable);
      errors++;
    end
    if (written != 0 && expected_abandon == 1 && last_batch_index != (cap - 1) / TILES) begin
      $error("cap %0d: last batch %0d, expected %0d", cap, last_batch_index, (cap - 1) / TILES);
      errors++;
    end
    @(negedge core_clk);
    result_ready = 1'b1;
  endtask

  int caps[15] = '{1, 2, 11, 12, 13, 14, 15, 16, 17, 191, 192, 193, 264, 265, 3072};
  int lengths[6] = '{1, 2, 18, 19, 33, 128};

  initial begin
    void'($urandom(SEED));
    build_sequence();
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // every cap with every code length, no hit
    foreach (caps[i]) begin
      foreach (lengths[j]) begin
        run_codeword(caps[i], lengths[j], 1, -1, -1, 0);
      end
    end

    // hits at random queries under each cap, with a later second hit
    foreach (caps[i]) begin
      for (int k = 0; k < 6; k++) begin
        int target;
        target = $urandom % caps[i];
        run_codeword(caps[i], 128, 1, target, target + 1 + $urandom % (3 * TILES), k % 2);
      end
    end

    // hits in the first and last lane of a batch, in the last table batch and just after it
    run_codeword(3072, 128, 1, 0, -1, 0);
    run_codeword(3072, 128, 1, TILES - 1, 0, 0);
    run_codeword(3072, 128, 1, (192 + TILES - 1) / TILES * TILES + 6 * TILES - 1, -1, 0);
    run_codeword(3072, 128, 1, (192 + TILES - 1) / TILES * TILES + 6 * TILES, -1, 0);
    run_codeword(3072, 128, 1, 3071, -1, 0);
    run_codeword(3072, 33, 1, 3000, -1, 0);

    // codes that are not written
    run_codeword(192, 128, 0, 5, -1, 0);
    run_codeword(3072, 128, 0, -1, -1, 1);

    // back to back random codewords
    for (int k = 0; k < 60; k++) begin
      int cap;
      int target;
      cap = (k % 5 == 0) ? 1 + $urandom % 3072 : 1 + $urandom % 300;
      target = ($urandom % 4 == 0) ? -1 : $urandom % cap;
      run_codeword(cap, lengths[$urandom % 6], ($urandom % 16) != 0, target, target + $urandom % 20, k % 3 == 0);
    end

    $display("TILES %0d: %0d codewords, %0d batches, %0d lanes checked", TILES, codewords, checked_batches, checked_lanes);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "%0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $fatal(1, "watchdog");
  end

endmodule
