module orbg_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= '0;
      q <= '0;
    end else begin
      first_q <= d;
      q <= first_q;
    end
  end

endmodule
