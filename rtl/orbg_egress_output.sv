module orbg_egress_output (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  input  logic         entry_valid,
  output logic         entry_pop,
  input  logic [127:0] entry_word,
  input  logic [11:0]  entry_count,
  input  logic         entry_abandon,
  input  logic [1:0]   entry_code,
  input  logic [15:0]  entry_number,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  logic        valid_q;
  logic [1:0]  beat_q;
  logic [63:0] beat0_q;
  logic [63:0] beat1_q;
  logic [11:0] count_q;
  logic        abandon_q;
  logic [1:0]  code_q;
  logic [15:0] number_q;
  logic [63:0] status;
  logic        beat_done;
  logic        last_done;
  logic        take;
  logic        beat_clk;

  // beat handshakes
  // A fabric reset hides the held result from the edge at which it is taken, and valid_q clears at the
  // next edge.
  assign m_axis_tvalid = valid_q & fabric_rst_n;
  assign beat_done = m_axis_tvalid & m_axis_tready;
  assign last_done = beat_done & beat_q[1];
  assign take = entry_valid & (~valid_q | last_done);
  assign entry_pop = take;

  // only the fabric reset clears the result held here, so a core reset never cuts a packet
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      valid_q <= 1'b0;
      beat_q <= 2'd0;
    end else if (take) begin
      valid_q <= 1'b1;
      beat_q <= 2'd0;
    end else if (last_done) begin
      valid_q <= 1'b0;
      beat_q <= 2'd0;
    end else if (beat_done) begin
      beat_q <= beat_q + 2'd1;
    end
  end

  // status beat
  assign status = {16'd0, number_q, 10'd0, code_q, 3'd0, abandon_q, 4'd0, count_q};

  // beats shift down towards the port register
  orbg_clock_gate u_beat_gate (
    .clk         (fabric_clk),
    .enable      (take | beat_done),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (take) begin
      beat0_q <= entry_word[63:0];
      beat1_q <= entry_word[127:64];
      count_q <= entry_count;
      abandon_q <= entry_abandon;
      code_q <= entry_code;
      number_q <= entry_number;
    end else begin
      beat0_q <= beat1_q;
      beat1_q <= status;
    end
  end

  assign m_axis_tdata = beat0_q;
  assign m_axis_tlast = beat_q[1];

endmodule
