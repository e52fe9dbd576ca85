module orbg_egress_fifo #(
  parameter int WIDTH = 159
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             scan_en,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_pop,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int DEPTH = 4;
  localparam int INDEX = 2;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [DEPTH-1:0]            entry_clk;
  logic [INDEX:0]              write_pointer;
  logic [INDEX:0]              write_pointer_next;
  logic [INDEX:0]              write_gray;
  logic [INDEX:0]              write_gray_sync;
  logic                        write_enable;
  logic [INDEX:0]              read_pointer;
  logic [INDEX:0]              read_pointer_next;
  logic [INDEX:0]              read_gray;
  logic [INDEX:0]              read_gray_sync;
  logic                        read_enable;

  // write side

  assign full = (write_gray == {~read_gray_sync[INDEX:INDEX-1], read_gray_sync[INDEX-2:0]});
  assign write_enable = write_valid & ~full;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // storage, one gated clock per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    orbg_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && write_pointer[INDEX-1:0] == INDEX'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      storage[entry] <= write_data;
    end
  end

  orbg_sync #(
    .WIDTH (INDEX + 1)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // read side
  assign empty = (read_gray == write_gray_sync);
  assign read_enable = read_pop & ~empty;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // the entry at the read pointer is stable from the moment its write pointer value is seen here
  assign read_data = storage[read_pointer[INDEX-1:0]];

  orbg_sync #(
    .WIDTH (INDEX + 1)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

endmodule
