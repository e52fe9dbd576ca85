module orbg_reset_sync #(
  // 1: the output is cleared at once with the first flop. 0: the second flop takes the assertion at a
  // clock edge, so every register that the output clears takes it at the same edge after that one.
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic d,
  input  logic test_mode,
  output logic rst_n
);

  logic first_q;
  logic second_q;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge async_rst_n) begin
      if (!async_rst_n) begin
        first_q <= 1'b0;
        second_q <= 1'b0;
      end else begin
        first_q <= d;
        second_q <= first_q;
      end
    end
  end else begin : g_edge
    always_ff @(posedge clk or negedge async_rst_n) begin
      if (!async_rst_n) begin
        first_q <= 1'b0;
      end else begin
        first_q <= d;
      end
    end

    always_ff @(posedge clk) begin
      second_q <= first_q;
    end
  end

  // test mode holds the reset released, because the flops with an asynchronous clear are on no scan chain
  assign rst_n = test_mode | second_q;

endmodule
