module orbg_generator
  import orbg_gen_sequence_pkg::*;
#(
  parameter int TILES = 16
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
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

  localparam int SLOTS = window_slots(TILES);
  localparam int BATCHES = table_batches(TILES);
  localparam int WRITES = 6;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    WAIT,
    REPLAY_RUN,
    REPLAY_HOLD
  } state_t;

  state_t state;

  logic [1:0]  context_id;
  logic [7:0]  code_length;
  logic [8:0]  batch;
  logic [11:0] remaining;
  logic [5:0]  next_base;
  logic [8:0]  replay_target;
  logic        popped;
  logic        from_queue;
  logic        from_queue_covered;

  // run supply
  logic                               restart;
  logic [2:0]                         write_count;
  logic [WRITES-1:0][RUN_W+5:0]       write_runs;
  logic                               stream_done;
  logic                               take;
  logic [SLOTS-1:0][SLOT_W-1:0]       queue_window;
  logic                               covered;
  logic [5:0]                         queue_free;

  orbg_gen_stepper #(
    .TILES(TILES),
    .WRITES(WRITES)
  ) u_stepper (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .restart(restart),
    .queue_free(queue_free),
    .write_count(write_count),
    .write_runs(write_runs),
    .done(stream_done)
  );

  orbg_gen_queue #(
    .TILES(TILES),
    .SLOTS(SLOTS),
    .WRITES(WRITES)
  ) u_queue (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .clear(restart),
    .write_count(write_count),
    .write_runs(write_runs),
    .stream_done(stream_done),
    .base(next_base),
    .take(take),
    .window(queue_window),
    .covered(covered),
    .free(queue_free)
  );

  // next batch: table frame or queue window
  logic [8:0]                   load_batch;
  logic [4:0]                   table_index;
  logic [SLOTS-1:0][SLOT_W-1:0] table_window;
  logic [CARRY_W-1:0]           table_carry;
  logic                         load_from_table;
  logic                         load;
  logic                         issue;
  logic                         advance;
  logic                         last_batch;

  orbg_gen_table #(
    .TILES(TILES),
    .SLOTS(SLOTS),
    .BATCHES(BATCHES)
  ) u_table (
    .batch(table_index),
    .window(table_window),
    .carry(table_carry)
  );

  assign last_batch = remaining <= 12'(TILES);
  assign issue = (state == RUN) && !halt;
  assign advance = (state == RUN && !halt && !last_batch) || (state == REPLAY_RUN && batch != replay_target);

  // a replay of a table batch jumps straight to it; later batches are run again from batch 0
  always_comb begin
    if (state == IDLE) begin
      load_batch = 9'd0;
    end else if (state == WAIT) begin
      load_batch = (replay_batch < 9'(BATCHES)) ? replay_batch : 9'd0;
    end else begin
      load_batch = batch + 9'd1;
    end
  end

  assign table_index = 5'(load_batch);
  assign load_from_table = load_batch < 9'(BATCHES);
  assign load = (state == IDLE) || (state == WAIT && replay_request) || advance;
  assign take = advance && !load_from_table;

  orbg_gen_expander #(
    .TILES(TILES),
    .SLOTS(SLOTS)
  ) u_expander (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .load(load),
    .load_window(load_from_table ? table_window : queue_window),
    .load_table_carry(load_from_table),
    .table_carry(table_carry),
    .issue(issue),
    .remaining(remaining),
    .code_length(code_length),
    .lane_valid(gen_valid),
    .lane_enable(gen_enable),
    .lane_rank(gen_rank)
  );

  // a stepper restart is needed only after queue runs were used
  assign restart = popped && ((state == WAIT && codeword_done) || (state == WAIT && replay_request && replay_batch >= 9'(BATCHES)));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      popped <= 1'b0;
      gen_release <= 1'b1;
    end else begin
      if (take) begin
        popped <= 1'b1;
      end
      if (restart) begin
        popped <= 1'b0;
      end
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
            state <= REPLAY_RUN;
          end
        end
        REPLAY_RUN: begin
          if (batch == replay_target) begin
            state <= REPLAY_HOLD;
          end
        end
        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  // batch counters
  always_ff @(posedge core_clk) begin
    if (state == IDLE) begin
      batch <= 9'd0;
      next_base <= 6'(TILES);
      remaining <= test_cap;
    end else if (state == WAIT && replay_request) begin
      batch <= load_batch;
      next_base <= 6'((32'(load_batch) + 1) * TILES);
      replay_target <= replay_batch;
    end else if (advance) begin
      batch <= batch + 9'd1;
      next_base <= next_base + 6'(TILES);
      remaining <= remaining - 12'(TILES);
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      from_queue <= !load_from_table;
      from_queue_covered <= covered;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == IDLE && test_start) begin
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

  // every batch of a running codeword up to the cap gets all its runs
  always_ff @(posedge core_clk) begin
    if (rst_n && (state == RUN || state == REPLAY_RUN) && from_queue) begin
      assert (from_queue_covered)
        else $error("batch %0d issued without all of its runs", batch);
    end
  end

endmodule
