module orbg_llr_buffer (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        shift,
  input  logic [39:0] shift_in,
  output logic [39:0] head
);

  localparam int STAGES = 16;

  logic              buffer_clk;
  logic [39:0]       stage_q [STAGES];

  // the ingest shifts beats in and the rank stage shifts them out, both in position order
  orbg_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int stage = 0; stage < STAGES - 1; stage++) begin
      stage_q[stage] <= stage_q[stage + 1];
    end
    stage_q[STAGES - 1] <= shift_in;
  end

  assign head = stage_q[0];

endmodule
