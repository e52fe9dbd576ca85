module orbg_egress (
  input  logic         core_clk,
  input  logic         pipe_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         fabric_core_rst_n,
  input  logic         scan_en,
  input  logic         result_valid,
  output logic         result_ready,
  input  logic [1:0]   result_context,
  input  logic [11:0]  result_count,
  input  logic         result_abandon,
  input  logic [5:0]   result_enable,
  input  logic [41:0]  result_rank,
  output logic         egress_table,
  output logic [6:0]   egress_rank,
  input  logic [6:0]   egress_position,
  output logic [1:0]   egress_context,
  input  logic [127:0] egress_hd,
  input  logic [1:0]   egress_code,
  input  logic [15:0]  egress_number,
  output logic         egress_release,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  localparam int PORTS = 6;
  localparam int ENTRY_WIDTH = 159;
  localparam int READ_LATENCY = 2;
  localparam int FLIP_DELAY = READ_LATENCY + 1;
  localparam logic [3:0] LAST_STEP = 4'(PORTS + FLIP_DELAY - 1);

  logic         busy_q;
  logic [3:0]   step_q;
  logic         first_q;
  logic         pushing_q;
  logic [1:0]   context_q;
  logic [11:0]  count_q;
  logic         abandon_q;
  logic [5:0]   enable_q;
  logic [41:0]  rank_q;
  logic [6:0]   position_q;
  logic [FLIP_DELAY-1:0] flip_q;
  logic [127:0] hd_q;
  logic [127:0] flip_mask_q;
  logic [1:0]   code_q;
  logic [15:0]  number_q;
  logic         release_q;
  logic         accept;
  logic         reading;
  logic         fifo_full;
  logic         push;
  logic         result_clk;
  logic         hd_clk;
  logic         flip_clk;

  // result hand-over
  assign result_ready = ~busy_q;
  assign accept = result_valid & ~busy_q;
  assign reading = busy_q & (step_q < 4'(PORTS));
  assign push = pushing_q & ~fifo_full;

  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      busy_q <= 1'b0;
      step_q <= 4'd0;
      first_q <= 1'b0;
      pushing_q <= 1'b0;
    end else begin
      first_q <= accept;
      if (accept) begin
        busy_q <= 1'b1;
        step_q <= 4'd0;
      end else if (push) begin
        busy_q <= 1'b0;
        pushing_q <= 1'b0;
      end else if (busy_q & ~pushing_q) begin
        step_q <= step_q + 4'd1;
        pushing_q <= step_q == LAST_STEP;
      end
    end
  end

  // result registers, loaded at the hand-over and shifted while the ranks are read
  // The data select stays on busy_q, so result_valid reaches only the clock gate.
  // an abandoned decode returns the hard decision, whatever ranks the collector holds
  orbg_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (accept | reading),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (~busy_q) begin
      context_q <= result_context;
      count_q <= result_count;
      abandon_q <= result_abandon;
      enable_q <= result_enable & {PORTS{~result_abandon}};
      rank_q <= result_rank;
    end else begin
      enable_q <= enable_q >> 1;
      rank_q <= rank_q >> 7;
    end
  end

  // codeword s holds context s % 4 and rank table s % 2, so the table is the low context bit
  assign egress_table = context_q[0];
  assign egress_rank = rank_q[6:0];
  assign egress_context = context_q;

  // the rank table answers READ_LATENCY cycles after the rank, and the position is registered once more here
  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      flip_q <= '0;
    end else begin
      flip_q <= {flip_q[FLIP_DELAY-2:0], reading & enable_q[0]};
    end
  end

  always_ff @(posedge core_clk) begin
    position_q <= egress_position;
  end

  // context fields, taken in the cycle after the hand-over
  orbg_clock_gate u_hd_gate (
    .clk         (core_clk),
    .enable      (first_q),
    .test_enable (scan_en),
    .gated_clk   (hd_clk)
  );

  always_ff @(posedge hd_clk) begin
    hd_q <= egress_hd;
    code_q <= egress_code;
    number_q <= egress_number;
  end

  // flip one position a cycle, kept apart from the hard decision until the queue write
  // The clock runs only on the clear and on a flip, so an unused step with an unknown position adds nothing.
  orbg_clock_gate u_flip_gate (
    .clk         (core_clk),
    .enable      (first_q | flip_q[FLIP_DELAY-1]),
    .test_enable (scan_en),
    .gated_clk   (flip_clk)
  );

  always_ff @(posedge flip_clk) begin
    if (first_q) begin
      flip_mask_q <= '0;
    end else begin
      flip_mask_q <= flip_mask_q ^ (128'd1 << position_q);
    end
  end

  // release the rank table and the context once the result is queued
  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= push;
    end
  end

  assign egress_release = release_q;

  // result queue
  logic [ENTRY_WIDTH-1:0] write_entry;
  logic [ENTRY_WIDTH-1:0] read_entry;
  logic                   fabric_read_rst_n;
  logic                   entry_valid;
  logic                   entry_empty;
  logic                   entry_pop;

  assign write_entry = {number_q, code_q, abandon_q, count_q, hd_q ^ flip_mask_q};

  // either reset clears the fabric end of the queue
  assign fabric_read_rst_n = fabric_rst_n & fabric_core_rst_n;

  orbg_egress_fifo #(
    .WIDTH (ENTRY_WIDTH)
  ) u_fifo (
    .write_clk   (core_clk),
    .write_rst_n (pipe_rst_n),
    .scan_en     (scan_en),
    .write_valid (push),
    .write_data  (write_entry),
    .full        (fifo_full),
    .read_clk    (fabric_clk),
    .read_rst_n  (fabric_read_rst_n),
    .read_pop    (entry_pop),
    .read_data   (read_entry),
    .empty       (entry_empty)
  );

  // The output stage takes no entry from the edge at which either reset is taken, when the fabric end
  // still holds its old state, and the fabric end clears at the next edge.
  assign entry_valid = ~entry_empty & fabric_read_rst_n;

  // output stage
  orbg_egress_output u_output (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .entry_valid   (entry_valid),
    .entry_pop     (entry_pop),
    .entry_word    (read_entry[127:0]),
    .entry_count   (read_entry[139:128]),
    .entry_abandon (read_entry[140]),
    .entry_code    (read_entry[142:141]),
    .entry_number  (read_entry[158:143]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
