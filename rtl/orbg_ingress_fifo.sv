module orbg_ingress_fifo #(
  parameter int WIDTH = 82
) (
  input  logic             fabric_clk,
  input  logic             fabric_rst_n,
  input  logic             fabric_core_rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_word,
  output logic [3:0]       level,
  input  logic             core_clk,
  input  logic             pipe_rst_n,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  input  logic             pop
);

  localparam int DEPTH = 8;

  logic             write_rst_n;
  logic [3:0]       write_binary_q;
  logic [3:0]       write_binary_next;
  logic [3:0]       write_gray_q;
  logic [3:0]       read_gray_fabric;
  logic [3:0]       read_binary_fabric;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [3:0]       read_binary_q;
  logic [3:0]       read_binary_next;
  logic [3:0]       read_gray_q;
  logic [3:0]       write_gray_core;
  logic             empty;
  logic             load_head;
  logic             head_valid_q;
  logic             head_clk;
  logic [WIDTH-1:0] head_word_q;

  // write side, cleared by either reset
  assign write_rst_n = fabric_rst_n & fabric_core_rst_n;
  assign write_binary_next = write_binary_q + 4'd1;

  always_ff @(posedge fabric_clk) begin
    if (!write_rst_n) begin
      write_binary_q <= 4'd0;
      write_gray_q <= 4'd0;
    end else if (write) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  orbg_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk   (fabric_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_fabric)
  );

  assign read_binary_fabric[3] = read_gray_fabric[3];
  assign read_binary_fabric[2] = read_binary_fabric[3] ^ read_gray_fabric[2];
  assign read_binary_fabric[1] = read_binary_fabric[2] ^ read_gray_fabric[1];
  assign read_binary_fabric[0] = read_binary_fabric[1] ^ read_gray_fabric[0];
  assign level = write_binary_q - read_binary_fabric;

  // storage, one gated clock per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    orbg_clock_gate u_gate (
      .clk         (fabric_clk),
      .enable      (write && (write_binary_q[2:0] == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] word_q;

    always_ff @(posedge entry_clk[entry]) begin
      word_q <= write_word;
    end

    assign entry_q[entry] = word_q;
  end

  // read side, cleared by the core reset and by the flush
  assign read_binary_next = read_binary_q + 4'd1;

  orbg_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk   (core_clk),
    .rst_n (pipe_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_core)
  );

  assign empty = read_gray_q == write_gray_core;
  assign load_head = ~empty & (~head_valid_q | pop);

  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      read_binary_q <= 4'd0;
      read_gray_q <= 4'd0;
      head_valid_q <= 1'b0;
    end else begin
      if (load_head) begin
        read_binary_q <= read_binary_next;
        read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
      end
      head_valid_q <= load_head | (head_valid_q & ~pop);
    end
  end

  // the entry is stable here, because the synchronized write pointer only shows it after its write
  orbg_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word_q <= entry_q[read_binary_q[2:0]];
  end

  assign head_valid = head_valid_q;
  assign head_word = head_word_q;

endmodule
