`timescale 1ps/1ps

// Ingress handshake at a core reset, and the column beat period of a code packet.
//
// The stream partner samples s_axis_tready through a wire delay within its 900 ps output budget, as
// a flip-flop a partition away does, and counts a transfer only where its delayed copy of tready and
// its own tvalid are high at a rising edge of fabric_clk. core_rst_n is asserted inside that delay
// before the edge that offers a packet's tlast beat or its first beat. The bench checks that only
// the cut packet is lost, that every other codeword reaches the parser whole, and that its codeword
// number is the partner's count of first beats before it. It also checks that s_axis_tready moves
// only at fabric edges.
//
// The column case sends four code packets back to back at the line rate and checks that the parser
// takes a column beat every 16 core cycles, so that a packet's 32 column beats take 512 core cycles
// of writes, and that the columns, n and written bits are those of the packets.
//
// The units are connected as in orbg_top, with .* for the ports whose names match the bench's.

module orbg_ingress_tb;

  localparam int CORE_PS = 678;
  localparam int FABRIC_PS = 2034;
  localparam int RESET_PS = 4 * FABRIC_PS;
  localparam int DRIVE_PS = 150;
  localparam int PACKETS = 6;
  localparam int CUT = 2;

  // clocks
  logic   core_clk = 1'b0;
  logic   fabric_clk = 1'b0;
  int     fabric_phase_ps;
  longint cycle = 0;
  longint fabric_edge_time = -1;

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

  always @(posedge fabric_clk) begin
    fabric_edge_time = $time;
  end

  // resets, as in orbg_top
  // released at time 0 and asserted by the first case, so that the synchronizers see a falling edge;
  // the monitors start with that first assertion
  logic core_rst_raw_n = 1'b1;
  logic fabric_rst_raw_n = 1'b1;
  bit   started = 1'b0;
  logic core_sync_rst_n;
  logic fabric_sync_rst_n;
  logic fabric_core_rst_n;
  logic core_fabric_rst_n;
  logic pipe_rst_n;
  logic front_rst_n;

  orbg_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_raw_n),
    .d           (1'b1),
    .test_mode   (1'b0),
    .rst_n       (core_sync_rst_n)
  );

  orbg_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_fabric_reset_sync (
    .clk         (fabric_clk),
    .async_rst_n (fabric_rst_raw_n),
    .d           (1'b1),
    .test_mode   (1'b0),
    .rst_n       (fabric_sync_rst_n)
  );

  orbg_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset_copy (
    .clk         (fabric_clk),
    .async_rst_n (core_rst_raw_n),
    .d           (core_sync_rst_n),
    .test_mode   (1'b0),
    .rst_n       (fabric_core_rst_n)
  );

  orbg_reset_sync u_fabric_reset_copy (
    .clk         (core_clk),
    .async_rst_n (fabric_rst_raw_n),
    .d           (fabric_sync_rst_n),
    .test_mode   (1'b0),
    .rst_n       (core_fabric_rst_n)
  );

  assign pipe_rst_n = core_sync_rst_n & core_fabric_rst_n;

  orbg_reset_sync u_front_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_raw_n),
    .d           (pipe_rst_n),
    .test_mode   (1'b0),
    .rst_n       (front_rst_n)
  );

  // units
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
    .*,
    .fabric_rst_n      (fabric_sync_rst_n),
    .pipe_rst_n        (front_rst_n)
  );

  orbg_config u_config (
    .*,
    .core_rst_n       (core_sync_rst_n),
    .pipe_rst_n       (front_rst_n)
  );

  orbg_sorter u_sorter (
    .*,
    .pipe_rst_n      (front_rst_n)
  );

  orbg_context u_context (
    .*
  );

  orbg_column_store u_store (
    .*,
    .core_rst_n        (core_sync_rst_n),
    .pipe_rst_n        (front_rst_n)
  );

  // bookkeeping
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endtask

  task automatic expect_equal(input longint actual, input longint wanted, input string what);
    checks++;
    if (actual != wanted) begin
      fail($sformatf("%s is %0d, expected %0d", what, actual, wanted));
    end
  endtask

  // egress stand-in: a context is released some cycles after its test starts
  int release_wait [$];

  always @(posedge core_clk) begin
    egress_release <= 1'b0;
    if (!front_rst_n || !started) begin
      release_wait.delete();
    end else begin
      if (test_start) begin
        release_wait.push_back(12);
      end
      if (release_wait.size() > 0) begin
        if (release_wait[0] == 0) begin
          egress_release <= 1'b1;
          void'(release_wait.pop_front());
        end else begin
          release_wait[0] = release_wait[0] - 1;
        end
      end
    end
  end

  // s_axis_tready as the partner sees it, a wire delay after the port
  int     partner_delay = 1;
  longint ready_time [$];
  logic   ready_value [$];

  always @(s_axis_tready) begin
    ready_time.push_back($time);
    ready_value.push_back(s_axis_tready);
    if (ready_time.size() > 64) begin
      void'(ready_time.pop_front());
      void'(ready_value.pop_front());
    end
  end

  function automatic logic ready_at(input longint when);
    for (int i = ready_time.size() - 1; i >= 0; i--) begin
      if (ready_time[i] <= when) begin
        return ready_value[i];
      end
    end
    return 1'b0;
  endfunction

  // tready moves only at fabric edges
  bit checking = 1'b0;

  always @(s_axis_tready) begin
    if (checking && $time != fabric_edge_time) begin
      checks++;
      fail($sformatf("s_axis_tready moved to %0b between fabric edges", s_axis_tready));
    end
  end

  // tready is low while either reset holds, except at the first edge after a core reset's assertion
  logic core_rst_edge_n = 1'b0;

  always @(posedge fabric_clk) begin
    if (checking && (!fabric_sync_rst_n || !(core_rst_raw_n || core_rst_edge_n)) && s_axis_tready) begin
      fail("s_axis_tready high during reset");
    end
    core_rst_edge_n <= core_rst_raw_n;
  end

  // stream partner
  typedef struct {
    logic [63:0] data;
    bit          user;
    bit          last;
    int          packet;
    int          beat;
  } beat_t;

  beat_t  pending [$];
  int     gap_before [int];
  int     idle = 0;
  int     partner_count = 0;
  int     partner_number [int];
  int     transfers = 0;
  bit     armed = 1'b0;
  int     target_packet;
  int     target_beat;
  bit     target_offered = 1'b0;
  bit     target_taken = 1'b0;
  event   target_presented;

  always @(posedge fabric_clk) begin
    if (s_axis_tvalid) begin
      bit    taken;
      beat_t head;
      taken = ready_at($time - partner_delay);
      head = pending[0];
      if (armed && target_offered && head.packet == target_packet && head.beat == target_beat) begin
        target_taken = taken;
        armed = 1'b0;
      end
      if (taken) begin
        void'(pending.pop_front());
        transfers++;
        if (head.beat == 0 && !head.user) begin
          partner_number[head.packet] = partner_count;
          partner_count++;
        end
      end
    end
  end

  always @(posedge fabric_clk) begin
    #(DRIVE_PS);
    if (idle > 0) begin
      idle--;
      s_axis_tvalid = 1'b0;
    end else if (pending.size() == 0) begin
      s_axis_tvalid = 1'b0;
    end else if (pending[0].beat == 0 && gap_before.exists(pending[0].packet)) begin
      // the gap starts once the previous packet has gone
      idle = gap_before[pending[0].packet] - 1;
      gap_before.delete(pending[0].packet);
      s_axis_tvalid = 1'b0;
    end else begin
      s_axis_tdata = pending[0].data;
      s_axis_tuser = pending[0].user;
      s_axis_tlast = pending[0].last;
      s_axis_tvalid = 1'b1;
      if (armed && !target_offered && pending[0].packet == target_packet && pending[0].beat == target_beat) begin
        target_offered = 1'b1;
        ->target_presented;
      end
    end
  end

  // codeword packets: lane 0 carries the packet, lane 1 the beat, tuser is high on beat 1 and random
  // on the later beats, where it is ignored
  task automatic queue_codeword(input int packet);
    for (int beat = 0; beat < 16; beat++) begin
      beat_t b;
      for (int lane = 0; lane < 8; lane++) begin
        b.data[8 * lane +: 8] = 8'($urandom);
      end
      b.data[5:0] = 6'(packet);
      b.data[13:8] = 6'(beat);
      b.user = (beat == 0) ? 1'b0 : ((beat == 1) ? 1'b1 : 1'($urandom));
      b.last = beat == 15;
      b.packet = packet;
      b.beat = beat;
      pending.push_back(b);
    end
  endtask

  function automatic bit [15:0] column_of(input int code, input int position);
    return 16'({code[1:0], position[6:0], 7'((position * 53 + code * 29 + 5) % 128)});
  endfunction

  task automatic queue_columns(input int packet, input int code, input int n);
    for (int beat = 0; beat < 33; beat++) begin
      beat_t b;
      b.data = {$urandom, $urandom};
      if (beat == 0) begin
        b.data[3:0] = 4'd1;
        b.data[9:8] = 2'(code);
        b.data[23:16] = 8'(n);
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          b.data[16 * lane +: 16] = column_of(code, 4 * (beat - 1) + lane);
        end
      end
      b.user = (beat == 0) ? 1'b1 : 1'($urandom);
      b.last = beat == 32;
      b.packet = packet;
      b.beat = beat;
      pending.push_back(b);
    end
  endtask

  // codewords as the parser hands them on
  typedef struct {
    int packet;
    int number;
  } codeword_t;

  codeword_t committed [$];
  bit        word_open = 1'b0;
  int        word_packet;
  int        word_number;
  int        word_beats;

  always @(posedge core_clk) begin
    if (!front_rst_n || !started) begin
      word_open = 1'b0;
    end else begin
      if (beat_valid) begin
        if (beat_first) begin
          checks++;
          if (!open_valid) begin
            fail("first beat without open_valid");
          end
          word_open = 1'b1;
          word_packet = int'(beat_llr[5:0]);
          word_number = int'(open_number);
          word_beats = 0;
        end
        if (!word_open) begin
          fail("codeword beat outside a codeword");
        end else begin
          checks++;
          if (int'(beat_llr[5:0]) != word_packet || int'(beat_llr[11:6]) != word_beats ||
              int'(beat_index) != word_beats) begin
            fail($sformatf("beat %0d of packet %0d's codeword is beat %0d of packet %0d (index %0d)",
                           word_beats, word_packet, beat_llr[11:6], beat_llr[5:0], beat_index));
          end
          word_beats++;
        end
      end
      if (beat_commit) begin
        codeword_t word;
        expect_equal(word_beats, 16, "beats of a committed codeword");
        word.packet = word_packet;
        word.number = word_number;
        committed.push_back(word);
        word_open = 1'b0;
      end
    end
  end

  // column beats as the parser takes them, and the column-write engine's last write of each packet
  longint column_cycles [$];
  longint last_write_cycle [$];

  always @(posedge core_clk) begin
    if (started && front_rst_n && column_valid) begin
      column_cycles.push_back(cycle);
    end
    if (started && cfg_sram_write && cfg_sram_address == 7'd127) begin
      last_write_cycle.push_back(cycle);
    end
  end

  // both resets at their minimum length, then wait for tready
  task automatic reset_both();
    checking = 1'b0;
    @(posedge fabric_clk);
    #(FABRIC_PS / 3);
    core_rst_raw_n = 1'b0;
    fabric_rst_raw_n = 1'b0;
    started = 1'b1;
    #(RESET_PS);
    core_rst_raw_n = 1'b1;
    fabric_rst_raw_n = 1'b1;
    pending.delete();
    gap_before.delete();
    partner_number.delete();
    partner_count = 0;
    committed.delete();
    column_cycles.delete();
    last_write_cycle.delete();
    repeat (12) @(posedge fabric_clk);
    checking = 1'b1;
  endtask

  task automatic wait_quiet();
    while (pending.size() > 0) begin
      @(posedge fabric_clk);
    end
    repeat (400) @(posedge core_clk);
  endtask

  // one reset case: packets 0 to PACKETS - 1, and core_rst_n asserted offset ps before the edge that
  // offers beat target of packet CUT, with the partner seeing tready delay ps late
  task automatic cut_case(input int delay, input int offset, input int target);
    string name;
    name = $sformatf("delay %0d ps, reset %0d ps before the edge of %s", delay, offset,
                     (target == 0) ? "a first beat" : "a tlast beat");
    reset_both();
    partner_delay = delay;
    for (int packet = 0; packet < PACKETS; packet++) begin
      queue_codeword(packet);
    end
    // ahead of a first beat, the packet before has ended and been parsed
    if (target == 0) begin
      gap_before[CUT] = 8;
    end
    target_packet = CUT;
    target_beat = target;
    target_offered = 1'b0;
    target_taken = 1'b0;
    armed = 1'b1;
    @(target_presented);
    #(FABRIC_PS - DRIVE_PS - offset);
    core_rst_raw_n = 1'b0;
    #(RESET_PS);
    core_rst_raw_n = 1'b1;
    wait_quiet();

    // inside the delay the partner still sees tready high at the cut
    checks++;
    if (offset < delay && !target_taken) begin
      fail($sformatf("%s: the partner did not count the beat at the cut, so the case was not exercised", name));
    end
    begin
      int wanted [$];
      for (int packet = 0; packet < PACKETS; packet++) begin
        if (packet != CUT) begin
          wanted.push_back(packet);
        end
      end
      expect_equal(committed.size(), wanted.size(), {name, ": codewords committed"});
      for (int i = 0; i < committed.size() && i < wanted.size(); i++) begin
        expect_equal(committed[i].packet, wanted[i], $sformatf("%s: packet of codeword %0d", name, i));
        if (partner_number.exists(committed[i].packet)) begin
          expect_equal(committed[i].number, partner_number[committed[i].packet],
                       $sformatf("%s: number of packet %0d", name, committed[i].packet));
        end else begin
          fail($sformatf("%s: packet %0d committed but never counted by the partner", name, committed[i].packet));
        end
      end
    end
    $display("case %s: %0d codewords committed", name, committed.size());
  endtask

  // four code packets back to back at the line rate
  task automatic column_case();
    int n [4];
    reset_both();
    partner_delay = 400;
    n = '{128, 100, 64, 17};
    for (int code = 0; code < 4; code++) begin
      queue_columns(code, code, n[code]);
    end
    wait_quiet();

    expect_equal(column_cycles.size(), 4 * 32, "column beats taken");
    expect_equal(last_write_cycle.size(), 4, "last writes of the packets");
    for (int code = 0; code < 4 && column_cycles.size() == 128 && last_write_cycle.size() == 4; code++) begin
      for (int beat = 1; beat < 32; beat++) begin
        expect_equal(column_cycles[32 * code + beat] - column_cycles[32 * code + beat - 1], 16,
                     $sformatf("code %0d: core cycles from column beat %0d to %0d", code, beat, beat + 1));
      end
      // the engine works from the cycle after a beat is taken, so a packet's writes fill the cycles
      // after its first column beat up to its last write
      expect_equal(last_write_cycle[code] - column_cycles[32 * code], 512,
                   $sformatf("code %0d: core cycles of the packet's column writes", code));
      $display("code %0d: 32 column beats in %0d core cycles", code,
               last_write_cycle[code] - column_cycles[32 * code]);
    end
    for (int code = 0; code < 4; code++) begin
      expect_equal(u_config.n_q[code], n[code], $sformatf("n of code %0d", code));
      expect_equal(u_config.written_q[code], 1, $sformatf("written bit of code %0d", code));
      for (int position = 0; position < 128; position++) begin
        expect_equal(u_store.g_sram[0].u_sram.u_ram.word[position][16 * code +: 16], column_of(code, position),
                     $sformatf("code %0d column %0d", code, position));
        expect_equal(u_store.g_sram[3].u_sram.u_ram.word[position][16 * code +: 16], column_of(code, position),
                     $sformatf("code %0d column %0d in the last copy", code, position));
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("seed: %0d, fabric phase %0d ps", seed, fabric_phase_ps);

    cut_case(400, 300, 15);
    cut_case(400, 300, 0);
    cut_case(800, 700, 15);
    cut_case(800, 700, 0);
    cut_case(880, 50, 15);
    cut_case(880, 50, 0);
    cut_case(250, 200, 15);
    cut_case(250, 200, 0);
    // outside the delay, where the partner already sees tready low
    cut_case(250, 600, 15);
    column_case();

    $display("seed %0d: %0d checks, %0d errors", seed, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("BENCH FAIL: time-out");
    $finish;
  end

endmodule
