module orbg_ingress_framer (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        fabric_core_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [3:0]  fifo_level,
  output logic        fifo_write,
  output logic [81:0] fifo_word
);

  logic        in_reset;
  logic        ready_q;
  logic        beat_valid_q;
  logic        beat_ready_q;
  logic [63:0] beat_data_q;
  logic        beat_user_q;
  logic        beat_last_q;
  logic        accepted;
  logic        inside_q;
  logic        inside_next;
  logic        dropping_q;
  logic [15:0] number_q;
  logic [4:0]  claimed;

  // Both resets come from registers that take an assertion at a fabric edge, so tready moves only at
  // fabric edges and the partner and the input register below see the same handshake at every edge.
  // tready falls just after the edge that takes the assertion, and a beat taken at that edge belongs to
  // the cut packet. ready_q and every register below clear at the next edge.
  assign in_reset = ~fabric_rst_n | ~fabric_core_rst_n;
  assign s_axis_tready = ready_q & ~in_reset;

  // input register
  always_ff @(posedge fabric_clk) begin
    beat_valid_q <= s_axis_tvalid;
    beat_ready_q <= s_axis_tready;
    beat_data_q <= s_axis_tdata;
    beat_user_q <= s_axis_tuser;
    beat_last_q <= s_axis_tlast;
  end

  assign accepted = beat_valid_q & beat_ready_q;

  // tready counts a beat for every cycle in which it is high, which keeps the FIFO from overflowing
  assign claimed = {1'b0, fifo_level} + {4'd0, fifo_write} + {4'd0, s_axis_tready};

  always_ff @(posedge fabric_clk) begin
    if (in_reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= claimed <= 5'd7;
    end
  end

  // packet tracking
  // a beat taken in the cycle a core reset begins still counts, so the rest of its packet is dropped
  assign inside_next = accepted ? ~beat_last_q : inside_q;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      inside_q <= 1'b0;
      dropping_q <= 1'b0;
    end else begin
      inside_q <= inside_next;
      dropping_q <= inside_next & (dropping_q | ~fabric_core_rst_n);
    end
  end

  // codeword number
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      number_q <= 16'd0;
    end else if (accepted && !inside_q && !beat_user_q) begin
      number_q <= number_q + 16'd1;
    end
  end

  assign fifo_write = accepted & ~dropping_q & ~in_reset;
  assign fifo_word = {beat_last_q, beat_user_q, number_q, beat_data_q};

endmodule
