module orbg_sorter (
  input  logic        core_clk,
  input  logic        pipe_rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_commit,
  input  logic [3:0]  beat_index,
  input  logic [7:0]  beat_n,
  input  logic [1:0]  beat_context,
  input  logic [47:0] beat_llr,
  input  logic        egress_release,
  output logic        hd_valid,
  output logic [1:0]  hd_context,
  output logic [7:0]  hd_bits,
  output logic        rank_done,
  input  logic        load_table,
  input  logic [4:0]  load_group,
  output logic [27:0] load_position,
  input  logic        egress_table,
  input  logic [6:0]  egress_rank,
  output logic [6:0]  egress_position
);

  localparam int LANES = 8;
  localparam int BINS = 32;

  logic [4:0]  magnitude [LANES];
  logic [7:0]  hard;
  logic        ingest_valid_q;
  logic        ingest_first_q;
  logic        ingest_commit_q;
  logic        ingest_buffer_q;
  logic        ingest_clk;
  logic [39:0] ingest_magnitude_q;
  logic [31:1] ingest_below_q [LANES];
  logic [3:0]  below [1:BINS-1];
  logic        count_commit_q;
  logic [1:0]  count_ingest_q;
  logic        count_stage_clk;
  logic [1:0]  count_clear_q;
  logic [3:0]  below_q [1:BINS-1];
  logic [6:0]  count_q [2][BINS];
  logic [1:0]  count_clk;
  logic [39:0] head [2];
  logic        head_valid_q;
  logic        head_last_q;
  logic        head_clk;
  logic        head_buffer_q;
  logic [3:0]  head_group_q;
  logic [39:0] head_q;
  logic [4:0]  head_magnitude [LANES];
  logic [3:0]  equal [BINS];
  logic [2:0]  earlier [LANES];
  logic        place_valid_q;
  logic        place_last_q;
  logic        place_clk;
  logic        place_buffer_q;
  logic        working_clk;
  logic        working_load;
  logic [6:0]  working_q [BINS];
  logic [3:0]  place_group_q;
  logic [31:0] place_select_q [LANES];
  logic [2:0]  place_earlier_q [LANES];
  logic [3:0]  equal_q [BINS];
  logic [55:0] rank;
  logic [2:0]  committed_q;
  logic [2:0]  rank_seq_q;
  logic [2:0]  released_q;
  logic        rank_active_q;
  logic [3:0]  rank_step_q;
  logic        rank_buffer;
  logic        rank_start;
  logic        write_valid_q;
  logic        write_last_q;
  logic        write_clk;
  logic        write_table_q;
  logic [3:0]  write_group_q;
  logic [55:0] write_rank_q;

  // magnitude and hard decision
  // -32 reads as 31, and positions at or above n read as magnitude 31 with hard decision 0
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [5:0] llr;
    logic       pad;

    assign llr = beat_llr[6 * lane +: 6];
    assign pad = {1'b0, beat_index, 3'(lane)} >= beat_n;

    always_comb begin
      if (pad) begin
        magnitude[lane] = 5'd31;
      end else if (!llr[5]) begin
        magnitude[lane] = llr[4:0];
      end else if (llr[4:0] == 5'd0) begin
        magnitude[lane] = 5'd31;
      end else begin
        magnitude[lane] = 5'd0 - llr[4:0];
      end
    end

    assign hard[lane] = llr[5] & ~pad;
  end

  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      ingest_valid_q <= 1'b0;
      ingest_commit_q <= 1'b0;
      hd_valid <= 1'b0;
    end else begin
      ingest_valid_q <= beat_valid;
      ingest_commit_q <= beat_valid & beat_commit;
      hd_valid <= beat_valid;
    end
  end

  // Each stage's data registers are clocked only with the valid bit that goes with them, and hold
  // their last beat or group in between, which no later stage reads.
  orbg_clock_gate u_ingest_gate (
    .clk         (core_clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (ingest_clk)
  );

  always_ff @(posedge ingest_clk) begin
    ingest_first_q <= beat_first;
    ingest_buffer_q <= beat_context[0];
    for (int lane = 0; lane < LANES; lane++) begin
      ingest_magnitude_q[5 * lane +: 5] <= magnitude[lane];
      for (int bin = 1; bin < BINS; bin++) begin
        ingest_below_q[lane][bin] <= magnitude[lane] < 5'(bin);
      end
    end
    hd_context <= beat_context;
    hd_bits <= hard;
  end

  // bin counts
  // count_q[b] counts the positions with magnitude below b, which is the exclusive prefix sum of the
  // histogram and is always 0 for bin 0
  // the compares were registered one stage earlier, as a thermometer code per lane
  always_comb begin
    for (int bin = 1; bin < BINS; bin++) begin
      below[bin] = 4'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        below[bin] = below[bin] + 4'(ingest_below_q[lane][bin]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      count_commit_q <= 1'b0;
    end else begin
      count_commit_q <= ingest_commit_q;
    end
  end

  // per-buffer strobes, registered because the clear steers 217 count bits
  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      count_ingest_q <= 2'b00;
    end else begin
      count_ingest_q[0] <= ingest_valid_q & ~ingest_buffer_q;
      count_ingest_q[1] <= ingest_valid_q & ingest_buffer_q;
    end
  end

  orbg_clock_gate u_count_stage_gate (
    .clk         (core_clk),
    .enable      (ingest_valid_q),
    .test_enable (scan_en),
    .gated_clk   (count_stage_clk)
  );

  always_ff @(posedge count_stage_clk) begin
    count_clear_q[0] <= ingest_first_q & ~ingest_buffer_q;
    count_clear_q[1] <= ingest_first_q & ingest_buffer_q;
    below_q <= below;
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic shift;

    assign shift = (ingest_valid_q & (ingest_buffer_q == 1'(buffer))) | (rank_active_q & (rank_buffer == 1'(buffer)));

    orbg_llr_buffer u_llr (
      .core_clk (core_clk),
      .scan_en  (scan_en),
      .shift    (shift),
      .shift_in (ingest_magnitude_q),
      .head     (head[buffer])
    );

    orbg_clock_gate u_count_gate (
      .clk         (core_clk),
      .enable      (count_ingest_q[buffer]),
      .test_enable (scan_en),
      .gated_clk   (count_clk[buffer])
    );

    assign count_q[buffer][0] = 7'd0;

    for (genvar bin = 1; bin < BINS; bin++) begin : g_bin
      logic [6:0] bin_q;

      always_ff @(posedge count_clk[buffer]) begin
        if (count_clear_q[buffer]) begin
          bin_q <= 7'(below_q[bin]);
        end else begin
          bin_q <= bin_q + 7'(below_q[bin]);
        end
      end

      assign count_q[buffer][bin] = bin_q;
    end
  end

  // working counts of the rank stage
  // they are loaded from the codeword's buffer with group 0 and then count the positions placed at each
  // magnitude, so the place stage reads them without a buffer select
  assign working_load = head_valid_q & (head_group_q == 4'd0);

  orbg_clock_gate u_working_gate (
    .clk         (core_clk),
    .enable      (working_load | place_valid_q),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk) begin
    for (int bin = 0; bin < BINS; bin++) begin
      if (working_load) begin
        working_q[bin] <= head_buffer_q ? count_q[1][bin] : count_q[0][bin];
      end else begin
        working_q[bin] <= working_q[bin] + 7'(equal_q[bin]);
      end
    end
  end

  // rank stage control
  // a rank table is free once the egress has released the codeword two places ahead
  assign rank_start = ~rank_active_q & (committed_q != rank_seq_q) & (3'(rank_seq_q - released_q) < 3'd2);
  assign rank_buffer = rank_seq_q[0];

  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      committed_q <= 3'd0;
      rank_seq_q <= 3'd0;
      released_q <= 3'd0;
      rank_active_q <= 1'b0;
      rank_step_q <= 4'd0;
    end else begin
      if (count_commit_q) begin
        committed_q <= committed_q + 3'd1;
      end
      if (egress_release) begin
        released_q <= released_q + 3'd1;
      end
      if (rank_start) begin
        rank_active_q <= 1'b1;
        rank_step_q <= 4'd0;
      end else if (rank_active_q) begin
        rank_step_q <= rank_step_q + 4'd1;
        if (rank_step_q == 4'd15) begin
          rank_active_q <= 1'b0;
          rank_seq_q <= rank_seq_q + 3'd1;
        end
      end
    end
  end

  // ranking, eight positions a cycle in position order
  // rank = positions of lower magnitude + positions of equal magnitude placed before this one
  // the selected head is registered before the compares
  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      head_valid_q <= 1'b0;
      head_last_q <= 1'b0;
    end else begin
      head_valid_q <= rank_active_q;
      head_last_q <= rank_active_q & (rank_step_q == 4'd15);
    end
  end

  orbg_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (rank_active_q),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_buffer_q <= rank_buffer;
    head_group_q <= rank_step_q;
    head_q <= rank_buffer ? head[1] : head[0];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    assign head_magnitude[lane] = head_q[5 * lane +: 5];

    always_comb begin
      earlier[lane] = 3'd0;
      for (int other = 0; other < lane; other++) begin
        earlier[lane] = earlier[lane] + 3'(head_magnitude[other] == head_magnitude[lane]);
      end
    end
  end

  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      equal[bin] = 4'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        equal[bin] = equal[bin] + 4'(head_magnitude[lane] == 5'(bin));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      place_valid_q <= 1'b0;
      place_last_q <= 1'b0;
    end else begin
      place_valid_q <= head_valid_q;
      place_last_q <= head_valid_q & head_last_q;
    end
  end

  orbg_clock_gate u_place_gate (
    .clk         (core_clk),
    .enable      (head_valid_q),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_buffer_q <= head_buffer_q;
    place_group_q <= head_group_q;
    for (int lane = 0; lane < LANES; lane++) begin
      place_select_q[lane] <= 32'd1 << head_magnitude[lane];
    end
    place_earlier_q <= earlier;
    equal_q <= equal;
  end

  // the magnitudes are held one-hot, which makes the count select a single and-or level
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rank
    logic [6:0] base;

    always_comb begin
      base = 7'd0;
      for (int bin = 0; bin < BINS; bin++) begin
        base = base | ({7{place_select_q[lane][bin]}} & working_q[bin]);
      end
    end

    assign rank[7 * lane +: 7] = base + 7'(place_earlier_q[lane]);
  end

  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      write_valid_q <= 1'b0;
      write_last_q <= 1'b0;
    end else begin
      write_valid_q <= place_valid_q;
      write_last_q <= place_valid_q & place_last_q;
    end
  end

  orbg_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (place_valid_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_table_q <= place_buffer_q;
    write_group_q <= place_group_q;
    write_rank_q <= rank;
  end

  assign rank_done = write_valid_q & write_last_q;

  orbg_rank_table u_table (
    .core_clk        (core_clk),
    .scan_en         (scan_en),
    .write_valid     (write_valid_q),
    .write_table     (write_table_q),
    .write_group     (write_group_q),
    .write_rank      (write_rank_q),
    .load_table      (load_table),
    .load_group      (load_group),
    .load_position   (load_position),
    .egress_table    (egress_table),
    .egress_rank     (egress_rank),
    .egress_position (egress_position)
  );

endmodule
