`timescale 1ps/1ps

// Copy A is the device under test. Copy B sees the same clocks and streams, and its core reset falls
// just after the fabric edge at which A's can first be taken, so B holds the values that a register of
// A would hold if it took the reset one edge late. After that edge, a random bit mask of each register
// in the list below is copied from B into A, which gives A the spread between the clears that a
// synchronous reset arriving late in the edge can leave. A register that the assertion cleared at once
// is left alone.

module orbg_reset_edge_tb;

  parameter int TILES = 16;
  localparam int SCAN_CHAINS = TILES * 3 + 16 + 1;
  localparam int CORE_PERIOD = 678;
  localparam int FABRIC_PERIOD = 2034;
  localparam int FABRIC_FIRST_RISE = 1267;
  localparam int RESET_LENGTH = 4 * FABRIC_PERIOD;
  localparam int SECOND_EDGE_WINDOW = 678;
  localparam int BATCH = 3;
  localparam int ROUND = BATCH + 2;
  localparam int BEATS = 16;
  localparam int MAX_CODEWORDS = 1024;
  localparam int REGISTERS = 16;
  localparam int WAIT_CYCLES = 4000;
  localparam int QUEUE_CYCLES = 300;
  localparam int QUIET_CYCLES = 3000;

  // clocks
  // The fabric edges sit 250 ps after a core rising edge. The fabric clock also takes the snapshot of
  // copy A just before the edge, because another process woken at that time could run after it.
  logic   core_clk = 1'b0;
  logic   fabric_clk = 1'b0;
  longint snapshot_edge = -1;
  bit     snapshot_taken = 1'b0;

  initial begin
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #(FABRIC_FIRST_RISE);
    forever begin
      if ($time == snapshot_edge) begin
        snapshot(after_assertion);
        snapshot_taken = 1'b1;
      end
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2);
    end
  end

  task automatic wait_fabric(input int cycles);
    repeat (cycles) begin
      @(posedge fabric_clk);
    end
  endtask

  // two copies, index 0 is A and 1 is B
  logic                   core_rst_n [2];
  logic                   fabric_rst_n;
  logic [63:0]            s_axis_tdata = '0;
  logic                   s_axis_tlast = 1'b0;
  logic                   s_axis_tvalid = 1'b0;
  logic                   s_axis_tready [2];
  logic [63:0]            m_axis_tdata [2];
  logic                   m_axis_tlast [2];
  logic                   m_axis_tvalid [2];
  logic                   m_axis_tready = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_out [2];

  orbg_top #(
    .TILES (TILES)
  ) copy_a (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n[0]),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready[0]),
    .m_axis_tdata  (m_axis_tdata[0]),
    .m_axis_tlast  (m_axis_tlast[0]),
    .m_axis_tvalid (m_axis_tvalid[0]),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out[0])
  );

  orbg_top #(
    .TILES (TILES)
  ) copy_b (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n[1]),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready[1]),
    .m_axis_tdata  (m_axis_tdata[1]),
    .m_axis_tlast  (m_axis_tlast[1]),
    .m_axis_tvalid (m_axis_tvalid[1]),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out[1])
  );

  // registers that can take a core reset late
  string register_name [REGISTERS] = '{
    "u_core_reset_copy.second_q",
    "u_fabric_reset_sync.second_q",
    "u_egress.u_fifo.read_pointer",
    "u_egress.u_fifo.read_gray",
    "u_egress.u_fifo.u_write_gray_sync.first_q",
    "u_egress.u_fifo.u_write_gray_sync.q",
    "u_egress.u_output.valid_q",
    "u_egress.u_output.beat_q",
    "u_ingress.u_framer.ready_q",
    "u_ingress.u_framer.inside_q",
    "u_ingress.u_framer.dropping_q",
    "u_ingress.u_framer.number_q",
    "u_ingress.u_fifo.write_binary_q",
    "u_ingress.u_fifo.write_gray_q",
    "u_ingress.u_fifo.u_read_sync.first_q",
    "u_ingress.u_fifo.u_read_sync.q"
  };
  int register_width [REGISTERS] = '{1, 1, 3, 3, 3, 3, 1, 2, 1, 1, 1, 16, 4, 4, 4, 4};

  logic [15:0] before_assertion [REGISTERS];
  logic [15:0] after_assertion [REGISTERS];

  function automatic logic [15:0] read_register(input int copy, input int index);
    if (copy == 0) begin
      case (index)
        0:  return 16'(copy_a.u_core_reset_copy.second_q);
        1:  return 16'(copy_a.u_fabric_reset_sync.second_q);
        2:  return 16'(copy_a.u_egress.u_fifo.read_pointer);
        3:  return 16'(copy_a.u_egress.u_fifo.read_gray);
        4:  return 16'(copy_a.u_egress.u_fifo.u_write_gray_sync.first_q);
        5:  return 16'(copy_a.u_egress.u_fifo.u_write_gray_sync.q);
        6:  return 16'(copy_a.u_egress.u_output.valid_q);
        7:  return 16'(copy_a.u_egress.u_output.beat_q);
        8:  return 16'(copy_a.u_ingress.u_framer.ready_q);
        9:  return 16'(copy_a.u_ingress.u_framer.inside_q);
        10: return 16'(copy_a.u_ingress.u_framer.dropping_q);
        11: return 16'(copy_a.u_ingress.u_framer.number_q);
        12: return 16'(copy_a.u_ingress.u_fifo.write_binary_q);
        13: return 16'(copy_a.u_ingress.u_fifo.write_gray_q);
        14: return 16'(copy_a.u_ingress.u_fifo.u_read_sync.first_q);
        default: return 16'(copy_a.u_ingress.u_fifo.u_read_sync.q);
      endcase
    end
    case (index)
      0:  return 16'(copy_b.u_core_reset_copy.second_q);
      1:  return 16'(copy_b.u_fabric_reset_sync.second_q);
      2:  return 16'(copy_b.u_egress.u_fifo.read_pointer);
      3:  return 16'(copy_b.u_egress.u_fifo.read_gray);
      4:  return 16'(copy_b.u_egress.u_fifo.u_write_gray_sync.first_q);
      5:  return 16'(copy_b.u_egress.u_fifo.u_write_gray_sync.q);
      6:  return 16'(copy_b.u_egress.u_output.valid_q);
      7:  return 16'(copy_b.u_egress.u_output.beat_q);
      8:  return 16'(copy_b.u_ingress.u_framer.ready_q);
      9:  return 16'(copy_b.u_ingress.u_framer.inside_q);
      10: return 16'(copy_b.u_ingress.u_framer.dropping_q);
      11: return 16'(copy_b.u_ingress.u_framer.number_q);
      12: return 16'(copy_b.u_ingress.u_fifo.write_binary_q);
      13: return 16'(copy_b.u_ingress.u_fifo.write_gray_q);
      14: return 16'(copy_b.u_ingress.u_fifo.u_read_sync.first_q);
      default: return 16'(copy_b.u_ingress.u_fifo.u_read_sync.q);
    endcase
  endfunction

  // force and release at once leaves the value in the register until its next clock edge
  task automatic deposit(input int index, input logic [15:0] value);
    case (index)
      0: begin
        force copy_a.u_core_reset_copy.second_q = value[0];
        release copy_a.u_core_reset_copy.second_q;
      end
      1: begin
        force copy_a.u_fabric_reset_sync.second_q = value[0];
        release copy_a.u_fabric_reset_sync.second_q;
      end
      2: begin
        force copy_a.u_egress.u_fifo.read_pointer = value[2:0];
        release copy_a.u_egress.u_fifo.read_pointer;
      end
      3: begin
        force copy_a.u_egress.u_fifo.read_gray = value[2:0];
        release copy_a.u_egress.u_fifo.read_gray;
      end
      4: begin
        force copy_a.u_egress.u_fifo.u_write_gray_sync.first_q = value[2:0];
        release copy_a.u_egress.u_fifo.u_write_gray_sync.first_q;
      end
      5: begin
        force copy_a.u_egress.u_fifo.u_write_gray_sync.q = value[2:0];
        release copy_a.u_egress.u_fifo.u_write_gray_sync.q;
      end
      6: begin
        force copy_a.u_egress.u_output.valid_q = value[0];
        release copy_a.u_egress.u_output.valid_q;
      end
      7: begin
        force copy_a.u_egress.u_output.beat_q = value[1:0];
        release copy_a.u_egress.u_output.beat_q;
      end
      8: begin
        force copy_a.u_ingress.u_framer.ready_q = value[0];
        release copy_a.u_ingress.u_framer.ready_q;
      end
      9: begin
        force copy_a.u_ingress.u_framer.inside_q = value[0];
        release copy_a.u_ingress.u_framer.inside_q;
      end
      10: begin
        force copy_a.u_ingress.u_framer.dropping_q = value[0];
        release copy_a.u_ingress.u_framer.dropping_q;
      end
      11: begin
        force copy_a.u_ingress.u_framer.number_q = value;
        release copy_a.u_ingress.u_framer.number_q;
      end
      12: begin
        force copy_a.u_ingress.u_fifo.write_binary_q = value[3:0];
        release copy_a.u_ingress.u_fifo.write_binary_q;
      end
      13: begin
        force copy_a.u_ingress.u_fifo.write_gray_q = value[3:0];
        release copy_a.u_ingress.u_fifo.write_gray_q;
      end
      14: begin
        force copy_a.u_ingress.u_fifo.u_read_sync.first_q = value[3:0];
        release copy_a.u_ingress.u_fifo.u_read_sync.first_q;
      end
      default: begin
        force copy_a.u_ingress.u_fifo.u_read_sync.q = value[3:0];
        release copy_a.u_ingress.u_fifo.u_read_sync.q;
      end
    endcase
  endtask

  function automatic void snapshot(output logic [15:0] values [REGISTERS]);
    for (int index = 0; index < REGISTERS; index++) begin
      values[index] = read_register(0, index);
    end
  endfunction

  // model results
  logic [64:0] codewords [MAX_CODEWORDS * BEATS];
  logic [64:0] results [MAX_CODEWORDS * 3];
  int          codeword_count;

  // bookkeeping
  int errors = 0;
  int reset_index = -1;
  int lost_at [MAX_CODEWORDS];

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps, reset %0d: %s", $time, reset_index, message);
  endtask

  function automatic string copy_name(input int copy);
    return (copy == 0) ? "A" : "B";
  endfunction

  // result checks, one set per copy
  bit          checking = 1'b0;
  int          due [2][$];
  int          last_number [2] = '{-1, -1};
  int          optional [2] = '{-1, -1};
  int          results_seen [2] = '{0, 0};
  int          results_total = 0;
  logic [64:0] packet [2][3];
  int          packet_beats [2] = '{0, 0};
  bit          stalled [2] = '{1'b0, 1'b0};
  logic [64:0] stalled_beat [2];

  task automatic check_result(input int copy);
    int    number;
    bit    exact;
    string what;

    number = int'(packet[copy][2][47:32]);
    exact = number < codeword_count;
    for (int beat = 0; beat < 3; beat++) begin
      if (exact && packet[copy][beat] !== results[3 * number + beat]) begin
        exact = 1'b0;
      end
    end
    results_seen[copy]++;
    results_total++;
    what = $sformatf("copy %s: result %0d (%h %h %h)", copy_name(copy), number,
                     packet[copy][0][63:0], packet[copy][1][63:0], packet[copy][2][63:0]);

    if (!exact) begin
      fail($sformatf("%s is not the model's result for its number", what));
    end
    if (due[copy].size() > 0 && number == due[copy][0]) begin
      void'(due[copy].pop_front());
      last_number[copy] = number;
    end else if (exact && number == optional[copy] && last_number[copy] == number - 1) begin
      $display("copy %s: result %0d was taken at E2, where the core reset took effect", copy_name(copy), number);
      last_number[copy] = number;
    end else if (number < codeword_count && lost_at[number] >= 0) begin
      fail($sformatf("%s left, but it was queued at core reset %0d and is lost", what, lost_at[number]));
    end else if (number <= last_number[copy]) begin
      fail($sformatf("%s left after result %0d, so it was sent again", what, last_number[copy]));
    end else if (due[copy].size() == 0) begin
      fail($sformatf("%s left while no result was due", what));
    end else begin
      fail($sformatf("%s left while result %0d was due", what, due[copy][0]));
    end
  endtask

  task automatic check_port(input int copy);
    logic [64:0] beat;

    beat = {m_axis_tlast[copy], m_axis_tdata[copy]};
    if ($isunknown({m_axis_tvalid[copy], s_axis_tready[copy]}) || (m_axis_tvalid[copy] && $isunknown(beat))) begin
      fail($sformatf("copy %s: unknown value on a port", copy_name(copy)));
    end
    if (stalled[copy] && !m_axis_tvalid[copy]) begin
      fail($sformatf("copy %s: m_axis_tvalid fell before its handshake", copy_name(copy)));
    end else if (stalled[copy] && beat !== stalled_beat[copy]) begin
      fail($sformatf("copy %s: m_axis beat changed from %h to %h while stalled", copy_name(copy),
                     stalled_beat[copy], beat));
    end

    if (m_axis_tvalid[copy] && m_axis_tready) begin
      packet[copy][packet_beats[copy]] = beat;
      packet_beats[copy]++;
      if (beat[64] || packet_beats[copy] == 3) begin
        if (beat[64] && packet_beats[copy] == 3) begin
          check_result(copy);
        end else begin
          fail($sformatf("copy %s: result of %0d beats, tlast %b", copy_name(copy), packet_beats[copy], beat[64]));
        end
        packet_beats[copy] = 0;
      end
    end

    stalled[copy] = m_axis_tvalid[copy] && !m_axis_tready;
    stalled_beat[copy] = beat;
  endtask

  always @(posedge fabric_clk) begin
    if (checking) begin
      check_port(0);
      check_port(1);
    end
  end

  // ingress driver
  // both copies must take every beat at the same edge, or their streams part
  task automatic send_codeword(input int number);
    due[0].push_back(number);
    due[1].push_back(number);
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge fabric_clk);
      s_axis_tvalid <= 1'b1;
      {s_axis_tlast, s_axis_tdata} <= codewords[BEATS * number + beat];
      @(posedge fabric_clk);
      while (!(s_axis_tready[0] && s_axis_tready[1])) begin
        if (s_axis_tready[0] != s_axis_tready[1]) begin
          fail($sformatf("s_axis_tready differs between the copies (A %b, B %b)", s_axis_tready[0], s_axis_tready[1]));
        end
        @(posedge fabric_clk);
      end
    end
    @(negedge fabric_clk);
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  task automatic wait_drained(input string what);
    int cycles = 0;
    while ((due[0].size() > 0 || due[1].size() > 0 || m_axis_tvalid[0] || m_axis_tvalid[1]) && cycles < WAIT_CYCLES) begin
      @(posedge fabric_clk);
      cycles++;
    end
    for (int copy = 0; copy < 2; copy++) begin
      if (due[copy].size() > 0) begin
        fail($sformatf("copy %s: results %p not received %s", copy_name(copy), due[copy], what));
        due[copy].delete();
      end
    end
  endtask

  task automatic wait_presented();
    int cycles = 0;
    while (!(m_axis_tvalid[0] && m_axis_tvalid[1]) && cycles < WAIT_CYCLES) begin
      @(posedge fabric_clk);
      cycles++;
    end
    if (cycles == WAIT_CYCLES) begin
      fail($sformatf("no result presented (m_axis_tvalid A %b, B %b)", m_axis_tvalid[0], m_axis_tvalid[1]));
    end
  endtask

  // core reset
  // A falls x ps before the fabric edge E1, and B 2 ps after it. A wide x must be taken at E1 by
  // every register of A, so it gets no deposits.
  // With the held result at beat 2, its last beat is taken at E2. Where the reset takes effect at E2,
  // the first queued result can be taken there too and is then sent whole, so it may follow the held
  // one in B, and in A when x is in the window for E2.
  int deposits_total = 0;

  task automatic core_reset(input int x, input int first, input int held_beats, output int deposits);
    longint edge_time;

    deposits = 0;
    edge_time = FABRIC_FIRST_RISE + ((($time + x + 20 - FABRIC_FIRST_RISE) + FABRIC_PERIOD - 1) / FABRIC_PERIOD) * FABRIC_PERIOD;
    #(edge_time - x - $time);
    snapshot(before_assertion);
    snapshot_taken = 1'b0;
    snapshot_edge = edge_time;
    core_rst_n[0] = 1'b0;

    #(edge_time + 1 - $time);
    if (!snapshot_taken) begin
      fail("no snapshot before the fabric edge");
    end
    optional[0] = (held_beats == 2 && x < SECOND_EDGE_WINDOW) ? first + 1 : -1;
    optional[1] = (held_beats == 2) ? first + 1 : -1;
    if (held_beats >= 0) begin
      for (int number = first + 1; number < first + BATCH; number++) begin
        lost_at[number] = reset_index;
        for (int copy = 0; copy < 2; copy++) begin
          int kept [$];
          foreach (due[copy][position]) begin
            if (due[copy][position] != number) begin
              kept.push_back(due[copy][position]);
            end
          end
          due[copy] = kept;
        end
      end
    end

    if (x < SECOND_EDGE_WINDOW) begin
      for (int index = 0; index < REGISTERS; index++) begin
        logic [15:0] early;
        logic [15:0] late;
        logic [15:0] mask;
        logic [15:0] value;

        // cleared by the assertion itself, so never late
        if (before_assertion[index] != after_assertion[index]) begin
          $display("skipped: reset %0d, %s cleared by the assertion", reset_index, register_name[index]);
          continue;
        end
        early = read_register(0, index);
        late = read_register(1, index);
        mask = 16'($urandom) & 16'((32'd1 << register_width[index]) - 1);
        value = (early & ~mask) | (late & mask);
        if (value == early) begin
          continue;
        end
        deposit(index, value);
        if (read_register(0, index) != value) begin
          fail($sformatf("deposit of %h into %s read back as %h", value, register_name[index], read_register(0, index)));
        end
        deposits++;
        $display("deposit: reset %0d, %s %h -> %h (B %h)", reset_index, register_name[index], early, value, late);
      end
    end

    #1;
    core_rst_n[1] = 1'b0;
    if (held_beats == 2) begin
      m_axis_tready = 1'b1;
      #(FABRIC_PERIOD - 1);
      m_axis_tready = 1'b0;
      #(RESET_LENGTH - FABRIC_PERIOD + 1);
    end else begin
      #(RESET_LENGTH);
    end
    core_rst_n[0] = 1'b1;
    core_rst_n[1] = 1'b1;
  endtask

  // rounds
  int seed = 1;
  int resets = 16;

  initial begin
    string path;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    void'($urandom(seed));
    if (!$value$plusargs("codewords=%d", codeword_count)) begin
      $fatal(1, "no +codewords=N");
    end
    if (codeword_count > MAX_CODEWORDS || ROUND * resets > codeword_count) begin
      $fatal(1, "%0d codewords for %0d resets", codeword_count, resets);
    end
    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "no +stimulus=FILE");
    end
    $readmemh(path, codewords);
    if (!$value$plusargs("expected=%s", path)) begin
      $fatal(1, "no +expected=FILE");
    end
    $readmemh(path, results);
    foreach (lost_at[number]) begin
      lost_at[number] = -1;
    end

    // both resets, falling after time 0 so that the synchronizers see an edge
    core_rst_n[0] = 1'b1;
    core_rst_n[1] = 1'b1;
    fabric_rst_n = 1'b1;
    #1;
    core_rst_n[0] = 1'b0;
    core_rst_n[1] = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_LENGTH + 100);
    core_rst_n[0] = 1'b1;
    core_rst_n[1] = 1'b1;
    fabric_rst_n = 1'b1;
    wait_fabric(8);
    checking = 1'b1;

    for (int round = 0; round < resets; round++) begin
      int    first;
      bit    queued;
      bit    wide;
      int    held_beats;
      int    x;
      int    deposits;
      string shown;
      int    queued_a;
      int    queued_b;

      first = ROUND * round;
      queued = round % 2;
      wide = (round % 8 == 3) || (round % 8 == 6);
      held_beats = queued ? (round / 2 + seed) % 3 : -1;

      // case a: the batch leaves and the FIFO is empty
      // case b: the first result is held on the port and the other two are queued
      if (!queued) begin
        @(negedge fabric_clk);
        m_axis_tready <= 1'b1;
        for (int number = first; number < first + BATCH; number++) begin
          send_codeword(number);
        end
        wait_drained("before the core reset");
        wait_fabric($urandom_range(2, 40));
      end else begin
        @(negedge fabric_clk);
        m_axis_tready <= 1'b0;
        for (int number = first; number < first + BATCH; number++) begin
          send_codeword(number);
        end
        wait_presented();
        if (held_beats > 0) begin
          @(negedge fabric_clk);
          m_axis_tready <= 1'b1;
          repeat (held_beats) begin
            @(negedge fabric_clk);
          end
          m_axis_tready <= 1'b0;
        end
        wait_fabric(QUEUE_CYCLES);
        queued_a = 3'(copy_a.u_egress.u_fifo.write_pointer - copy_a.u_egress.u_fifo.read_pointer);
        queued_b = 3'(copy_b.u_egress.u_fifo.write_pointer - copy_b.u_egress.u_fifo.read_pointer);
        if (queued_a != BATCH - 1 || queued_b != BATCH - 1) begin
          fail($sformatf("%0d results queued in A and %0d in B before the core reset, expected %0d", queued_a,
                         queued_b, BATCH - 1));
        end
      end

      reset_index = round;
      results_seen = '{0, 0};
      x = wide ? $urandom_range(SECOND_EDGE_WINDOW, FABRIC_PERIOD - 1) : $urandom_range(1, SECOND_EDGE_WINDOW - 1);
      core_reset(x, first, held_beats, deposits);
      deposits_total += deposits;

      if (queued) begin
        wait_fabric($urandom_range(1, 20));
        @(negedge fabric_clk);
        m_axis_tready <= 1'b1;
      end
      for (int number = first + BATCH; number < first + ROUND; number++) begin
        send_codeword(number);
      end
      wait_drained("after the core reset");

      shown = queued ? $sformatf("b held at beat %0d", held_beats) : "a";
      $display("reset %0d: case %s, x %0d ps, deposits %0d, results A %0d B %0d", round, shown, x, deposits,
               results_seen[0], results_seen[1]);
    end

    // nothing more may leave
    wait_fabric(QUIET_CYCLES);
    for (int copy = 0; copy < 2; copy++) begin
      if (packet_beats[copy] != 0) begin
        fail($sformatf("copy %s: %0d beats of an unfinished result", copy_name(copy), packet_beats[copy]));
      end
    end

    $display("seed %0d: %0d resets, %0d deposits, %0d results checked, %0d errors", seed, resets, deposits_total,
             results_total, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #1;
    wait_fabric(20000 + 3000 * resets);
    $display("watchdog: reset %0d, results due A %p B %p", reset_index, due[0], due[1]);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
