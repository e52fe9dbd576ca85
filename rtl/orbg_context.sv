module orbg_context (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         open_valid,
  input  logic [1:0]   open_context,
  input  logic [15:0]  open_number,
  input  logic [1:0]   open_code,
  input  logic [7:0]   open_n,
  input  logic [11:0]  open_cap,
  input  logic         open_written,
  input  logic         hd_valid,
  input  logic [1:0]   hd_context,
  input  logic [7:0]   hd_bits,
  input  logic         syndrome_valid,
  input  logic [1:0]   syndrome_context,
  input  logic [15:0]  syndrome_value,
  input  logic [1:0]   load_context,
  output logic [1:0]   load_code,
  output logic [127:0] load_hd,
  input  logic [1:0]   test_context,
  output logic [11:0]  test_cap,
  output logic [7:0]   test_n,
  output logic         test_written,
  output logic [15:0]  test_syndrome,
  input  logic [1:0]   egress_context,
  output logic [127:0] egress_hd,
  output logic [1:0]   egress_code,
  output logic [15:0]  egress_number
);

  localparam int CONTEXTS = 4;

  logic [127:0] hd_q [CONTEXTS];
  logic [15:0]  number_q [CONTEXTS];
  logic [1:0]   code_q [CONTEXTS];
  logic [7:0]   n_q [CONTEXTS];
  logic [11:0]  cap_q [CONTEXTS];
  logic         written_q [CONTEXTS];
  logic [15:0]  syndrome_q [CONTEXTS];
  logic [CONTEXTS-1:0] open_clk;
  logic [CONTEXTS-1:0] hd_clk;
  logic [CONTEXTS-1:0] syndrome_clk;

  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : g_context
    // fields taken at the first beat
    orbg_clock_gate u_open_gate (
      .clk         (core_clk),
      .enable      (open_valid && open_context == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (open_clk[entry])
    );

    logic [15:0] entry_number_q;
    logic [1:0]  entry_code_q;
    logic [7:0]  entry_n_q;
    logic [11:0] entry_cap_q;
    logic        entry_written_q;

    always_ff @(posedge open_clk[entry]) begin
      entry_number_q <= open_number;
      entry_code_q <= open_code;
      entry_n_q <= open_n;
      entry_cap_q <= open_cap;
      entry_written_q <= open_written;
    end

    assign number_q[entry] = entry_number_q;
    assign code_q[entry] = entry_code_q;
    assign n_q[entry] = entry_n_q;
    assign cap_q[entry] = entry_cap_q;
    assign written_q[entry] = entry_written_q;

    // hard decisions shift in eight a beat, and beat 0 ends up at bits 7:0
    orbg_clock_gate u_hd_gate (
      .clk         (core_clk),
      .enable      (hd_valid && hd_context == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (hd_clk[entry])
    );

    logic [127:0] entry_hd_q;

    always_ff @(posedge hd_clk[entry]) begin
      entry_hd_q <= {hd_bits, entry_hd_q[127:8]};
    end

    assign hd_q[entry] = entry_hd_q;

    // syndrome from the load
    orbg_clock_gate u_syndrome_gate (
      .clk         (core_clk),
      .enable      (syndrome_valid && syndrome_context == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (syndrome_clk[entry])
    );

    logic [15:0] entry_syndrome_q;

    always_ff @(posedge syndrome_clk[entry]) begin
      entry_syndrome_q <= syndrome_value;
    end

    assign syndrome_q[entry] = entry_syndrome_q;
  end

  // read ports
  assign load_code = code_q[load_context];
  assign load_hd = hd_q[load_context];

  assign test_cap = cap_q[test_context];
  assign test_n = n_q[test_context];
  assign test_written = written_q[test_context];
  assign test_syndrome = syndrome_q[test_context];

  assign egress_hd = hd_q[egress_context];
  assign egress_code = code_q[egress_context];
  assign egress_number = number_q[egress_context];

endmodule
