module orbg_ingress (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        fabric_core_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        core_clk,
  input  logic        pipe_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  active_code,
  input  logic [11:0] active_cap,
  input  logic [7:0]  active_n,
  input  logic        active_written,
  input  logic        config_busy,
  input  logic        column_ready,
  output logic        control_write,
  output logic [1:0]  control_code,
  output logic [11:0] control_cap,
  output logic        column_valid,
  output logic        column_first,
  output logic        column_last,
  output logic [1:0]  column_code,
  output logic [7:0]  column_n,
  output logic [4:0]  column_group,
  output logic [63:0] column_data,
  input  logic        rank_done,
  input  logic        load_done,
  input  logic        egress_release,
  output logic        open_valid,
  output logic [1:0]  open_context,
  output logic [15:0] open_number,
  output logic [1:0]  open_code,
  output logic [7:0]  open_n,
  output logic [11:0] open_cap,
  output logic        open_written,
  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_commit,
  output logic [3:0]  beat_index,
  output logic [7:0]  beat_n,
  output logic [1:0]  beat_context,
  output logic [47:0] beat_llr
);

  logic        fifo_write;
  logic [81:0] fifo_word;
  logic [3:0]  fifo_level;
  logic        head_valid;
  logic [81:0] head_word;
  logic        pop;

  orbg_ingress_framer u_framer (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .fabric_core_rst_n (fabric_core_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .fifo_level        (fifo_level),
    .fifo_write        (fifo_write),
    .fifo_word         (fifo_word)
  );

  orbg_ingress_fifo #(
    .WIDTH (82)
  ) u_fifo (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .fabric_core_rst_n (fabric_core_rst_n),
    .scan_en           (scan_en),
    .write             (fifo_write),
    .write_word        (fifo_word),
    .level             (fifo_level),
    .core_clk          (core_clk),
    .pipe_rst_n        (pipe_rst_n),
    .head_valid        (head_valid),
    .head_word         (head_word),
    .pop               (pop)
  );

  orbg_parser u_parser (
    .core_clk       (core_clk),
    .pipe_rst_n     (pipe_rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .pop            (pop),
    .active_code    (active_code),
    .active_cap     (active_cap),
    .active_n       (active_n),
    .active_written (active_written),
    .config_busy    (config_busy),
    .column_ready   (column_ready),
    .control_write  (control_write),
    .control_code   (control_code),
    .control_cap    (control_cap),
    .column_valid   (column_valid),
    .column_first   (column_first),
    .column_last    (column_last),
    .column_code    (column_code),
    .column_n       (column_n),
    .column_group   (column_group),
    .column_data    (column_data),
    .rank_done      (rank_done),
    .load_done      (load_done),
    .egress_release (egress_release),
    .open_valid     (open_valid),
    .open_context   (open_context),
    .open_number    (open_number),
    .open_code      (open_code),
    .open_n         (open_n),
    .open_cap       (open_cap),
    .open_written   (open_written),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_commit    (beat_commit),
    .beat_index     (beat_index),
    .beat_n         (beat_n),
    .beat_context   (beat_context),
    .beat_llr       (beat_llr)
  );

endmodule
