module orbg_gen_expander
  import orbg_gen_sequence_pkg::*;
#(
  parameter int TILES = 16,
  parameter int SLOTS = 10
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          load,
  input  logic [SLOTS-1:0][SLOT_W-1:0]  load_window,
  input  logic                          load_table_carry,
  input  logic [CARRY_W-1:0]            table_carry,
  input  logic                          issue,
  input  logic [11:0]                   remaining,
  input  logic [7:0]                    code_length,
  output logic [TILES-1:0]              lane_valid,
  output logic [TILES-1:0][5:0]         lane_enable,
  output logic [TILES-1:0][41:0]        lane_rank
);

  // runs of the batch in the lane stage and the run that reaches lane 0 from before
  logic [SLOTS-1:0][SLOT_W-1:0] window;
  logic [CARRY_W-1:0]           carry;
  logic [CARRY_W-1:0]           next_carry;

  always_ff @(posedge core_clk) begin
    if (load) begin
      window <= load_window;
      carry <= load_table_carry ? table_carry : next_carry;
    end
  end

  // each run as {class, prefix, low - lane, high + lane} so that a lane only adds its own index
  logic [SLOTS-1:0][CARRY_W-1:0] run;
  logic [SLOTS-1:0][4:0]         first_lane;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_run
    logic [RUN_W-1:0] desc;
    assign desc = window[slot][SLOT_W-1:5];
    assign first_lane[slot] = window[slot][4:0];
    assign run[slot] = {desc, run_low(desc) - {1'b0, first_lane[slot]}, desc[5:0] + {1'b0, first_lane[slot]}};
  end

  logic [TILES-1:0][CARRY_W-1:0] lane_run;

  for (genvar lane = 0; lane < TILES; lane++) begin : g_lane
    localparam int CANDIDATES = (lane + 1 < SLOTS) ? lane + 1 : SLOTS;

    // the last run that starts at or before this lane, or the carried run
    logic [CANDIDATES:0] started;
    logic [CARRY_W-1:0]  chosen;

    always_comb begin
      started[CANDIDATES] = 1'b0;
      for (int slot = 0; slot < CANDIDATES; slot++) begin
        started[slot] = first_lane[slot] <= 5'(lane);
      end
      chosen = started[0] ? '0 : carry;
      for (int slot = 0; slot < CANDIDATES; slot++) begin
        if (started[slot] && !started[slot + 1]) begin
          chosen = chosen | run[slot];
        end
      end
    end

    assign lane_run[lane] = chosen;

    // pattern of the lane
    logic [2:0] weight_class;
    logic [5:0] low;
    logic [5:0] high;
    logic [2:0] flips;
    logic [5:0][6:0] rank;

    assign weight_class = chosen[CARRY_W-1:CARRY_W-3];
    assign low = chosen[11:6] + 6'(lane);
    assign high = chosen[5:0] - 6'(lane);
    assign flips = ((weight_class == KIND_PAIR) && (low == 6'h3f)) ? 3'd1 : weight_class;

    always_comb begin
      rank[0] = {3'd0, chosen[32:29]};
      rank[1] = {3'd0, chosen[28:25]};
      rank[2] = {3'd0, chosen[24:21]};
      rank[3] = {4'd0, chosen[20:18]};
      rank[4] = 7'd0;
      rank[5] = 7'd0;
      for (int port = 0; port < 6; port++) begin
        if ((3'(port) + 3'd2 == flips) && (flips >= 3'd2)) begin
          rank[port] = {1'b0, low};
        end
        if ((3'(port) + 3'd1 == flips)) begin
          rank[port] = {1'b0, high};
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= issue && (remaining > 12'(lane)) && ({2'd0, high} < code_length);
      end
    end

    always_ff @(posedge core_clk) begin
      for (int port = 0; port < 6; port++) begin
        lane_enable[lane][port] <= 3'(port) < flips;
      end
      lane_rank[lane] <= rank;
    end
  end

  // the run on the last lane carries into the next batch
  assign next_carry = {lane_run[TILES-1][CARRY_W-1:12], lane_run[TILES-1][11:6] + 6'(TILES), lane_run[TILES-1][5:0] - 6'(TILES)};

endmodule
