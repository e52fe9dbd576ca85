`timescale 1ps/1ps
module reset_xcheck_tb;

  localparam int CORE_PS = 678;
  localparam int FABRIC_PS = 2034;
  localparam int DEPTH = 4096;
  localparam logic [67:0] END_MARK = 68'h80000000000000000;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        fabric_rst_n = 1'bx;
  logic [63:0] s_axis_tdata = 'x;
  logic        s_axis_tuser = 1'bx;
  logic        s_axis_tlast = 1'bx;
  logic        s_axis_tvalid = 1'bx;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'bx;

  orbg_top dut (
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
    .scan_in       ('0),
    .scan_out      ()
  );

  // clocks
  // The fabric clock starts 1,000 ps in, so its edges never meet the core clock's.
  always #(CORE_PS / 2) core_clk = !core_clk;

  initial begin
    #1000;
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PS / 2);
      fabric_clk = 1'b0;
      #(FABRIC_PS - FABRIC_PS / 2);
    end
  end

  // stimulus and expected results
  logic [67:0] stimulus [DEPTH];
  logic [67:0] expected [DEPTH];
  string       case_name;
  int          reset_cycles;
  int          sent;
  int          received;
  int          results;
  bit          checking;

  task automatic stop(input string message);
    $error("%s", message);
    $display("XCHECK FAIL");
    $finish;
  endtask

  // control outputs must be known at every fabric edge after the reset
  always @(posedge fabric_clk) begin
    if (checking) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        stop($sformatf("unknown control output at %0t ps: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                       $time, s_axis_tready, m_axis_tvalid, m_axis_tlast));
      end
      if (m_axis_tvalid && $isunknown(m_axis_tdata)) begin
        stop($sformatf("unknown result data in beat %0d at %0t ps: %h", received, $time, m_axis_tdata));
      end
    end
  end

  // results
  always @(posedge fabric_clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (expected[received][67]) begin
        stop($sformatf("beat %0d arrived after the last expected result", received));
      end
      if ({m_axis_tlast, m_axis_tdata} !== expected[received][64:0]) begin
        stop($sformatf("result beat %0d is %b %h, expected %b %h", received, m_axis_tlast, m_axis_tdata,
                       expected[received][64], expected[received][63:0]));
      end
      received++;
      if (m_axis_tlast) begin
        results++;
      end
    end
  end

  // stream of the case, one beat a fabric cycle while ready
  always @(posedge fabric_clk) begin
    if (checking && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      sent++;
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      s_axis_tvalid = !stimulus[sent][67];
      s_axis_tuser = stimulus[sent][65];
      s_axis_tlast = stimulus[sent][64];
      s_axis_tdata = stimulus[sent][63:0];
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "unwritten_after_reset";
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 4;
    end
    foreach (stimulus[i]) begin
      stimulus[i] = END_MARK;
      expected[i] = END_MARK;
    end
    $readmemh({"tests/cases/", case_name, ".in.hex"}, stimulus);
    $readmemh({"tests/cases/", case_name, ".out.hex"}, expected);
    if (stimulus[0][67] !== 1'b0 || expected[0][67] !== 1'b0) begin
      stop($sformatf("case %s could not be read", case_name));
    end

    // all inputs unknown for three fabric cycles, then both resets between fabric edges
    repeat (3) @(posedge fabric_clk);
    #(FABRIC_PS / 4);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    #(reset_cycles * FABRIC_PS);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("both resets released at %0t ps after %0d fabric cycles", $time, reset_cycles);
    checking = 1'b1;

    // every result of the case, within a bound of fabric cycles
    for (int cycle = 0; cycle < 20000 && !expected[received][67]; cycle++) begin
      @(posedge fabric_clk);
    end
    if (!expected[received][67]) begin
      stop($sformatf("%0d of the expected beats arrived, %0d beats sent", received, sent));
    end
    repeat (20) @(posedge fabric_clk);
    $display("%0d beats sent, %0d results received and known", sent, results);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
