module orbg_tile (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ld_valid,
  input  logic [4:0]  ld_group,
  input  logic [63:0] ld_column,
  input  logic        pt_valid,
  input  logic [5:0]  pt_enable,
  input  logic [41:0] pt_rank,
  input  logic [15:0] pt_syndrome,
  output logic        hit,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  localparam int PORTS = 6;
  localparam int GROUPS = 32;

  // load register
  logic        ld_valid_q;
  logic [4:0]  ld_group_q;
  logic [63:0] ld_column_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ld_valid_q <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
    end
  end

  // the load bus is taken only with a load, so that the entries' inputs hold between loads
  logic load_clk;

  orbg_clock_gate u_load_gate (
    .clk         (core_clk),
    .enable      (ld_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    ld_group_q <= ld_group;
    ld_column_q <= ld_column;
  end

  // register file, one clock gate per group of four entries
  logic [GROUPS-1:0]  group_enable;
  logic [GROUPS-1:0]  group_clk;
  logic [127:0][15:0] entry;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_enable[g] = ld_valid_q & (ld_group_q == 5'(g));

    orbg_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    logic [63:0] group_entry;

    always_ff @(posedge group_clk[g]) begin
      group_entry <= ld_column_q;
    end

    assign entry[4*g+3:4*g] = group_entry;
  end

  // pattern register with the rank predecoded to one-hot fields
  logic                       pt_valid_q;
  logic [15:0]                syndrome_q;
  logic [PORTS-1:0][7:0]      high_select_d;
  logic [PORTS-1:0][15:0]     low_select_d;
  logic [PORTS-1:0][7:0]      high_select_q;
  logic [PORTS-1:0][15:0]     low_select_q;

  // a disabled port gets no high select, so its column reads as zero
  for (genvar j = 0; j < PORTS; j++) begin : g_decode
    assign high_select_d[j] = pt_enable[j] ? (8'd1 << pt_rank[7*j+4 +: 3]) : 8'd0;
    assign low_select_d[j] = 16'd1 << pt_rank[7*j +: 4];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pt_valid_q <= 1'b0;
    end else begin
      pt_valid_q <= pt_valid;
    end
  end

  // the pattern is taken only with a valid pattern, so that the read multiplexers hold between batches
  logic pattern_clk;

  orbg_clock_gate u_pattern_gate (
    .clk         (core_clk),
    .enable      (pt_valid),
    .test_enable (scan_en),
    .gated_clk   (pattern_clk)
  );

  always_ff @(posedge pattern_clk) begin
    syndrome_q <= pt_syndrome;
    high_select_q <= high_select_d;
    low_select_q <= low_select_d;
  end

  // read ports
  logic [PORTS-1:0][15:0] column_d;
  logic [PORTS-1:0][15:0] column_q;
  logic                   pt_valid_q2;
  logic [15:0]            syndrome_q2;

  for (genvar j = 0; j < PORTS; j++) begin : g_port
    orbg_tile_read_port u_read_port (
      .entry       (entry),
      .high_select (high_select_q[j]),
      .low_select  (low_select_q[j]),
      .column      (column_d[j])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pt_valid_q2 <= 1'b0;
    end else begin
      pt_valid_q2 <= pt_valid_q;
    end
  end

  logic column_clk;

  orbg_clock_gate u_column_gate (
    .clk         (core_clk),
    .enable      (pt_valid_q),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_q <= column_d;
    syndrome_q2 <= syndrome_q;
  end

  // syndrome check
  logic [15:0] residue;

  always_comb begin
    residue = syndrome_q2;
    for (int j = 0; j < PORTS; j++) begin
      residue = residue ^ column_q[j];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= pt_valid_q2 & (residue == 16'd0);
    end
  end

  // the flow stitches the scan chains
  assign scan_out = 3'b000;

endmodule
