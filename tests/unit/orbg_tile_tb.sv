`timescale 1ps/1ps

module orbg_tile_tb;

  localparam int PERIOD_PS = 678;
  localparam int RANDOM_CYCLES = 20000;

  typedef enum logic [1:0] {
    SYNDROME_GIVEN,
    SYNDROME_HIT,
    SYNDROME_MISS
  } syndrome_kind_t;

  typedef struct packed {
    logic           rst_n;
    logic           scan_en;
    logic           ld_valid;
    logic [4:0]     ld_group;
    logic [63:0]    ld_column;
    logic           pt_valid;
    logic [5:0]     pt_enable;
    logic [41:0]    pt_rank;
    syndrome_kind_t kind;
    logic [15:0]    pt_syndrome;
  } stimulus_t;

  logic        core_clk;
  logic        core_rst_n = 1'b0;
  logic        ld_valid = 1'b0;
  logic [4:0]  ld_group = '0;
  logic [63:0] ld_column = '0;
  logic        pt_valid = 1'b0;
  logic [5:0]  pt_enable = '0;
  logic [41:0] pt_rank = '0;
  logic [15:0] pt_syndrome = '0;
  logic        hit;
  logic        scan_en = 1'b0;
  logic [2:0]  scan_in = '0;
  logic [2:0]  scan_out;

  orbg_tile dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ld_valid    (ld_valid),
    .ld_group    (ld_group),
    .ld_column   (ld_column),
    .pt_valid    (pt_valid),
    .pt_enable   (pt_enable),
    .pt_rank     (pt_rank),
    .pt_syndrome (pt_syndrome),
    .hit         (hit),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD_PS / 2) core_clk = ~core_clk;
  end

  // reference register file as a pattern in the current cycle sees it
  logic [15:0] model_entry [128];
  logic        model_known [128];

  // load at the pins in the previous cycle, after reset
  logic        last_ld_valid = 1'b0;
  logic [4:0]  last_ld_group = '0;
  logic [63:0] last_ld_column = '0;

  // expected hit, stage k holds the pattern of k cycles ago
  logic [2:0] expect_hit = '0;
  logic [2:0] expect_known = '1;

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int hits_checked = 0;
  int unknown_skipped = 0;
  int collisions = 0;
  int after_load = 0;
  int empty_patterns = 0;
  int disabled_lanes = 0;
  int width_seen [7];

  // last cycle in which each group was loaded with new data
  int group_loaded_in [32];

  function automatic logic [6:0] rank_of(logic [41:0] rank, int port);
    return rank[7*port +: 7];
  endfunction

  function automatic logic [15:0] model_sum(logic [5:0] enable, logic [41:0] rank, output logic known);
    logic [15:0] sum;
    sum = '0;
    known = 1'b1;
    for (int j = 0; j < 6; j++) begin
      if (enable[j]) begin
        sum = sum ^ model_entry[rank_of(rank, j)];
        known = known & model_known[rank_of(rank, j)];
      end
    end
    return sum;
  endfunction

  // ascending distinct ranks on ports 0..width-1, unused ports at 0
  function automatic void random_pattern(int width, int rank_limit, output logic [5:0] enable, output logic [41:0] rank);
    int picked [6];
    int count;
    int candidate;
    logic fresh;
    count = 0;
    while (count < width) begin
      candidate = $urandom_range(rank_limit - 1, 0);
      fresh = 1'b1;
      for (int k = 0; k < count; k++) begin
        if (picked[k] == candidate) begin
          fresh = 1'b0;
        end
      end
      if (fresh) begin
        picked[count] = candidate;
        count++;
      end
    end
    for (int a = 0; a < count; a++) begin
      for (int b = a + 1; b < count; b++) begin
        if (picked[b] < picked[a]) begin
          candidate = picked[a];
          picked[a] = picked[b];
          picked[b] = candidate;
        end
      end
    end
    enable = '0;
    rank = '0;
    for (int j = 0; j < width; j++) begin
      enable[j] = 1'b1;
      rank[7*j +: 7] = 7'(picked[j]);
    end
  endfunction

  function automatic stimulus_t idle_stimulus();
    stimulus_t s;
    s = '0;
    s.rst_n = 1'b1;
    s.kind = SYNDROME_GIVEN;
    return s;
  endfunction

  function automatic logic [63:0] random_column();
    return {$urandom(), $urandom()};
  endfunction

  // one clock cycle: check the hit of three cycles ago, then drive this cycle
  task automatic run_cycle(stimulus_t s);
    logic [15:0] sum;
    logic        known;
    logic        reads_group;
    logic [4:0]  group;

    @(negedge core_clk);
    cycle++;

    // output check
    if (scan_out !== 3'b000) begin
      $error("cycle %0d: scan_out %b, expected 000", cycle, scan_out);
      errors++;
    end
    if (expect_known[2]) begin
      checked++;
      if (expect_hit[2]) begin
        hits_checked++;
      end
      if (hit !== expect_hit[2]) begin
        $error("cycle %0d: hit %b, expected %b", cycle, hit, expect_hit[2]);
        errors++;
      end
    end else begin
      unknown_skipped++;
    end

    // register file write at the end of this cycle, from the load of the previous cycle
    for (int g = 0; g < 32; g++) begin
      if (s.scan_en || (last_ld_valid && last_ld_group == 5'(g))) begin
        for (int i = 0; i < 4; i++) begin
          if (!model_known[4*g+i] || model_entry[4*g+i] != last_ld_column[16*i +: 16]) begin
            group_loaded_in[g] = cycle;
          end
          model_entry[4*g+i] = last_ld_column[16*i +: 16];
          model_known[4*g+i] = 1'b1;
        end
      end
    end

    // syndrome as this pattern sees the register file
    sum = model_sum(s.pt_enable, s.pt_rank, known);
    if (s.kind == SYNDROME_HIT) begin
      s.pt_syndrome = sum;
    end else if (s.kind == SYNDROME_MISS) begin
      s.pt_syndrome = sum ^ 16'(1 << $urandom_range(15, 0));
    end

    // coverage of the load and pattern ordering
    if (s.pt_valid && s.rst_n && known) begin
      reads_group = 1'b0;
      for (int j = 0; j < 6; j++) begin
        if (s.pt_enable[j]) begin
          group = 5'(rank_of(s.pt_rank, j) >> 2);
          if (s.ld_valid && s.ld_group == group) begin
            reads_group = 1'b1;
          end
          if (group_loaded_in[group] == cycle) begin
            after_load++;
          end
        end
      end
      if (reads_group) begin
        collisions++;
      end
      if (s.pt_enable == 6'd0) begin
        empty_patterns++;
      end
      width_seen[$countones(s.pt_enable)]++;
    end
    if (!s.pt_valid && s.rst_n && s.kind == SYNDROME_HIT) begin
      disabled_lanes++;
    end

    // drive the pins
    core_rst_n = s.rst_n;
    scan_en = s.scan_en;
    scan_in = 3'($urandom());
    ld_valid = s.ld_valid;
    ld_group = s.ld_group;
    ld_column = s.ld_column;
    pt_valid = s.pt_valid;
    pt_enable = s.pt_enable;
    pt_rank = s.pt_rank;
    pt_syndrome = s.pt_syndrome;

    // expected hit pipeline, cleared by the synchronous reset
    expect_hit[2] = expect_hit[1] & s.rst_n;
    expect_known[2] = expect_known[1] | !s.rst_n;
    expect_hit[1] = expect_hit[0] & s.rst_n;
    expect_known[1] = expect_known[0] | !s.rst_n;
    expect_hit[0] = s.pt_valid & s.rst_n & (s.pt_syndrome == sum);
    expect_known[0] = known | !s.pt_valid | !s.rst_n;

    last_ld_valid = s.ld_valid & s.rst_n;
    last_ld_group = s.ld_group;
    last_ld_column = s.ld_column;
  endtask

  task automatic fill_all_groups();
    stimulus_t s;
    for (int g = 0; g < 32; g++) begin
      s = idle_stimulus();
      s.ld_valid = 1'b1;
      s.ld_group = 5'(g);
      s.ld_column = random_column();
      run_cycle(s);
    end
  endtask

  task automatic drain();
    repeat (4) begin
      run_cycle(idle_stimulus());
    end
  endtask

  // reset with traffic at the pins
  task automatic test_reset();
    stimulus_t s;
    for (int c = 0; c < 6; c++) begin
      s = idle_stimulus();
      s.rst_n = 1'b0;
      s.ld_valid = 1'b1;
      s.ld_group = 5'($urandom());
      s.ld_column = random_column();
      s.pt_valid = 1'b1;
      random_pattern($urandom_range(6, 0), 128, s.pt_enable, s.pt_rank);
      s.kind = SYNDROME_HIT;
      run_cycle(s);
    end
    drain();
  endtask

  // a single hit rises exactly three cycles after the pattern
  task automatic test_latency();
    stimulus_t s;
    int pattern_cycle;
    int rise_cycle;
    for (int w = 1; w <= 6; w++) begin
      drain();
      s = idle_stimulus();
      s.pt_valid = 1'b1;
      random_pattern(w, 128, s.pt_enable, s.pt_rank);
      s.kind = SYNDROME_HIT;
      run_cycle(s);
      pattern_cycle = cycle;
      rise_cycle = 0;
      for (int c = 0; c < 6; c++) begin
        run_cycle(idle_stimulus());
        if (hit === 1'b1 && rise_cycle == 0) begin
          rise_cycle = cycle;
        end
      end
      if (rise_cycle == 0) begin
        $error("no hit within 6 cycles of the pattern in cycle %0d", pattern_cycle);
        errors++;
      end else if (rise_cycle - pattern_cycle != 3) begin
        $error("hit latency %0d cycles, expected 3", rise_cycle - pattern_cycle);
        errors++;
      end
    end
  endtask

  // empty pattern hits on a zero syndrome alone
  task automatic test_empty_pattern();
    stimulus_t s;
    for (int c = 0; c < 16; c++) begin
      s = idle_stimulus();
      s.pt_valid = 1'b1;
      s.kind = (c % 2 == 0) ? SYNDROME_HIT : SYNDROME_MISS;
      if (c % 4 == 3) begin
        s.kind = SYNDROME_GIVEN;
        s.pt_syndrome = 16'($urandom_range(16'hffff, 1));
      end
      run_cycle(s);
    end
    drain();
  endtask

  // a disabled lane never hits, even on a matching syndrome
  task automatic test_disabled_lane();
    stimulus_t s;
    for (int c = 0; c < 16; c++) begin
      s = idle_stimulus();
      s.pt_valid = c % 3 == 2;
      random_pattern($urandom_range(6, 0), 128, s.pt_enable, s.pt_rank);
      s.kind = SYNDROME_HIT;
      run_cycle(s);
    end
    drain();
  endtask

  // a pattern in the cycle of a load to its ranks sees the old columns, the next one the new
  task automatic test_same_cycle_load();
    stimulus_t s;
    logic [5:0]  enable;
    logic [41:0] rank;
    logic [4:0]  group;
    logic [15:0] old_syndrome;
    int          target;
    for (int t = 0; t < 64; t++) begin
      random_pattern($urandom_range(6, 1), 128, enable, rank);
      target = $urandom_range($countones(enable) - 1, 0);
      group = 5'(rank_of(rank, target) >> 2);
      if (t == 0) begin
        enable = 6'b000001;
        rank = '0;
        group = 5'd0;
      end else if (t == 1) begin
        enable = 6'b000001;
        rank = 42'd127;
        group = 5'd31;
      end

      s = idle_stimulus();
      s.pt_valid = 1'b1;
      s.pt_enable = enable;
      s.pt_rank = rank;
      s.kind = SYNDROME_HIT;
      s.ld_valid = 1'b1;
      s.ld_group = group;
      s.ld_column = random_column();
      run_cycle(s);
      old_syndrome = pt_syndrome;

      s = idle_stimulus();
      s.pt_valid = 1'b1;
      s.pt_enable = enable;
      s.pt_rank = rank;
      s.pt_syndrome = old_syndrome;
      run_cycle(s);

      s.kind = SYNDROME_HIT;
      run_cycle(s);
    end
    drain();
  endtask

  // functional clock gates open in scan shift, so every group takes the load bus
  task automatic test_scan_enable();
    stimulus_t s;
    for (int c = 0; c < 4; c++) begin
      s = idle_stimulus();
      s.scan_en = c >= 1 && c <= 2;
      s.ld_column = random_column();
      s.ld_group = 5'($urandom());
      run_cycle(s);
    end
    for (int c = 0; c < 16; c++) begin
      s = idle_stimulus();
      s.pt_valid = 1'b1;
      random_pattern($urandom_range(6, 1), 128, s.pt_enable, s.pt_rank);
      s.kind = ($urandom_range(1, 0) == 1) ? SYNDROME_HIT : SYNDROME_MISS;
      run_cycle(s);
    end
    drain();
  endtask

  // random traffic, weighted towards loads that meet the ranks in use
  task automatic test_random(int cycles);
    stimulus_t s;
    int roll;
    for (int c = 0; c < cycles; c++) begin
      s = idle_stimulus();
      s.rst_n = $urandom_range(999, 0) != 0;
      s.pt_valid = $urandom_range(9, 0) < 8;
      random_pattern($urandom_range(6, 0), ($urandom_range(1, 0) == 1) ? 40 : 128, s.pt_enable, s.pt_rank);
      roll = $urandom_range(9, 0);
      s.kind = roll < 5 ? SYNDROME_HIT : (roll < 8 ? SYNDROME_MISS : SYNDROME_GIVEN);
      s.pt_syndrome = 16'($urandom());
      s.ld_valid = $urandom_range(1, 0) == 1;
      s.ld_group = 5'($urandom());
      if (s.pt_enable != 0 && $urandom_range(2, 0) == 0) begin
        s.ld_group = 5'(rank_of(s.pt_rank, $urandom_range($countones(s.pt_enable) - 1, 0)) >> 2);
      end
      s.ld_column = random_column();
      run_cycle(s);
    end
    drain();
  endtask

  task automatic require(string name, int value, int least);
    if (value < least) begin
      $error("%s: %0d, expected at least %0d", name, value, least);
      errors++;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int r = 0; r < 128; r++) begin
      model_entry[r] = '0;
      model_known[r] = 1'b0;
    end
    for (int g = 0; g < 32; g++) begin
      group_loaded_in[g] = -1;
    end

    test_reset();
    fill_all_groups();
    drain();
    test_latency();
    test_empty_pattern();
    test_disabled_lane();
    test_same_cycle_load();
    test_scan_enable();
    test_reset();
    fill_all_groups();
    test_random(RANDOM_CYCLES);

    require("checked cycles", checked, RANDOM_CYCLES);
    require("hits checked", hits_checked, RANDOM_CYCLES / 4);
    require("same-cycle loads", collisions, 1000);
    require("reads right after a load", after_load, 500);
    require("empty patterns", empty_patterns, 500);
    require("disabled lanes", disabled_lanes, 500);
    for (int w = 0; w <= 6; w++) begin
      require($sformatf("patterns of width %0d", w), width_seen[w], 500);
    end

    $display("seed %0d: %0d cycles, %0d checked, %0d hits, %0d skipped, %0d same-cycle loads, %0d reads right after a load",
             seed, cycle, checked, hits_checked, unknown_skipped, collisions, after_load);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD_PS * (RANDOM_CYCLES + 5000));
    $error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
