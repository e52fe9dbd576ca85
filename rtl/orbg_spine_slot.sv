module orbg_spine_slot (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       pattern_valid,
  input  logic [1:0][5:0]  pattern_enable,
  input  logic [1:0][41:0] pattern_rank,
  input  logic [15:0]      pattern_syndrome,
  input  logic             load_valid,
  input  logic [4:0]       load_group,
  input  logic [63:0]      load_column,
  input  logic [1:0]       tile_hit,
  output logic [1:0]       pt_valid,
  output logic [1:0][5:0]  pt_enable,
  output logic [1:0][41:0] pt_rank,
  output logic [1:0][15:0] pt_syndrome,
  output logic             ld_valid,
  output logic [4:0]       ld_group,
  output logic [63:0]      ld_column,
  output logic [1:0]       hit
);

  // valids and hits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pt_valid <= 2'b00;
      ld_valid <= 1'b0;
      hit <= 2'b00;
    end else begin
      pt_valid <= pattern_valid;
      ld_valid <= load_valid;
      hit <= tile_hit;
    end
  end

  // patterns, loaded only with a valid pattern for either tile
  // A tile reads its pattern only under pt_valid, so the bus holds the last pattern in between.
  logic pattern_clk;

  orbg_clock_gate u_pattern_gate (
    .clk         (core_clk),
    .enable      (|pattern_valid),
    .test_enable (scan_en),
    .gated_clk   (pattern_clk)
  );

  // the syndrome is held once for each tile, so the north and south pins get their own driver
  always_ff @(posedge pattern_clk) begin
    pt_enable <= pattern_enable;
    pt_rank <= pattern_rank;
    pt_syndrome <= {2{pattern_syndrome}};
  end

  // load bus, one copy for both tiles, loaded only with a valid column
  logic load_clk;

  orbg_clock_gate u_load_gate (
    .clk         (core_clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    ld_group <= load_group;
    ld_column <= load_column;
  end

endmodule
