module orbg_config (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pipe_rst_n,
  input  logic        scan_en,
  input  logic        control_write,
  input  logic [1:0]  control_code,
  input  logic [11:0] control_cap,
  input  logic        column_valid,
  input  logic        column_first,
  input  logic        column_last,
  input  logic [1:0]  column_code,
  input  logic [7:0]  column_n,
  input  logic [4:0]  column_group,
  input  logic [63:0] column_data,
  output logic [1:0]  active_code,
  output logic [11:0] active_cap,
  output logic [7:0]  active_n,
  output logic        active_written,
  output logic        config_busy,
  output logic        column_ready,
  output logic        cfg_sram_enable,
  output logic        cfg_sram_write,
  output logic [6:0]  cfg_sram_address,
  output logic [63:0] cfg_sram_wdata,
  input  logic [63:0] sram_rdata
);

  logic [1:0]  code_q;
  logic [11:0] cap_q;
  logic [7:0]  n_q [4];
  logic [3:0]  written_q;
  logic        busy_q;
  logic        stop_q;
  logic [1:0]  phase_q;
  logic [1:0]  index_q;
  logic [63:0] columns_q;
  logic [4:0]  group_q;
  logic [1:0]  target_q;
  logic [7:0]  target_n_q;
  logic        finish_q;
  logic        last_write_q;
  logic        flush;
  logic        flush_q;
  logic        column_take;
  logic        control_take;
  logic        read_phase;
  logic        write_phase;
  logic        cancel;
  logic        done;
  logic [15:0] column;
  logic        register_clk;

  // the flush is taken a cycle late to keep the reset tree out of the decode, so a packet that ends in
  // the first cycle of a flush still counts, and a read issued in that cycle still gets its write
  assign flush = ~pipe_rst_n;

  always_ff @(posedge core_clk) begin
    flush_q <= flush;
  end

  assign column_take = column_valid & ~flush_q;
  assign control_take = control_write & ~flush_q;

  // read-modify-write engine
  // phase 0 reads and phase 3 writes the merged word
  // once the read is issued, the write always follows

  assign read_phase = busy_q & (phase_q == 2'd0);
  assign write_phase = busy_q & (phase_q == 2'd3);
  assign cancel = read_phase & (flush_q | stop_q);
  assign done = write_phase & ((index_q == 2'd3) | stop_q | flush_q);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_q <= 1'b0;
      stop_q <= 1'b0;
      phase_q <= 2'd0;
      index_q <= 2'd0;
    end else if (column_take) begin
      busy_q <= 1'b1;
      stop_q <= 1'b0;
      phase_q <= 2'd0;
      index_q <= 2'd0;
    end else if (cancel || done) begin
      busy_q <= 1'b0;
      stop_q <= 1'b0;
    end else if (busy_q) begin
      phase_q <= phase_q + 2'd1;
      if (write_phase) begin
        index_q <= index_q + 2'd1;
      end
      if (flush_q) begin
        stop_q <= 1'b1;
      end
    end
  end

  // Packet fields, control registers and code registers change only on a reset, a control packet, a
  // column beat or the end of a column write, so they share one gated clock.
  orbg_clock_gate u_register_gate (
    .clk         (core_clk),
    .enable      (~core_rst_n | control_take | column_take | done),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (column_take) begin
      columns_q <= column_data;
      group_q <= column_group;
      target_q <= column_code;
      target_n_q <= column_n;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      finish_q <= 1'b0;
    end else if (column_take) begin
      finish_q <= column_last;
    end else if (done) begin
      finish_q <= 1'b0;
    end
  end

  always_comb begin
    case (index_q)
      2'd0: column = columns_q[15:0];
      2'd1: column = columns_q[31:16];
      2'd2: column = columns_q[47:32];
      default: column = columns_q[63:48];
    endcase
  end

  always_comb begin
    cfg_sram_wdata = sram_rdata;
    case (target_q)
      2'd0: cfg_sram_wdata[15:0] = column;
      2'd1: cfg_sram_wdata[31:16] = column;
      2'd2: cfg_sram_wdata[47:32] = column;
      default: cfg_sram_wdata[63:48] = column;
    endcase
  end

  assign cfg_sram_enable = (read_phase & ~cancel) | write_phase;
  assign cfg_sram_write = write_phase;
  assign cfg_sram_address = {group_q, index_q};
  assign config_busy = busy_q;

  // The engine takes the next column in the cycle of its last write, since column_take restarts it
  // ahead of done, so a column beat takes four read-modify-writes of four cycles. last_write_q is high
  // in the cycle of the fourth write: the cycle before, the engine is busy in phase 2 of column index 3,
  // and no beat can be taken then.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_write_q <= 1'b0;
    end else begin
      last_write_q <= busy_q & (phase_q == 2'd2) & (index_q == 2'd3);
    end
  end

  assign column_ready = ~busy_q | last_write_q;

  // control registers
  always_ff @(posedge register_clk) begin
    if (!core_rst_n) begin
      code_q <= 2'd0;
      cap_q <= 12'd3072;
    end else if (control_take) begin
      code_q <= control_code;
      cap_q <= control_cap;
    end
  end

  // code registers
  // written is cleared before the first column of a packet changes, and set only after its last one
  for (genvar code = 0; code < 4; code++) begin : g_code
    always_ff @(posedge register_clk) begin
      if (!core_rst_n) begin
        n_q[code] <= 8'd128;
        written_q[code] <= 1'b0;
      end else if (column_take && column_first && column_code == 2'(code)) begin
        written_q[code] <= 1'b0;
      end else if (done && finish_q && !stop_q && !flush_q && index_q == 2'd3 && target_q == 2'(code)) begin
        n_q[code] <= target_n_q;
        written_q[code] <= 1'b1;
      end
    end
  end

  assign active_code = code_q;
  assign active_cap = cap_q;
  assign active_n = n_q[code_q];
  assign active_written = written_q[code_q];

endmodule
