module orbg_rank_table (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic        write_table,
  input  logic [3:0]  write_group,
  input  logic [55:0] write_rank,
  input  logic        load_table,
  input  logic [4:0]  load_group,
  output logic [27:0] load_position,
  input  logic        egress_table,
  input  logic [6:0]  egress_rank,
  output logic [6:0]  egress_position
);

  localparam int TABLES = 2;
  localparam int ENTRIES = 128;
  localparam int PORTS = 8;

  logic [15:0]        rank_high [PORTS];
  logic [7:0]         rank_low [PORTS];
  logic [ENTRIES-1:0] port_hit [PORTS];
  logic [ENTRIES-1:0] entry_hit;
  logic [2:0]         entry_port [ENTRIES];
  logic [6:0]         entry_q [TABLES][ENTRIES];
  logic               egress_table_q;
  logic [6:0]         egress_rank_q;

  // rank decode, split 4 + 3 bits
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    for (genvar high = 0; high < 16; high++) begin : g_high
      assign rank_high[port][high] = write_rank[7 * port + 3 +: 4] == 4'(high);
    end
    for (genvar low = 0; low < 8; low++) begin : g_low
      assign rank_low[port][low] = write_rank[7 * port +: 3] == 3'(low);
    end
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      assign port_hit[port][entry] = rank_high[port][entry / 8] & rank_low[port][entry % 8];
    end
  end

  // ranks of one group are distinct, so at most one port hits an entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_comb begin
      entry_hit[entry] = 1'b0;
      entry_port[entry] = 3'd0;
      for (int port = 0; port < PORTS; port++) begin
        entry_hit[entry] = entry_hit[entry] | port_hit[port][entry];
        entry_port[entry] = entry_port[entry] | ({3{port_hit[port][entry]}} & 3'(port));
      end
    end

    for (genvar table_id = 0; table_id < TABLES; table_id++) begin : g_table
      logic       entry_clk;
      logic [6:0] position_q;

      orbg_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (write_valid && write_table == 1'(table_id) && entry_hit[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        position_q <= {write_group, entry_port[entry]};
      end

      assign entry_q[table_id][entry] = position_q;
    end
  end

  // load ports, port i reads rank 4g + i
  for (genvar port = 0; port < 4; port++) begin : g_load
    assign load_position[7 * port +: 7] = entry_q[load_table][{load_group, 2'(port)}];
  end

  // egress port, registered at both ends because the egress sits at the far end of the spine
  always_ff @(posedge core_clk) begin
    egress_table_q <= egress_table;
    egress_rank_q <= egress_rank;
    egress_position <= entry_q[egress_table_q][egress_rank_q];
  end

endmodule
