module orbg_top_smoke_tb;

  timeunit 1ps;
  timeprecision 1ps;

  parameter int TILES = 16;
  localparam int SCAN_CHAINS = TILES * 3 + 16 + 1;
  localparam int CORE_PERIOD = 678;
  localparam int FABRIC_PERIOD = 2034;
  localparam int RESET_LENGTH = 4 * FABRIC_PERIOD;
  localparam int DEPTH = 4096;
  localparam int TIMEOUT_CYCLES = 200000;

  // step codes in bits 67:66 of a stimulus line
  localparam logic [1:0] STEP_NONE = 2'd0;
  localparam logic [1:0] STEP_HOLD = 2'd1;
  localparam logic [1:0] STEP_WAIT = 2'd2;
  localparam logic [1:0] STEP_CORE_RESET = 2'd3;

  logic        core_clk;
  logic        fabric_clk;
  logic        core_rst_n;
  logic        fabric_rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [SCAN_CHAINS-1:0] scan_out;

  orbg_top #(
    .TILES (TILES)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // clocks, fabric edges kept away from core edges
  // A clock that is held stays low and restarts on its own grid, at its rated period.
  bit core_hold = 1'b0;
  bit fabric_hold = 1'b0;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      if (!core_hold || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #250;
    forever begin
      #(FABRIC_PERIOD / 2);
      if (!fabric_hold || fabric_clk) begin
        fabric_clk = ~fabric_clk;
      end
    end
  end

  // vectors
  logic [67:0] stimulus [DEPTH];
  logic [64:0] expected [DEPTH];
  int          stimulus_count;
  int          expected_count;
  int          received;
  int          sent = 0;
  int          errors;
  bit          random_ready;

  initial begin
    string path;
    if (!$value$plusargs("stimulus_count=%d", stimulus_count) || !$value$plusargs("expected_count=%d", expected_count)) begin
      $fatal(1, "no +stimulus_count=N or +expected_count=N");
    end
    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "no +stimulus=FILE");
    end
    $readmemh(path, stimulus);
    if (!$value$plusargs("expected=%s", path)) begin
      $fatal(1, "no +expected=FILE");
    end
    $readmemh(path, expected);
  end

  // result receiver and stream checks
  logic        held_valid;
  logic [64:0] held_beat;

  initial begin
    received = 0;
    errors = 0;
    held_valid = 1'b0;
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n) begin
      if (held_valid && !m_axis_tvalid) begin
        $error("m_axis_tvalid fell before its handshake");
        errors++;
      end
      if (held_valid && m_axis_tvalid && {m_axis_tlast, m_axis_tdata} !== held_beat) begin
        $error("m_axis beat changed before its handshake");
        errors++;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (received >= expected_count) begin
          $error("unexpected beat %h", m_axis_tdata);
          errors++;
        end else if ({m_axis_tlast, m_axis_tdata} !== expected[received]) begin
          $error("beat %0d: got %h last %b, expected %h last %b", received, m_axis_tdata, m_axis_tlast,
                 expected[received][63:0], expected[received][64]);
          errors++;
        end
        received++;
        if (m_axis_tlast) begin
          $display("result: %0d beats by %0t ps, %0d beats sent", received, $time, sent);
        end
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_beat <= {m_axis_tlast, m_axis_tdata};
    end else begin
      held_valid <= 1'b0;
    end
  end

  always @(negedge fabric_clk) begin
    if (random_ready) begin
      m_axis_tready <= ($urandom % 4) != 0;
    end
  end

  // ingress driver
  task automatic send_beat(input logic [65:0] beat);
    @(negedge fabric_clk);
    s_axis_tvalid <= 1'b1;
    {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= beat;
    @(posedge fabric_clk);
    while (!s_axis_tready) begin
      @(posedge fabric_clk);
    end
    sent++;
    @(negedge fabric_clk);
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) begin
      @(posedge fabric_clk);
    end
  endtask

  // both resets fall after time 0, because a level set at time 0 gives no edge to clear the synchronizers
  initial begin
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    random_ready = 1'b1;
    #(RESET_LENGTH + 100);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    for (int i = 0; i < stimulus_count; i++) begin
      case (stimulus[i][67:66])
        // the results so far leave, then the output stage is held
        STEP_HOLD: begin
          while (received < expected_count - 6) begin
            @(posedge fabric_clk);
          end
          random_ready = 1'b0;
          @(negedge fabric_clk);
          m_axis_tready <= 1'b0;
        end
        STEP_WAIT: begin
          wait_fabric(1000);
        end
        // a core reset while one result is held at the port and one is queued
        STEP_CORE_RESET: begin
          wait_fabric(1000);
          #(FABRIC_PERIOD / 3);
          core_rst_n = 1'b0;
          #RESET_LENGTH;
          core_rst_n = 1'b1;
        end
        default: begin
        end
      endcase
      send_beat(stimulus[i][65:0]);
    end

    wait_fabric(1000);
    @(negedge fabric_clk);
    m_axis_tready <= 1'b1;
    wait_fabric(200);

    if (received != expected_count) begin
      $error("received %0d beats, expected %0d", received, expected_count);
      errors++;
    end
    $display("smoke: %0d beats sent, %0d result beats checked, %0d errors", stimulus_count, received, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // clock stops outside reset: +stop_fabric=T holds fabric_clk for 200 of its cycles from time T ps, and
  // +stop_core=T holds core_clk for 600 of its cycles from time T ps; the results must not change
  initial begin
    longint at;
    if ($value$plusargs("stop_fabric=%d", at)) begin
      #(at);
      $display("clocks: fabric_clk held at %0t ps, %0d beats sent, %0d result beats received, s_axis_tvalid %b, column writes %b",
               $time, sent, received, s_axis_tvalid, dut.u_config.busy_q);
      fabric_hold = 1'b1;
      #(200 * FABRIC_PERIOD);
      fabric_hold = 1'b0;
    end
  end

  initial begin
    longint at;
    if ($value$plusargs("stop_core=%d", at)) begin
      #(at);
      $display("clocks: core_clk held at %0t ps, %0d beats sent, %0d result beats received, s_axis_tvalid %b, column writes %b",
               $time, sent, received, s_axis_tvalid, dut.u_config.busy_q);
      core_hold = 1'b1;
      #(600 * CORE_PERIOD);
      core_hold = 1'b0;
    end
  end

  // watchdog
  initial begin
    repeat (TIMEOUT_CYCLES) begin
      @(posedge fabric_clk);
    end
    $display("watchdog: %0d of %0d result beats", received, expected_count);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
