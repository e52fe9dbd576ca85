module orbg_hit_collector #(
  parameter int TILES = 16
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_start,
  input  logic [1:0]              test_context,
  input  logic [11:0]             test_cap,
  input  logic                    test_written,
  input  logic [TILES-1:0]        hit,
  input  logic                    gen_batch_valid,
  input  logic [1:0]              gen_batch_context,
  input  logic [8:0]              gen_batch_index,
  input  logic                    gen_batch_last,
  input  logic [TILES-1:0][5:0]   gen_enable,
  input  logic [TILES-1:0][41:0]  gen_rank,
  output logic                    halt,
  output logic                    replay_request,
  output logic [8:0]              replay_batch,
  input  logic                    replay_capture,
  output logic                    codeword_done,
  output logic                    result_valid,
  input  logic                    result_ready,
  output logic [1:0]              result_context,
  output logic [11:0]             result_count,
  output logic                    result_abandon,
  output logic [5:0]              result_enable,
  output logic [41:0]             result_rank
);

  localparam int DELAY = 6;
  localparam int LANE_W = (TILES > 1) ? $clog2(TILES) : 1;

  // batch information, aligned with the hits of the same batch
  logic [DELAY:1]      delay_valid;
  logic [DELAY:1][1:0] delay_context;
  logic [DELAY:1][8:0] delay_index;
  logic [DELAY:1]      delay_last;
  logic [TILES-1:0]    hit_q;
  logic                delay_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
      hit_q <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-1:1], gen_batch_valid};
      hit_q <= hit;
    end
  end

  // The line stops once no valid batch is in it, so a valid batch always moves on a running clock.
  orbg_clock_gate u_delay_gate (
    .clk         (core_clk),
    .enable      (gen_batch_valid | (|delay_valid[DELAY-1:1])),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_context <= {delay_context[DELAY-1:1], gen_batch_context};
    delay_index <= {delay_index[DELAY-1:1], gen_batch_index};
    delay_last <= {delay_last[DELAY-1:1], gen_batch_last};
  end

  // start of a codeword, registered; its first hits come back six cycles after its first batch
  logic        start_q;
  logic [1:0]  current_context;
  logic [11:0] cap;
  logic        written;
  logic        result_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= test_start;
    end
  end

  // on the result registers' clock, whose enable includes test_start
  always_ff @(posedge result_clk) begin
    if (test_start) begin
      current_context <= test_context;
      cap <= test_cap;
      written <= test_written;
    end
  end

  // codeword state
  logic        active;
  logic        capture_pending;
  logic        mine;
  logic        abandon;

  assign mine = active && delay_valid[DELAY] && (delay_context[DELAY] == current_context);
  assign halt = mine && (|hit_q);
  assign abandon = mine && !(|hit_q) && delay_last[DELAY];

  // lowest hitting lane
  logic [LANE_W-1:0] first_lane;

  always_comb begin
    first_lane = '0;
    for (int lane = TILES - 1; lane >= 0; lane--) begin
      if (hit_q[lane]) begin
        first_lane = LANE_W'(lane);
      end
    end
  end

  logic [LANE_W-1:0] hit_lane;
  logic              capture;

  assign capture = replay_capture && capture_pending;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      capture_pending <= 1'b0;
      replay_request <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      replay_request <= 1'b0;
      if (start_q) begin
        active <= written;
        result_valid <= !written;
      end else if (halt) begin
        active <= 1'b0;
        capture_pending <= 1'b1;
        replay_request <= 1'b1;
      end else if (abandon) begin
        active <= 1'b0;
        result_valid <= 1'b1;
      end
      if (capture) begin
        capture_pending <= 1'b0;
        result_valid <= 1'b1;
      end
      if (result_valid && result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  assign codeword_done = result_valid && result_ready;

  // result
  // The count of a hit is formed when the replayed batch is captured, from the batch and lane that the
  // halt registered, so that it is not on the path from the hit register.
  orbg_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (test_start | start_q | halt | abandon | capture),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (start_q) begin
      result_context <= current_context;
      result_count <= 12'd0;
      result_abandon <= 1'b1;
      result_enable <= 6'd0;
      result_rank <= 42'd0;
    end else if (halt) begin
      replay_batch <= delay_index[DELAY];
      hit_lane <= first_lane;
      result_abandon <= 1'b0;
    end else if (abandon) begin
      result_count <= cap;
    end
    if (capture) begin
      result_count <= 12'(replay_batch) * 12'(TILES) + 12'(hit_lane) + 12'd1;
      result_enable <= gen_enable[hit_lane];
      result_rank <= gen_rank[hit_lane];
    end
  end

  // at most six batches of a codeword follow its first hitting batch
  logic       after_hit;
  logic [1:0] hit_context;
  logic [9:0] hit_batch_limit;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      after_hit <= 1'b0;
    end else if (start_q) begin
      after_hit <= 1'b0;
    end else if (halt) begin
      after_hit <= 1'b1;
      hit_context <= delay_context[DELAY];
      hit_batch_limit <= {1'b0, delay_index[DELAY]} + 10'd6;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && after_hit && gen_batch_valid && (gen_batch_context == hit_context)) begin
      assert ({1'b0, gen_batch_index} <= hit_batch_limit)
        else $error("batch %0d issued more than six batches after the hit", gen_batch_index);
    end
  end

endmodule
