module orbg_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic d,
  input  logic test_mode,
  output logic rst_n
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= d;
      second_q <= first_q;
    end
  end

  // test mode holds the reset released, because these flops are on no scan chain
  assign rst_n = test_mode | second_q;

endmodule
