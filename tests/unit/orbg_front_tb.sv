`timescale 1ps/1ps

module orbg_front_tb;

  localparam int CORE_PS = 678;
  localparam int FABRIC_PS = 2034;
  localparam int RESET_PS = 4 * FABRIC_PS;
  localparam int TEST_CYCLES = 21;

  class codeword_t;
    int         number;
    int         code;
    int         n;
    int         cap;
    bit         written;
    int         context_id;
    bit [5:0]   llr [128];
    bit         hard [128];
    int         rank_position [128];
    bit [15:0]  columns [128];
    bit         known [128];
    bit         all_known;
    bit [15:0]  syndrome;
  endclass

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_raw_n = 1'b0;
  logic fabric_rst_raw_n = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;
  logic fabric_core_rst_n;
  logic core_fabric_rst_n;
  logic pipe_rst_n;
  int   fabric_phase_ps;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("phase=%d", fabric_phase_ps)) begin
      fabric_phase_ps = 211;
    end
    forever #(CORE_PS / 2) core_clk = ~core_clk;
  end

  initial begin
    #(fabric_phase_ps);
    forever #(FABRIC_PS / 2) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  orbg_reset_sync u_core_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_raw_n),
    .d           (1'b1),
    .test_mode   (1'b0),
    .rst_n       (core_rst_n)
  );

  orbg_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_fabric_sync (
    .clk         (fabric_clk),
    .async_rst_n (fabric_rst_raw_n),
    .d           (1'b1),
    .test_mode   (1'b0),
    .rst_n       (fabric_rst_n)
  );

  orbg_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_seen (
    .clk         (fabric_clk),
    .async_rst_n (core_rst_raw_n),
    .d           (core_rst_n),
    .test_mode   (1'b0),
    .rst_n       (fabric_core_rst_n)
  );

  orbg_reset_sync u_fabric_seen (
    .clk         (core_clk),
    .async_rst_n (fabric_rst_raw_n),
    .d           (fabric_rst_n),
    .test_mode   (1'b0),
    .rst_n       (core_fabric_rst_n)
  );

  assign pipe_rst_n = core_rst_n & core_fabric_rst_n;

  // design under test
  logic [63:0]  s_axis_tdata = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         scan_en = 1'b0;
  logic [1:0]   active_code;
  logic [11:0]  active_cap;
  logic [7:0]   active_n;
  logic         active_written;
  logic         config_busy;
  logic         column_ready;
  logic         control_write;
  logic [1:0]   control_code;
  logic [11:0]  control_cap;
  logic         column_valid;
  logic         column_first;
  logic         column_last;
  logic [1:0]   column_code;
  logic [7:0]   column_n;
  logic [4:0]   column_group;
  logic [63:0]  column_data;
  logic         rank_done;
  logic         load_done;
  logic [1:0]   load_done_context;
  logic         egress_release = 1'b0;
  logic         open_valid;
  logic [1:0]   open_context;
  logic [15:0]  open_number;
  logic [1:0]   open_code;
  logic [7:0]   open_n;
  logic [11:0]  open_cap;
  logic         open_written;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_commit;
  logic [3:0]   beat_index;
  logic [7:0]   beat_n;
  logic [1:0]   beat_context;
  logic [47:0]  beat_llr;
  logic         hd_valid;
  logic [1:0]   hd_context;
  logic [7:0]   hd_bits;
  logic         load_table;
  logic [4:0]   load_group;
  logic [27:0]  load_position;
  logic         egress_table = 1'b0;
  logic [6:0]   egress_rank = '0;
  logic [6:0]   egress_position;
  logic [1:0]   load_context;
  logic [1:0]   load_code;
  logic [127:0] load_hd;
  logic         syndrome_valid;
  logic [1:0]   syndrome_context;
  logic [15:0]  syndrome_value;
  logic         test_start;
  logic [1:0]   test_context;
  logic [11:0]  test_cap;
  logic [7:0]   test_n;
  logic         test_written;
  logic [15:0]  test_syndrome;
  logic [1:0]   egress_context = '0;
  logic [127:0] egress_hd;
  logic [1:0]   egress_code;
  logic [15:0]  egress_number;
  logic         gen_busy = 1'b0;
  logic         gen_release = 1'b1;
  logic         ld_valid;
  logic [4:0]   ld_group;
  logic [63:0]  ld_column;
  logic         cfg_sram_enable;
  logic         cfg_sram_write;
  logic [6:0]   cfg_sram_address;
  logic [63:0]  cfg_sram_wdata;
  logic [63:0]  sram_rdata;

  orbg_ingress u_ingress (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .fabric_core_rst_n (fabric_core_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .core_clk          (core_clk),
    .pipe_rst_n        (pipe_rst_n),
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

  orbg_config u_config (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pipe_rst_n       (pipe_rst_n),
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

  orbg_sorter u_sorter (
    .core_clk        (core_clk),
    .pipe_rst_n      (pipe_rst_n),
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

  orbg_column_store u_store (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .pipe_rst_n        (pipe_rst_n),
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
    .ld_valid          (ld_valid),
    .ld_group          (ld_group),
    .ld_column         (ld_column),
    .cfg_sram_enable   (cfg_sram_enable),
    .cfg_sram_write    (cfg_sram_write),
    .cfg_sram_address  (cfg_sram_address),
    .cfg_sram_wdata    (cfg_sram_wdata),
    .sram_rdata        (sram_rdata)
  );

  // bookkeeping
  int errors = 0;
  int checks = 0;
  bit checking = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endtask

  task automatic expect_equal(input logic [63:0] actual, input logic [63:0] wanted, input string what);
    checks++;
    if (actual !== wanted) begin
      fail($sformatf("%s is %0h, expected %0h", what, actual, wanted));
    end
  endtask

  // reference state of the configuration, kept as the packets are sent
  bit [15:0] model_column [4][128];
  bit        model_known [4][128];
  int        model_n [4];
  bit        model_written [4];
  int        model_code;
  int        model_cap;
  int        model_number;
  int        committed;

  codeword_t expected [$];
  int        load_index;
  int        done_index;
  int        test_index;
  int        release_index;
  longint    last_batch_cycle [int];

  function automatic bit [15:0] column_of(input int code, input int position, input int salt);
    return 16'({code[1:0], position[6:0], 7'((position * 37 + code * 11 + salt) % 128)});
  endfunction

  function automatic void config_reset();
    for (int code = 0; code < 4; code++) begin
      model_n[code] = 128;
      model_written[code] = 1'b0;
    end
    model_code = 0;
    model_cap = 3072;
  endfunction

  // ingress driver
  int        accepted_count = 0;
  int        gap_percent = 0;
  bit        ready_low_seen = 1'b0;

  always @(posedge fabric_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      accepted_count <= accepted_count + 1;
    end
  end

  // tvalid stays high after a beat, so that the next call continues the stream without a gap
  // stop_stream() ends the stream, and abort_send drops the packet of a partner in reset
  bit abort_send = 1'b0;

  task automatic stop_stream();
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_beat(input logic [63:0] data, input bit user, input bit last);
    int previous;
    if (abort_send) begin
      return;
    end
    if (!s_axis_tvalid) begin
      @(negedge fabric_clk);
    end
    while ($urandom_range(99) < gap_percent) begin
      s_axis_tvalid = 1'b0;
      @(negedge fabric_clk);
    end
    previous = accepted_count;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      @(negedge fabric_clk);
    end while (accepted_count == previous && !abort_send);
  endtask

  // codeword packets, 16 beats with tlast on beat 15 when correct
  // tuser is ignored after the first beat, so it is random there unless rest_user is 0 or 1
  bit plain_lanes = 1'b0;
  int rest_user = -1;

  task automatic send_codeword(input bit [5:0] llr [128], input int beats, input int last_beat);
    codeword_t word;
    bit        good;
    good = (beats == 16) && (last_beat == 15);
    word = new();
    word.number = model_number;
    word.code = model_code;
    word.n = model_n[model_code];
    word.cap = model_cap;
    word.written = model_written[model_code];
    word.context_id = committed % 4;
    word.all_known = 1'b1;
    for (int position = 0; position < 128; position++) begin
      word.llr[position] = llr[position];
      word.columns[position] = model_column[model_code][position];
      word.known[position] = model_known[model_code][position];
      word.all_known &= model_known[model_code][position];
    end
    model_number = (model_number + 1) % 65536;
    reference(word);
    for (int beat = 0; beat < beats; beat++) begin
      logic [63:0] data;
      bit          user;
      for (int lane = 0; lane < 8; lane++) begin
        data[8 * lane +: 8] = {plain_lanes ? 2'b00 : 2'($urandom), (beat < 16) ? llr[8 * beat + lane] : 6'($urandom)};
      end
      user = (beat == 0) ? 1'b0 : ((rest_user < 0) ? 1'($urandom) : 1'(rest_user));
      send_beat(data, user, beat == last_beat);
    end
    if (good) begin
      expected.push_back(word);
      committed++;
    end
  endtask

  function automatic void reference(codeword_t word);
    int magnitude [128];
    int rank;
    for (int position = 0; position < 128; position++) begin
      int value;
      value = $signed(word.llr[position]);
      if (position >= word.n) begin
        magnitude[position] = 31;
        word.hard[position] = 1'b0;
      end else begin
        magnitude[position] = (value < 0) ? ((-value > 31) ? 31 : -value) : value;
        word.hard[position] = value < 0;
      end
    end
    rank = 0;
    for (int level = 0; level < 32; level++) begin
      for (int position = 0; position < 128; position++) begin
        if (magnitude[position] == level) begin
          word.rank_position[rank] = position;
          rank++;
        end
      end
    end
    word.syndrome = 16'd0;
    for (int position = 0; position < 128; position++) begin
      if (word.hard[position]) begin
        word.syndrome ^= word.columns[position];
      end
    end
  endfunction

  task automatic send_control(input int code, input int cap, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      logic [63:0] data;
      data = {$urandom, $urandom};
      if (beat == 0) begin
        data[3:0] = 4'd0;
        data[9:8] = 2'(code);
        data[27:16] = 12'(cap);
      end
      send_beat(data, beat == 0, beat == beats - 1);
    end
    if (beats == 1 && cap >= 1) begin
      model_code = code;
      model_cap = (cap > 3072) ? 3072 : cap;
    end
  endtask

  // column packets, 33 beats with tlast on beat 32 when correct
  task automatic send_columns(input int code, input int n, input int salt, input int beats, input int last_beat);
    bit n_ok;
    n_ok = (n >= 1) && (n <= 128);
    for (int beat = 0; beat < beats; beat++) begin
      logic [63:0] data;
      data = {$urandom, $urandom};
      if (beat == 0) begin
        data[3:0] = 4'd1;
        data[9:8] = 2'(code);
        data[23:16] = 8'(n);
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          data[16 * lane +: 16] = column_of(code, 4 * (beat - 1) + lane, salt);
        end
      end
      send_beat(data, beat == 0, beat == last_beat);
      if (n_ok && beat >= 1 && beat <= 32 && beat <= last_beat) begin
        if (beat == 1) begin
          model_written[code] = 1'b0;
        end
        for (int lane = 0; lane < 4; lane++) begin
          model_column[code][4 * (beat - 1) + lane] = column_of(code, 4 * (beat - 1) + lane, salt);
          model_known[code][4 * (beat - 1) + lane] = 1'b1;
        end
      end
    end
    if (n_ok && beats == 33 && last_beat == 32) begin
      model_n[code] = n;
      model_written[code] = 1'b1;
    end
  endtask

  // reset of one or both domains, at the minimum length
  task automatic pulse_reset(input bit core, input bit fabric);
    #($urandom_range(FABRIC_PS - 1));
    if (fabric) begin
      abort_send = 1'b1;
      stop_stream();
    end
    if (core) begin
      core_rst_raw_n = 1'b0;
    end
    if (fabric) begin
      fabric_rst_raw_n = 1'b0;
    end
    #(RESET_PS);
    core_rst_raw_n = 1'b1;
    fabric_rst_raw_n = 1'b1;
    abort_send = 1'b0;
    if (core) begin
      config_reset();
    end
    if (fabric) begin
      model_number = 0;
    end
    committed = 0;
    expected.delete();
    load_index = 0;
    done_index = 0;
    test_index = 0;
    release_index = 0;
    last_batch_cycle.delete();
  endtask

  // tready must be low at every fabric edge at which either reset register of the fabric domain is low
  always @(posedge fabric_clk) begin
    if (checking && (!fabric_rst_n || !fabric_core_rst_n) && s_axis_tready) begin
      fail("s_axis_tready high during reset");
    end
  end

  // generator stand-in: the last batch comes TEST_CYCLES after the start
  int     test_length = TEST_CYCLES;
  int     test_remaining = 0;
  longint test_starts [$];

  always @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      gen_busy <= 1'b0;
      gen_release <= 1'b1;
      test_remaining <= 0;
    end else if (test_start) begin
      gen_busy <= 1'b1;
      gen_release <= 1'b0;
      test_remaining <= test_length;
    end else if (gen_busy) begin
      test_remaining <= test_remaining - 1;
      if (test_remaining == 1) begin
        gen_release <= 1'b1;
        last_batch_cycle[test_index - 1] = cycle + 1;
      end
      if (test_remaining == 0) begin
        gen_busy <= 1'b0;
      end
    end
  end

  // load bus checks
  int     load_group_expected = 31;
  longint ld_first_cycle [int];
  longint ld_last_cycle [int];

  always @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      load_group_expected = 31;
    end else if (checking && ld_valid) begin
      if (load_index >= expected.size()) begin
        fail("load bus active without a committed codeword");
      end else begin
        codeword_t word;
        word = expected[load_index];
        expect_equal(ld_group, load_group_expected, $sformatf("codeword %0d ld_group", load_index));
        for (int port = 0; port < 4; port++) begin
          int position;
          position = word.rank_position[4 * ld_group + port];
          if (word.known[position]) begin
            expect_equal(ld_column[16 * port +: 16], word.columns[position],
                         $sformatf("codeword %0d rank %0d column (position %0d)", load_index, 4 * ld_group + port, position));
          end
        end
        if (ld_group == 5'd31) begin
          ld_first_cycle[load_index] = cycle;
        end
        if (ld_group == 5'd8 && load_index > 0) begin
          checks++;
          if (test_index < load_index) begin
            fail($sformatf("codeword %0d group 8 loaded before codeword %0d started its test", load_index, load_index - 1));
          end else if (!last_batch_cycle.exists(load_index - 1) || last_batch_cycle[load_index - 1] > cycle) begin
            fail($sformatf("codeword %0d group 8 loaded before the last batch of codeword %0d", load_index, load_index - 1));
          end
        end
        if (load_group_expected == 0) begin
          ld_last_cycle[load_index] = cycle;
          load_group_expected = 31;
          load_index++;
        end else begin
          load_group_expected--;
        end
      end
    end
  end

  // load done and syndrome
  always @(posedge core_clk) begin
    if (checking && pipe_rst_n && load_done) begin
      if (done_index >= expected.size()) begin
        fail("load_done without a committed codeword");
      end else begin
        codeword_t word;
        word = expected[done_index];
        expect_equal(load_done_context, word.context_id, $sformatf("codeword %0d load_done context", done_index));
        expect_equal(syndrome_context, word.context_id, $sformatf("codeword %0d syndrome context", done_index));
        if (word.all_known) begin
          expect_equal(syndrome_value, word.syndrome, $sformatf("codeword %0d syndrome", done_index));
        end
        done_index++;
      end
    end
  end

  // test start fields
  always @(posedge core_clk) begin
    if (checking && pipe_rst_n && test_start) begin
      if (test_index >= done_index) begin
        fail("test_start before load_done");
      end else begin
        codeword_t word;
        word = expected[test_index];
        expect_equal(test_context, word.context_id, $sformatf("codeword %0d test_context", test_index));
        expect_equal(test_cap, word.cap, $sformatf("codeword %0d test_cap", test_index));
        expect_equal(test_n, word.n, $sformatf("codeword %0d test_n", test_index));
        expect_equal(test_written, word.written, $sformatf("codeword %0d test_written", test_index));
        if (word.all_known) begin
          expect_equal(test_syndrome, word.syndrome, $sformatf("codeword %0d test_syndrome", test_index));
        end
        test_starts.push_back(cycle);
        test_index++;
      end
    end
  end

  // egress stand-in: reads six ranks and the context, then releases
  int egress_step = -1;
  int egress_ranks [6];
  int egress_delay = 2;

  always @(posedge core_clk) begin
    egress_release <= 1'b0;
    if (!pipe_rst_n) begin
      egress_step = -1;
    end else if (egress_step < 0) begin
      if (release_index < test_index && !(release_index == test_index - 1 && gen_busy)) begin
        codeword_t word;
        word = expected[release_index];
        egress_context <= 2'(word.context_id);
        egress_table <= word.context_id[0];
        egress_ranks[0] = 0;
        egress_ranks[1] = 1;
        egress_ranks[2] = $urandom_range(127);
        egress_ranks[3] = $urandom_range(32);
        egress_ranks[4] = word.n - 1;
        egress_ranks[5] = 127;
        egress_rank <= 7'(egress_ranks[0]);
        egress_step = 0;
      end
    end else if (egress_step < 8) begin
      // egress_position answers the rank of two cycles before
      codeword_t word;
      word = expected[release_index];
      if (egress_step > 1) begin
        expect_equal(egress_position, word.rank_position[egress_ranks[egress_step - 2]],
                     $sformatf("codeword %0d egress rank %0d", release_index, egress_ranks[egress_step - 2]));
      end
      egress_step++;
      if (egress_step < 6) begin
        egress_rank <= 7'(egress_ranks[egress_step]);
      end
    end else if (egress_step < 8 + egress_delay) begin
      egress_step++;
    end else begin
      codeword_t word;
      bit [127:0] hard;
      word = expected[release_index];
      for (int position = 0; position < 128; position++) begin
        hard[position] = word.hard[position];
      end
      expect_equal(egress_hd[63:0], hard[63:0], $sformatf("codeword %0d hd[63:0]", release_index));
      expect_equal(egress_hd[127:64], hard[127:64], $sformatf("codeword %0d hd[127:64]", release_index));
      expect_equal(egress_code, word.code, $sformatf("codeword %0d code", release_index));
      expect_equal(egress_number, word.number, $sformatf("codeword %0d number", release_index));
      egress_release <= 1'b1;
      release_index++;
      egress_step = -1;
    end
  end

  // latencies of the first codeword of the stream, from internal strobes
  longint pop_last_cycle = -1;
  longint commit_cycle = -1;
  longint rank_start_cycle = -1;
  longint rank_done_cycle = -1;
  longint load_start_cycle = -1;
  longint first_issue_cycle = -1;
  longint load_done_cycle = -1;
  longint test_start_cycle = -1;
  bit     measure = 1'b0;

  always @(posedge core_clk) begin
    if (measure) begin
      if (pop_last_cycle < 0 && u_ingress.u_parser.pop && u_ingress.u_parser.state_q == 1 && u_ingress.u_parser.index_q == 15) begin
        pop_last_cycle = cycle;
      end
      if (pop_last_cycle >= 0 && commit_cycle < 0 && u_sorter.ingest_commit_q) begin
        commit_cycle = cycle;
      end
      if (commit_cycle >= 0 && rank_start_cycle < 0 && u_sorter.rank_start) begin
        rank_start_cycle = cycle;
      end
      if (rank_start_cycle >= 0 && rank_done_cycle < 0 && rank_done) begin
        rank_done_cycle = cycle;
      end
      if (rank_done_cycle >= 0 && load_start_cycle < 0 && u_store.load_start) begin
        load_start_cycle = cycle;
      end
      if (load_start_cycle >= 0 && first_issue_cycle < 0 && u_store.issue) begin
        first_issue_cycle = cycle;
      end
      if (first_issue_cycle >= 0 && load_done_cycle < 0 && load_done) begin
        load_done_cycle = cycle;
      end
      if (load_done_cycle >= 0 && test_start_cycle < 0 && test_start) begin
        test_start_cycle = cycle;
      end
    end
  end

  task automatic wait_idle();
    int quiet;
    stop_stream();
    quiet = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      if (release_index == expected.size() && !config_busy && !ld_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic random_llr(output bit [5:0] llr [128], input int spread);
    for (int position = 0; position < 128; position++) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 8) begin
        llr[position] = 6'h20;
      end else if (choice < 16) begin
        llr[position] = 6'h1f;
      end else begin
        llr[position] = 6'($signed($urandom_range(2 * spread)) - spread);
      end
    end
  endtask

  // scenarios
  int seed;
  bit [5:0] llr [128];

  task automatic send_columns_with_fabric_reset(input int code, input int n, input int salt);
    fork
      send_columns(code, n, salt, 33, 32);
      begin
        wait (config_busy);
        repeat (20) @(negedge core_clk);
        pulse_reset(1'b0, 1'b1);
      end
    join
  endtask

  // codewords back to back at the ingress line rate
  task automatic stream(input int count);
    int first;
    int stalls;
    int seen;
    first = test_starts.size();
    stalls = 0;
    seen = accepted_count;
    fork
      begin
        repeat (count) begin
          random_llr(llr, 31);
          send_codeword(llr, 16, 15);
        end
      end
      begin
        while (accepted_count < seen + count * 16) begin
          @(posedge fabric_clk);
          if (!s_axis_tready && accepted_count > seen) begin
            stalls++;
          end
        end
      end
    join
    wait_idle();
    $display("stream: %0d fabric cycles with tready low", stalls);
    for (int index = first + 1; index < test_starts.size(); index++) begin
      $display("stream: test start interval %0d cycles", test_starts[index] - test_starts[index - 1]);
    end
    checks++;
    if (test_starts[test_starts.size() - 1] - test_starts[first + 2] > 48 * (test_starts.size() - first - 3)) begin
      fail("stream slower than one codeword per 48 cycles");
    end
  endtask

  task automatic send_with_core_reset(input bit [5:0] cut [128]);
    int base;
    base = accepted_count;
    fork
      send_codeword(cut, 16, 15);
      begin
        wait (accepted_count >= base + 6);
        pulse_reset(1'b1, 1'b0);
      end
    join
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    config_reset();
    model_number = 0;
    for (int code = 0; code < 4; code++) begin
      for (int position = 0; position < 128; position++) begin
        model_known[code][position] = 1'b0;
      end
    end

    // both resets together from power-up
    pulse_reset(1'b1, 1'b1);
    checking = 1'b1;
    $display("reset done at cycle %0d", cycle);

    // a codeword in the first cycles after reset, on a code that is not written
    random_llr(llr, 31);
    send_codeword(llr, 16, 15);
    wait_idle();
    $display("codeword after reset: written %0d cap %0d", expected[0].written, expected[0].cap);

    // code 0 with n = 100, then ties, -32 and padding
    send_columns(0, 100, 3, 33, 32);
    send_control(0, 192, 1);
    for (int position = 0; position < 128; position++) begin
      llr[position] = 6'((position % 7 == 0) ? 6'h20 : (position % 5) - 2);
    end
    send_codeword(llr, 16, 15);
    random_llr(llr, 3);
    send_codeword(llr, 16, 15);
    wait_idle();
    $display("code 0 checked, %0d checks so far", checks);

    // the other codes, small n included
    send_columns(1, 128, 5, 33, 32);
    send_columns(2, 37, 7, 33, 32);
    send_columns(3, 1, 9, 33, 32);
    for (int code = 0; code < 4; code++) begin
      send_control(code, 100 + code, 1);
      repeat (2) begin
        random_llr(llr, 1 + $urandom_range(30));
        send_codeword(llr, 16, 15);
      end
    end
    wait_idle();

    // a column packet between codewords, so the earlier ones see the old columns
    send_control(1, 192, 1);
    random_llr(llr, 5);
    send_codeword(llr, 16, 15);
    send_columns(1, 120, 11, 33, 32);
    random_llr(llr, 5);
    send_codeword(llr, 16, 15);
    wait_idle();
    $display("codes 0 to 3 checked, %0d checks so far", checks);

    // control packets that must change nothing
    send_control(2, 0, 1);
    send_control(3, 500, 2);
    send_beat({56'd0, 8'h05}, 1'b1, 1'b0);
    send_beat(64'd0, 1'b0, 1'b0);
    send_beat(64'd0, 1'b0, 1'b1);
    random_llr(llr, 9);
    send_codeword(llr, 16, 15);
    send_control(0, 3072, 1);
    send_codeword(llr, 16, 15);
    send_control(0, 1, 1);
    send_codeword(llr, 16, 15);
    wait_idle();
    $display("bad control packets checked, %0d checks so far", checks);

    // a cap above 3,072 takes effect as 3,072
    send_control(2, 3073, 1);
    send_codeword(llr, 16, 15);
    send_control(3, 4095, 1);
    send_codeword(llr, 16, 15);
    send_control(1, 3071, 1);
    send_codeword(llr, 16, 15);
    wait_idle();
    $display("caps above 3072 checked, %0d checks so far", checks);

    // short column packet: code 1 stays unwritten with its old n
    send_columns(1, 64, 13, 11, 10);
    send_control(1, 192, 1);
    send_codeword(llr, 16, 15);
    // beat 32 without tlast, and headers with n out of range
    send_columns(2, 90, 15, 35, 34);
    send_columns(3, 0, 17, 33, 32);
    send_columns(3, 129, 19, 33, 32);
    send_control(2, 192, 1);
    send_codeword(llr, 16, 15);
    send_control(3, 192, 1);
    send_codeword(llr, 16, 15);
    wait_idle();
    $display("short column packets checked, %0d checks so far", checks);

    // codeword packets cut short or too long are discarded, and their numbers are used up
    send_control(0, 192, 1);
    send_codeword(llr, 8, 7);
    send_codeword(llr, 17, 16);
    send_codeword(llr, 16, 15);
    wait_idle();
    $display("discarded codewords checked, %0d checks so far", checks);

    // core reset in mid-packet: the sender goes on, and the rest of the packet is dropped
    // beats 6 to 8 read as a column header for code 0, so a missed drop would overwrite its columns
    random_llr(llr, 20);
    for (int beat = 6; beat <= 8; beat++) begin
      llr[8 * beat] = 6'h01;
      llr[8 * beat + 1] = 6'h00;
      llr[8 * beat + 2] = 6'd40;
    end
    plain_lanes = 1'b1;
    rest_user = 1;
    send_with_core_reset(llr);
    expected.delete();
    committed = 0;
    plain_lanes = 1'b0;
    rest_user = -1;
    random_llr(llr, 20);
    send_codeword(llr, 16, 15);
    wait_idle();
    expect_equal(expected[0].written, 0, "written after core reset");
    $display("core reset in mid-packet checked, %0d checks so far", checks);

    // fabric reset in mid column packet and with codewords in flight
    send_columns(0, 100, 21, 33, 32);
    send_control(0, 192, 1);
    random_llr(llr, 20);
    send_codeword(llr, 16, 15);
    send_codeword(llr, 16, 15);
    send_columns_with_fabric_reset(0, 100, 23);
    for (int position = 0; position < 128; position++) begin
      model_known[0][position] = 1'b0;
    end
    model_written[0] = 1'b0;
    send_codeword(llr, 16, 15);
    wait_idle();
    expect_equal(expected[0].written, 0, "written after a cut column packet");
    expect_equal(expected[0].cap, 192, "cap kept over a fabric reset");
    send_columns(0, 100, 25, 33, 32);
    send_codeword(llr, 16, 15);
    wait_idle();
    $display("fabric reset checked, %0d checks so far", checks);

    // stream at the ingress line rate
    gap_percent = 0;
    measure = 1'b1;
    stream(12);
    $display("latency: last beat pop to commit %0d, to rank start %0d, to rank_done %0d",
             commit_cycle - pop_last_cycle, rank_start_cycle - pop_last_cycle, rank_done_cycle - pop_last_cycle);
    $display("latency: rank_done to load start %0d, load start to first issue %0d, to load_done %0d, to test_start %0d",
             load_start_cycle - rank_done_cycle, first_issue_cycle - load_start_cycle,
             load_done_cycle - load_start_cycle, test_start_cycle - load_start_cycle);

    // random traffic with gaps and random test lengths
    gap_percent = 30;
    for (int round = 0; round < 20; round++) begin
      int choice;
      choice = $urandom_range(9);
      test_length = $urandom_range(1, 60);
      if (choice == 0) begin
        send_control($urandom_range(3), $urandom_range(1, 3072), 1);
      end else begin
        random_llr(llr, 1 + $urandom_range(30));
        send_codeword(llr, 16, 15);
      end
    end
    wait_idle();
    stop_stream();

    $display("seed %0d: %0d checks, %0d errors, %0d codewords since the last reset", seed, checks, errors, committed);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("BENCH FAIL: timeout");
    $finish;
  end

endmodule
