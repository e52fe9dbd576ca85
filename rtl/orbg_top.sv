module orbg_top #(
  parameter int TILES = 16,
  localparam int TILE_CHAINS = 3,
  localparam int TOP_CORE_CHAINS = 16,
  localparam int TOP_FABRIC_CHAINS = 1,
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CORE_CHAINS + TOP_FABRIC_CHAINS
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,
  input  logic [63:0]            s_axis_tdata,
  input  logic                   s_axis_tuser,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLOTS = TILES / 2;
  localparam int TILE_SCAN = TILES * TILE_CHAINS;

  // resets
  logic core_sync_rst_n;
  logic fabric_sync_rst_n;
  logic fabric_core_rst_n;
  logic core_fabric_rst_n;

  orbg_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .d           (1'b1),
    .test_mode   (test_mode),
    .rst_n       (core_sync_rst_n)
  );

  // Both resets reach the fabric domain through a synchronizer whose second flop takes the assertion at a
  // fabric edge, so that every fabric register that a reset clears takes it at the next edge, together.
  orbg_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_fabric_reset_sync (
    .clk         (fabric_clk),
    .async_rst_n (fabric_rst_n),
    .d           (1'b1),
    .test_mode   (test_mode),
    .rst_n       (fabric_sync_rst_n)
  );

  // each copy is released only after the domain it follows has released
  orbg_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset_copy (
    .clk         (fabric_clk),
    .async_rst_n (core_rst_n),
    .d           (core_sync_rst_n),
    .test_mode   (test_mode),
    .rst_n       (fabric_core_rst_n)
  );

  orbg_reset_sync u_fabric_reset_copy (
    .clk         (core_clk),
    .async_rst_n (fabric_rst_n),
    .d           (fabric_sync_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_fabric_rst_n)
  );

  // pipeline resets
  // a fabric reset flushes the decode pipeline but keeps the configuration
  // each group of units and each spine column gets its own synchronizer, asserted with core_rst_n at once and
  // released after the configuration, so that every copy reaches its group within a cycle from one flop
  logic pipe_rst_n;
  logic front_rst_n;
  logic load_rst_n;
  logic test_rst_n;
  logic egress_rst_n;

  assign pipe_rst_n = core_sync_rst_n & core_fabric_rst_n;

  orbg_reset_sync u_front_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .d           (pipe_rst_n),
    .test_mode   (test_mode),
    .rst_n       (front_rst_n)
  );

  orbg_reset_sync u_load_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .d           (pipe_rst_n),
    .test_mode   (test_mode),
    .rst_n       (load_rst_n)
  );

  orbg_reset_sync u_test_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .d           (pipe_rst_n),
    .test_mode   (test_mode),
    .rst_n       (test_rst_n)
  );

  orbg_reset_sync u_egress_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .d           (pipe_rst_n),
    .test_mode   (test_mode),
    .rst_n       (egress_rst_n)
  );

  // ingress and configuration
  logic [1:0]  active_code;
  logic [11:0] active_cap;
  logic [7:0]  active_n;
  logic        active_written;
  logic        config_busy;
  logic        column_ready;
  logic        control_write;
  logic [1:0]  control_code;
  logic [11:0] control_cap;
  logic        column_valid;
  logic        column_first;
  logic        column_last;
  logic [1:0]  column_code;
  logic [7:0]  column_n;
  logic [4:0]  column_group;
  logic [63:0] column_data;
  logic        rank_done;
  logic        load_done;
  logic [1:0]  load_done_context;
  logic        egress_release;
  logic        open_valid;
  logic [1:0]  open_context;
  logic [15:0] open_number;
  logic [1:0]  open_code;
  logic [7:0]  open_n;
  logic [11:0] open_cap;
  logic        open_written;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_commit;
  logic [3:0]  beat_index;
  logic [7:0]  beat_n;
  logic [1:0]  beat_context;
  logic [47:0] beat_llr;

  orbg_ingress u_ingress (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_sync_rst_n),
    .fabric_core_rst_n (fabric_core_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .core_clk          (core_clk),
    .pipe_rst_n        (front_rst_n),
    .scan_en           (scan_en),
    .active_code       (active_code),
    .active_cap        (active_cap),
    .active_n          (active_n),
    .active_written    (active_written),
    .config_busy       (config_busy),
    .column_ready      (column_ready),
    .control_write     (control_write),
    .control_code      (control_code),
    .control_cap       (control_cap),
    .column_valid      (column_valid),
    .column_first      (column_first),
    .column_last       (column_last),
    .column_code       (column_code),
    .column_n          (column_n),
    .column_group      (column_group),
    .column_data       (column_data),
    .rank_done         (rank_done),
    .load_done         (load_done),
    .egress_release    (egress_release),
    .open_valid        (open_valid),
    .open_context      (open_context),
    .open_number       (open_number),
    .open_code         (open_code),
    .open_n            (open_n),
    .open_cap          (open_cap),
    .open_written      (open_written),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_commit       (beat_commit),
    .beat_index        (beat_index),
    .beat_n            (beat_n),
    .beat_context      (beat_context),
    .beat_llr          (beat_llr)
  );

  logic        cfg_sram_enable;
  logic        cfg_sram_write;
  logic [6:0]  cfg_sram_address;
  logic [63:0] cfg_sram_wdata;
  logic [63:0] sram_rdata;

  orbg_config u_config (
    .core_clk         (core_clk),
    .core_rst_n       (core_sync_rst_n),
    .pipe_rst_n       (front_rst_n),
    .scan_en          (scan_en),
    .control_write    (control_write),
    .control_code     (control_code),
    .control_cap      (control_cap),
    .column_valid     (column_valid),
    .column_first     (column_first),
    .column_last      (column_last),
    .column_code      (column_code),
    .column_n         (column_n),
    .column_group     (column_group),
    .column_data      (column_data),
    .active_code      (active_code),
    .active_cap       (active_cap),
    .active_n         (active_n),
    .active_written   (active_written),
    .config_busy      (config_busy),
    .column_ready     (column_ready),
    .cfg_sram_enable  (cfg_sram_enable),
    .cfg_sram_write   (cfg_sram_write),
    .cfg_sram_address (cfg_sram_address),
    .cfg_sram_wdata   (cfg_sram_wdata),
    .sram_rdata       (sram_rdata)
  );

  // sorter and context store
  logic         hd_valid;
  logic [1:0]   hd_context;
  logic [7:0]   hd_bits;
  logic         load_table;
  logic [4:0]   load_group;
  logic [27:0]  load_position;
  logic         egress_table;
  logic [6:0]   egress_rank;
  logic [6:0]   egress_position;
  logic [1:0]   load_context;
  logic [1:0]   load_code;
  logic [127:0] load_hd;
  logic         syndrome_valid;
  logic [1:0]   syndrome_context;
  logic [15:0]  syndrome_value;
  logic [1:0]   test_context;
  logic [11:0]  test_cap;
  logic [7:0]   test_n;
  logic         test_written;
  logic [15:0]  test_syndrome;
  logic [1:0]   egress_context;
  logic [127:0] egress_hd;
  logic [1:0]   egress_code;
  logic [15:0]  egress_number;

  orbg_sorter u_sorter (
    .core_clk        (core_clk),
    .pipe_rst_n      (front_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_commit     (beat_commit),
    .beat_index      (beat_index),
    .beat_n          (beat_n),
    .beat_context    (beat_context),
    .beat_llr        (beat_llr),
    .egress_release  (egress_release),
    .hd_valid        (hd_valid),
    .hd_context      (hd_context),
    .hd_bits         (hd_bits),
    .rank_done       (rank_done),
    .load_table      (load_table),
    .load_group      (load_group),
    .load_position   (load_position),
    .egress_table    (egress_table),
    .egress_rank     (egress_rank),
    .egress_position (egress_position)
  );

  orbg_context u_context (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .open_valid       (open_valid),
    .open_context     (open_context),
    .open_number      (open_number),
    .open_code        (open_code),
    .open_n           (open_n),
    .open_cap         (open_cap),
    .open_written     (open_written),
    .hd_valid         (hd_valid),
    .hd_context       (hd_context),
    .hd_bits          (hd_bits),
    .syndrome_valid   (syndrome_valid),
    .syndrome_context (syndrome_context),
    .syndrome_value   (syndrome_value),
    .load_context     (load_context),
    .load_code        (load_code),
    .load_hd          (load_hd),
    .test_context     (test_context),
    .test_cap         (test_cap),
    .test_n           (test_n),
    .test_written     (test_written),
    .test_syndrome    (test_syndrome),
    .egress_context   (egress_context),
    .egress_hd        (egress_hd),
    .egress_code      (egress_code),
    .egress_number    (egress_number)
  );

  // column store and load bus
  logic        gen_busy;
  logic        gen_release;
  logic        test_start;
  logic        load_valid;
  logic [4:0]  load_bus_group;
  logic [63:0] load_bus_column;

  orbg_column_store u_column_store (
    .core_clk          (core_clk),
    .core_rst_n        (core_sync_rst_n),
    .pipe_rst_n        (load_rst_n),
    .scan_en           (scan_en),
    .rank_done         (rank_done),
    .config_busy       (config_busy),
    .gen_busy          (gen_busy),
    .gen_release       (gen_release),
    .load_table        (load_table),
    .load_group        (load_group),
    .load_position     (load_position),
    .load_context      (load_context),
    .load_code         (load_code),
    .load_hd           (load_hd),
    .syndrome_valid    (syndrome_valid),
    .syndrome_context  (syndrome_context),
    .syndrome_value    (syndrome_value),
    .load_done         (load_done),
    .load_done_context (load_done_context),
    .test_start        (test_start),
    .test_context      (test_context),
    .ld_valid          (load_valid),
    .ld_group          (load_bus_group),
    .ld_column         (load_bus_column),
    .cfg_sram_enable   (cfg_sram_enable),
    .cfg_sram_write    (cfg_sram_write),
    .cfg_sram_address  (cfg_sram_address),
    .cfg_sram_wdata    (cfg_sram_wdata),
    .sram_rdata        (sram_rdata)
  );

  // pattern generator and hit collector
  logic [TILES-1:0]       gen_valid;
  logic [TILES-1:0][5:0]  gen_enable;
  logic [TILES-1:0][41:0] gen_rank;
  logic [15:0]            gen_syndrome;
  logic                   gen_batch_valid;
  logic [1:0]             gen_batch_context;
  logic [8:0]             gen_batch_index;
  logic                   gen_batch_last;
  logic                   halt;
  logic                   replay_request;
  logic [8:0]             replay_batch;
  logic                   replay_capture;
  logic                   codeword_done;
  logic [TILES-1:0]       spine_hit;
  logic                   result_valid;
  logic                   result_ready;
  logic [1:0]             result_context;
  logic [11:0]            result_count;
  logic                   result_abandon;
  logic [5:0]             result_enable;
  logic [41:0]            result_rank;

  orbg_generator #(
    .TILES (TILES)
  ) u_generator (
    .core_clk          (core_clk),
    .rst_n             (test_rst_n),
    .scan_en           (scan_en),
    .test_start        (test_start),
    .test_context      (test_context),
    .test_cap          (test_cap),
    .test_n            (test_n),
    .test_written      (test_written),
    .test_syndrome     (test_syndrome),
    .gen_busy          (gen_busy),
    .gen_release       (gen_release),
    .gen_valid         (gen_valid),
    .gen_enable        (gen_enable),
    .gen_rank          (gen_rank),
    .gen_syndrome      (gen_syndrome),
    .gen_batch_valid   (gen_batch_valid),
    .gen_batch_context (gen_batch_context),
    .gen_batch_index   (gen_batch_index),
    .gen_batch_last    (gen_batch_last),
    .halt              (halt),
    .replay_request    (replay_request),
    .replay_batch      (replay_batch),
    .replay_capture    (replay_capture),
    .codeword_done     (codeword_done)
  );

  orbg_hit_collector #(
    .TILES (TILES)
  ) u_collector (
    .core_clk          (core_clk),
    .rst_n             (test_rst_n),
    .scan_en           (scan_en),
    .test_start        (test_start),
    .test_context      (test_context),
    .test_cap          (test_cap),
    .test_written      (test_written),
    .hit               (spine_hit),
    .gen_batch_valid   (gen_batch_valid),
    .gen_batch_context (gen_batch_context),
    .gen_batch_index   (gen_batch_index),
    .gen_batch_last    (gen_batch_last),
    .gen_enable        (gen_enable),
    .gen_rank          (gen_rank),
    .halt              (halt),
    .replay_request    (replay_request),
    .replay_batch      (replay_batch),
    .replay_capture    (replay_capture),
    .codeword_done     (codeword_done),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_context    (result_context),
    .result_count      (result_count),
    .result_abandon    (result_abandon),
    .result_enable     (result_enable),
    .result_rank       (result_rank)
  );

  // spine slots and tiles
  // tile t sits in column t / 2, in the north row when t is even
  logic [TILES-1:0] tile_hit;

  for (genvar column = 0; column < SLOTS; column++) begin : gen_slot
    logic             rst_n;
    logic [1:0]       pt_valid;
    logic [1:0][5:0]  pt_enable;
    logic [1:0][41:0] pt_rank;
    logic [1:0][15:0] pt_syndrome;
    logic             ld_valid;
    logic [4:0]       ld_group;
    logic [63:0]      ld_column;

    orbg_reset_sync u_reset_sync (
      .clk         (core_clk),
      .async_rst_n (core_rst_n),
      .d           (pipe_rst_n),
      .test_mode   (test_mode),
      .rst_n       (rst_n)
    );

    orbg_spine_slot u_slot (
      .core_clk         (core_clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .pattern_valid    (gen_valid[2*column+1:2*column]),
      .pattern_enable   (gen_enable[2*column+1:2*column]),
      .pattern_rank     (gen_rank[2*column+1:2*column]),
      .pattern_syndrome (gen_syndrome),
      .load_valid       (load_valid),
      .load_group       (load_bus_group),
      .load_column      (load_bus_column),
      .tile_hit         (tile_hit[2*column+1:2*column]),
      .pt_valid         (pt_valid),
      .pt_enable        (pt_enable),
      .pt_rank          (pt_rank),
      .pt_syndrome      (pt_syndrome),
      .ld_valid         (ld_valid),
      .ld_group         (ld_group),
      .ld_column        (ld_column),
      .hit              (spine_hit[2*column+1:2*column])
    );
  end

  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    orbg_tile u_tile (
      .core_clk    (core_clk),
      .core_rst_n  (gen_slot[t/2].rst_n),
      .ld_valid    (gen_slot[t/2].ld_valid),
      .ld_group    (gen_slot[t/2].ld_group),
      .ld_column   (gen_slot[t/2].ld_column),
      .pt_valid    (gen_slot[t/2].pt_valid[t%2]),
      .pt_enable   (gen_slot[t/2].pt_enable[t%2]),
      .pt_rank     (gen_slot[t/2].pt_rank[t%2]),
      .pt_syndrome (gen_slot[t/2].pt_syndrome[t%2]),
      .hit         (tile_hit[t]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[TILE_CHAINS*t +: TILE_CHAINS]),
      .scan_out    (scan_out[TILE_CHAINS*t +: TILE_CHAINS])
    );
  end

  // egress
  orbg_egress u_egress (
    .core_clk               (core_clk),
    .pipe_rst_n             (egress_rst_n),
    .fabric_clk             (fabric_clk),
    .fabric_rst_n           (fabric_sync_rst_n),
    .fabric_core_rst_n      (fabric_core_rst_n),
    .scan_en                (scan_en),
    .result_valid           (result_valid),
    .result_ready           (result_ready),
    .result_context         (result_context),
    .result_count           (result_count),
    .result_abandon         (result_abandon),
    .result_enable          (result_enable),
    .result_rank            (result_rank),
    .egress_table           (egress_table),
    .egress_rank            (egress_rank),
    .egress_position        (egress_position),
    .egress_context         (egress_context),
    .egress_hd              (egress_hd),
    .egress_code            (egress_code),
    .egress_number          (egress_number),
    .egress_release         (egress_release),
    .m_axis_tdata           (m_axis_tdata),
    .m_axis_tlast           (m_axis_tlast),
    .m_axis_tvalid          (m_axis_tvalid),
    .m_axis_tready          (m_axis_tready)
  );

  // top scan chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:TILE_SCAN] = '0;

endmodule
