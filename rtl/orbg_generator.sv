module orbg_generator
  import orbg_gen_sequence_pkg::*;
#(
  parameter int TILES = 16
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_start,
  input  logic [1:0]              test_context,
  input  logic [11:0]             test_cap,
  input  logic [7:0]              test_n,
  input  logic                    test_written,
  input  logic [15:0]             test_syndrome,
  output logic                    gen_busy,
  output logic                    gen_release,
  output logic [TILES-1:0]        gen_valid,
  output logic [TILES-1:0][5:0]   gen_enable,
  output logic [TILES-1:0][41:0]  gen_rank,
  output logic [15:0]             gen_syndrome,
  output logic                    gen_batch_valid,
  output logic [1:0]              gen_batch_context,
  output logic [8:0]              gen_batch_index,
  output logic                    gen_batch_last,
  input  logic                    halt,
  input  logic                    replay_request,
  input  logic [8:0]              replay_batch,
  output logic                    replay_capture,
  input  logic                    codeword_done
);

  localparam int BATCHES = table_batches(TILES);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    WAIT,
    REPLAY_LOAD,
    REPLAY_HOLD
  } state_t;

  state_t state;

  logic [1:0]  context_id;
  logic [7:0]  code_length;
  logic [8:0]  batch;
  logic [8:0]  ahead;
  logic [11:0] remaining;
  logic        last_batch;
  logic        issue;

  assign last_batch = remaining <= 12'(TILES);
  assign issue = (state == RUN) && !halt;

  // patterns of the batch, and the largest ranks of the next one
  logic [TILES-1:0][5:0]          enable;
  logic [TILES-1:0][6*RANK_W-1:0] rank;
  logic [TILES-1:0][RANK_W-1:0]   ahead_largest;

  orbg_gen_table #(
    .TILES(TILES),
    .BATCHES(BATCHES)
  ) u_table (
    .batch(batch),
    .ahead(ahead),
    .enable(enable),
    .rank(rank),
    .ahead_largest(ahead_largest)
  );

  // largest ranks of the batch in the counter, registered from the look-ahead counter
  logic [TILES-1:0][RANK_W-1:0] largest;

  // The patterns and largest ranks are loaded only in a run, in the replay's load cycle and in a start
  // cycle, so the pattern bus holds still in between. Every cycle that issues a batch follows a cycle of
  // a run or a start, and the collector reads the patterns only after a replay load.
  logic output_load;
  logic output_clk;

  assign output_load = (state == RUN) || (state == REPLAY_LOAD) || (state == IDLE && test_start);

  orbg_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    largest <= ahead_largest;
  end

  // output register
  for (genvar lane = 0; lane < TILES; lane++) begin : g_lane
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        gen_valid[lane] <= 1'b0;
      end else begin
        gen_valid[lane] <= issue && (remaining > 12'(lane)) && ({2'd0, largest[lane]} < code_length);
      end
    end

    always_ff @(posedge output_clk) begin
      gen_enable[lane] <= enable[lane];
      for (int port = 0; port < 6; port++) begin
        gen_rank[lane][7*port +: RANK_W] <= rank[lane][RANK_W*port +: RANK_W];
      end
    end

    // ranks stay below 64, so the top bit of each port needs no register
    for (genvar port = 0; port < 6; port++) begin : g_port
      assign gen_rank[lane][7*port+6] = 1'b0;
    end
  end

  // codeword control
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      gen_release <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if (test_start) begin
            state <= test_written ? RUN : WAIT;
            gen_release <= !test_written;
          end
        end
        RUN: begin
          if (halt || last_batch) begin
            state <= WAIT;
            gen_release <= 1'b1;
          end
        end
        WAIT: begin
          if (codeword_done) begin
            state <= IDLE;
          end else if (replay_request) begin
            state <= REPLAY_LOAD;
          end
        end
        REPLAY_LOAD: begin
          state <= REPLAY_HOLD;
        end
        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  // batch counters
  // The look-ahead counter is cleared as a codeword ends, so that the largest ranks of batch 0 are in
  // place for a start in the first idle cycle.
  always_ff @(posedge core_clk) begin
    if (state == IDLE) begin
      batch <= 9'd0;
      remaining <= test_cap;
    end else if (state == WAIT && replay_request) begin
      batch <= replay_batch;
    end else if (issue) begin
      batch <= batch + 9'd1;
      remaining <= remaining - 12'(TILES);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || (state == WAIT && codeword_done)) begin
      ahead <= 9'd0;
    end else if (state == IDLE) begin
      ahead <= {8'd0, test_start};
    end else if (issue) begin
      ahead <= ahead + 9'd1;
    end
  end

  // codeword values, taken in every idle cycle so that the start cycle's values stay
  always_ff @(posedge core_clk) begin
    if (state == IDLE) begin
      context_id <= test_context;
      code_length <= test_n;
      gen_syndrome <= test_syndrome;
    end
  end

  // batch information beside the output register, for the collector's delay line
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gen_batch_valid <= 1'b0;
    end else begin
      gen_batch_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    gen_batch_context <= context_id;
    gen_batch_index <= batch;
    gen_batch_last <= last_batch;
  end

  assign gen_busy = state != IDLE;
  assign replay_capture = state == REPLAY_HOLD;

  // every batch up to the cap leaves, one a cycle from batch 0, unless a halt stops the codeword
  logic       follow;
  logic [8:0] follow_index;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      follow <= 1'b0;
    end else begin
      follow <= gen_batch_valid && !gen_batch_last && !halt;
    end
    follow_index <= gen_batch_index + 9'd1;
  end

  // a batch before the last is full: a lane is off only where its own largest rank is n or above
  logic [TILES-1:0] full_valid;

  always_comb begin
    for (int lane = 0; lane < TILES; lane++) begin
      logic [6:0] top;
      top = 7'd0;
      for (int port = 0; port < 6; port++) begin
        if (gen_enable[lane][port]) begin
          top = gen_rank[lane][7*port +: 7];
        end
      end
      full_valid[lane] = {1'b0, top} < code_length;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && follow) begin
      assert (gen_batch_valid && gen_batch_index == follow_index)
        else $error("batch %0d not followed by the next batch", follow_index - 9'd1);
    end
    if (rst_n && gen_batch_valid && !follow) begin
      assert (gen_batch_index == 9'd0)
        else $error("codeword begins at batch %0d", gen_batch_index);
    end
    if (rst_n && gen_batch_valid && !gen_batch_last) begin
      assert (gen_valid == full_valid)
        else $error("batch %0d lanes %b, expected %b", gen_batch_index, gen_valid, full_valid);
    end
  end

endmodule
