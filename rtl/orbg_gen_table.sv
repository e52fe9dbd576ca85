module orbg_gen_table
  import orbg_gen_sequence_pkg::*;
#(
  parameter int TILES = 16,
  parameter int BATCHES = 192
) (
  input  logic [8:0]                     batch,
  input  logic [8:0]                     ahead,
  output logic [TILES-1:0][5:0]          enable,
  output logic [TILES-1:0][6*RANK_W-1:0] rank,
  output logic [TILES-1:0][RANK_W-1:0]   ahead_largest
);

  typedef logic [511:0] column_t;
  typedef column_t lane_columns_t [PATTERN_W];

  // every bit of one lane's pattern as a column over the batches
  // Synthesis then builds each output bit as a small function of the batch number. Read as one wide
  // table of patterns, the lanes were built in banks with about half as much area again.
  function automatic lane_columns_t lane_columns(input int lane);
    lane_columns_t columns;
    column_t column;
    pattern_t pattern;
    for (int position = 0; position < PATTERN_W; position++) begin
      columns[position] = '0;
    end
    for (int index = 0; index < BATCHES; index++) begin
      pattern = SEQUENCE[index * TILES + lane];
      for (int position = 0; position < PATTERN_W; position++) begin
        column = columns[position];
        column[index] = pattern[position];
        columns[position] = column;
      end
    end
    return columns;
  endfunction

  for (genvar lane = 0; lane < TILES; lane++) begin : g_lane
    localparam lane_columns_t COLUMNS = lane_columns(lane);

    for (genvar position = 0; position < 6 * RANK_W; position++) begin : g_rank
      assign rank[lane][position] = COLUMNS[position][batch];
    end

    for (genvar port = 0; port < 6; port++) begin : g_enable
      assign enable[lane][port] = COLUMNS[6 * RANK_W + port][batch];
    end

    // largest rank one batch early, for the lane enable
    for (genvar position = 0; position < RANK_W; position++) begin : g_largest
      assign ahead_largest[lane][position] = COLUMNS[6 * RANK_W + 6 + position][ahead];
    end
  end

endmodule
