module orbg_column_store (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pipe_rst_n,
  input  logic         scan_en,
  input  logic         rank_done,
  input  logic         config_busy,
  input  logic         gen_busy,
  input  logic         gen_release,
  output logic         load_table,
  output logic [4:0]   load_group,
  input  logic [27:0]  load_position,
  output logic [1:0]   load_context,
  input  logic [1:0]   load_code,
  input  logic [127:0] load_hd,
  output logic         syndrome_valid,
  output logic [1:0]   syndrome_context,
  output logic [15:0]  syndrome_value,
  output logic         load_done,
  output logic [1:0]   load_done_context,
  output logic         test_start,
  output logic [1:0]   test_context,
  output logic         ld_valid,
  output logic [4:0]   ld_group,
  output logic [63:0]  ld_column,
  input  logic         cfg_sram_enable,
  input  logic         cfg_sram_write,
  input  logic [6:0]   cfg_sram_address,
  input  logic [63:0]  cfg_sram_wdata,
  output logic [63:0]  sram_rdata
);

  localparam int PORTS = 4;
  localparam logic [4:0] HELD_GROUP = 5'd8;

  logic [2:0]  ranked_q;
  logic [2:0]  load_seq_q;
  logic [2:0]  loaded_q;
  logic [2:0]  test_seq_q;
  logic        load_active_q;
  logic [4:0]  group_q;
  logic        gen_release_q;
  logic        test_start_q;
  logic        test_start_d1_q;
  logic [1:0]  test_context_q;
  logic        load_start;
  logic        release_seen;
  logic        issue;
  logic        test_go;

  logic        sram_access;
  logic        sram_enable_q;
  logic        sram_write_q;
  logic        rdata_load_q;
  logic [6:0]  sram_address_q [PORTS];
  logic [63:0] sram_wdata_q;
  logic [63:0] sram_out [PORTS];
  logic [63:0] rdata_q [PORTS];

  logic        b_valid_q;
  logic        b_first_q;
  logic        b_last_q;
  logic [4:0]  b_group_q;
  logic [1:0]  b_context_q;
  logic        c_valid_q;
  logic        c_first_q;
  logic        c_last_q;
  logic [4:0]  c_group_q;
  logic [1:0]  c_context_q;
  logic [6:0]  c_address_q [PORTS];
  logic        d_valid_q;
  logic        d_first_q;
  logic        d_last_q;
  logic [4:0]  d_group_q;
  logic [1:0]  d_context_q;
  logic [1:0]  d_code_q;
  logic [3:0]  d_hard_q;
  logic [15:0] column [PORTS];
  logic [15:0] syndrome_next;
  logic [15:0] syndrome_q;
  logic        done_q;
  logic [1:0]  done_context_q;

  // load start and group issue
  assign load_start = ~load_active_q & (ranked_q != load_seq_q) & ~config_busy;

  // group 8 waits until every earlier codeword has started its test and the generator releases the
  // last one, and a start in the two cycles before is not yet seen in the registered gen_release
  assign release_seen = (test_seq_q == load_seq_q) & gen_release_q & ~test_start_q & ~test_start_d1_q;
  assign issue = load_active_q & ((group_q != HELD_GROUP) | release_seen);

  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      ranked_q <= 3'd0;
      load_seq_q <= 3'd0;
      loaded_q <= 3'd0;
      load_active_q <= 1'b0;
      group_q <= 5'd31;
      gen_release_q <= 1'b0;
    end else begin
      gen_release_q <= gen_release;
      if (rank_done) begin
        ranked_q <= ranked_q + 3'd1;
      end
      if (done_q) begin
        loaded_q <= loaded_q + 3'd1;
      end
      if (load_start) begin
        load_active_q <= 1'b1;
        group_q <= 5'd31;
      end else if (issue) begin
        group_q <= group_q - 5'd1;
        if (group_q == 5'd0) begin
          load_active_q <= 1'b0;
          load_seq_q <= load_seq_q + 3'd1;
        end
      end
    end
  end

  assign load_table = load_seq_q[0];
  assign load_group = group_q;

  // test start, one codeword at a time in order
  assign test_go = (loaded_q != test_seq_q) & ~gen_busy & ~test_start_q;

  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      test_seq_q <= 3'd0;
      test_start_q <= 1'b0;
      test_start_d1_q <= 1'b0;
      test_context_q <= 2'd0;
    end else begin
      test_start_q <= test_go;
      test_start_d1_q <= test_start_q;
      if (test_go) begin
        test_seq_q <= test_seq_q + 3'd1;
        test_context_q <= test_seq_q[1:0];
      end
    end
  end

  assign test_start = test_start_q;
  assign test_context = test_context_q;

  // sram inputs
  // enable and write keep only the core reset, so that a flush never splits a read-modify-write
  assign sram_access = issue | cfg_sram_enable;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sram_enable_q <= 1'b0;
      sram_write_q <= 1'b0;
      rdata_load_q <= 1'b0;
    end else begin
      sram_enable_q <= sram_access;
      sram_write_q <= cfg_sram_write;
      rdata_load_q <= sram_enable_q & ~sram_write_q;
    end
  end

  // address and write data, loaded only for an access
  logic address_clk;
  logic wdata_clk;

  orbg_clock_gate u_address_gate (
    .clk         (core_clk),
    .enable      (sram_access),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  orbg_clock_gate u_wdata_gate (
    .clk         (core_clk),
    .enable      (cfg_sram_write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata_q <= cfg_sram_wdata;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_sram
    always_ff @(posedge address_clk) begin
      sram_address_q[port] <= load_active_q ? load_position[7 * port +: 7] : cfg_sram_address;
    end

    orbg_sram u_sram (
      .clk     (core_clk),
      .scan_en (scan_en),
      .ce      (sram_enable_q),
      .we      (sram_write_q),
      .addr    (sram_address_q[port]),
      .wdata   (sram_wdata_q),
      .rdata   (sram_out[port])
    );
  end

  // read data, loaded in the cycle after a read, since the macros keep their output otherwise
  logic rdata_clk;

  orbg_clock_gate u_rdata_gate (
    .clk         (core_clk),
    .enable      (rdata_load_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= sram_out;
  end

  assign sram_rdata = rdata_q[0];

  // load pipeline
  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      b_valid_q <= 1'b0;
      c_valid_q <= 1'b0;
      d_valid_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      b_valid_q <= issue;
      c_valid_q <= b_valid_q;
      d_valid_q <= c_valid_q;
      done_q <= d_valid_q & d_last_q;
    end
  end

  always_ff @(posedge core_clk) begin
    b_first_q <= group_q == 5'd31;
    b_last_q <= group_q == 5'd0;
    b_group_q <= group_q;
    b_context_q <= load_seq_q[1:0];
    c_first_q <= b_first_q;
    c_last_q <= b_last_q;
    c_group_q <= b_group_q;
    c_context_q <= b_context_q;
    d_first_q <= c_first_q;
    d_last_q <= c_last_q;
    d_group_q <= c_group_q;
    d_context_q <= c_context_q;
    d_code_q <= load_code;
    done_context_q <= d_context_q;
  end

  // hard decisions of the four positions, from a copy of the addresses that drives nothing else
  assign load_context = c_context_q;

  // address copy, loaded with each issued group
  logic c_address_clk;

  orbg_clock_gate u_c_address_gate (
    .clk         (core_clk),
    .enable      (b_valid_q),
    .test_enable (scan_en),
    .gated_clk   (c_address_clk)
  );

  always_ff @(posedge c_address_clk) begin
    c_address_q <= sram_address_q;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_hard
    always_ff @(posedge core_clk) begin
      d_hard_q[port] <= load_hd[c_address_q[port]];
    end
  end

  // code select and syndrome
  for (genvar port = 0; port < PORTS; port++) begin : g_column
    assign column[port] = rdata_q[port][16 * d_code_q +: 16];
  end

  always_comb begin
    syndrome_next = d_first_q ? 16'd0 : syndrome_q;
    for (int port = 0; port < PORTS; port++) begin
      syndrome_next = syndrome_next ^ ({16{d_hard_q[port]}} & column[port]);
    end
  end

  // load bus output register and syndrome, loaded only with a valid column
  logic load_clk;

  orbg_clock_gate u_load_gate (
    .clk         (core_clk),
    .enable      (d_valid_q),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    syndrome_q <= syndrome_next;
    ld_group <= d_group_q;
    ld_column <= {column[3], column[2], column[1], column[0]};
  end

  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      ld_valid <= 1'b0;
    end else begin
      ld_valid <= d_valid_q;
    end
  end

  assign syndrome_valid = done_q;
  assign syndrome_context = done_context_q;
  assign syndrome_value = syndrome_q;
  assign load_done = done_q;
  assign load_done_context = done_context_q;

endmodule
