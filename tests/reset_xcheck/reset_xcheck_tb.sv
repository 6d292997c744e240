// ======================================================================
// reset_xcheck_tb.sv        Four-state check of outputs after reset
// ======================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  // ====================================================================
  // Timing
  // ====================================================================

  localparam real CLK_PERIOD  = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE  = 3.3;

  // Reset holds in cycles of the reset's own clock, and the wait after a
  // release before the outputs of that domain are judged
  localparam int CORE_HOLD    = 8;
  localparam int RING_HOLD    = 6;
  localparam int LONG_HOLD    = 60;
  localparam int SETTLE       = 8;
  localparam int WINDOW       = 300;
  localparam int REPORT_LIMIT = 5;

  // ====================================================================
  // Design under test
  // ====================================================================

  // Every input holds a defined value from time 0, and both resets are
  // low from time 0 without an edge.
  logic        clk            = 1'b0;
  logic        ring_clk       = 1'b0;
  logic        rst_n          = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic        s_axis_tvalid  = 1'b0;
  logic [63:0] s_axis_tdata   = '0;
  logic [23:0] s_axis_tuser   = '0;
  logic        s_axis_tlast   = 1'b0;
  logic        m_axis_tready  = 1'b1;
  logic        ring_in_valid  = 1'b0;
  logic [15:0] ring_in_data   = '0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = '0;

  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire  [63:0] m_axis_tdata;
  wire  [23:0] m_axis_tuser;
  wire         m_axis_tlast;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  wire         irq;
  wire  [7:0]  scan_out;

  tunny_oce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // ====================================================================
  // Checks
  // ====================================================================

  // Each domain's outputs are judged from SETTLE cycles after its own
  // release, and stay judged through a later reset of either domain.
  logic core_judged = 1'b0;
  logic ring_judged = 1'b0;
  int   unknown_samples = 0;
  int   nonzero_samples = 0;

  // Name of a failing output, or nothing
  function automatic string named(input logic failing, input string name);
    named = "";
    if (failing) begin
      named = {" ", name};
    end
  endfunction

  // The output stream's data and user registers are datapath and take no
  // reset, so they are judged only while m_axis_tvalid is high. In a
  // netlist with its chains stitched, scan_out is the last flop of a
  // chain, a datapath register with no reset, and means something only
  // while scan_en is high, so it is judged only with scan_en high.
  function automatic string core_unknown();
    string names;
    names = "";
    names = {names, named($isunknown(s_axis_tready), "s_axis_tready")};
    names = {names, named($isunknown(m_axis_tvalid), "m_axis_tvalid")};
    names = {names, named($isunknown(m_axis_tlast), "m_axis_tlast")};
    names = {names, named(m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata), "m_axis_tdata")};
    names = {names, named(m_axis_tvalid === 1'b1 && $isunknown(m_axis_tuser), "m_axis_tuser")};
    names = {names, named(scan_en === 1'b1 && $isunknown(scan_out), "scan_out")};
    return names;
  endfunction

  function automatic string ring_unknown();
    string names;
    names = "";
    names = {names, named($isunknown(ring_out_valid), "ring_out_valid")};
    names = {names, named($isunknown(irq), "irq")};
    names = {names, named($isunknown(ring_out_data), "ring_out_data")};
    return names;
  endfunction

  // The handshake outputs are gated by the reset synchronizer, so they
  // must read exactly 0 while their reset is low, from the first instant.
  function automatic string held_nonzero();
    string names;
    names = "";
    names = {names, named(!rst_n && s_axis_tready !== 1'b0, "s_axis_tready")};
    names = {names, named(!rst_n && m_axis_tvalid !== 1'b0, "m_axis_tvalid")};
    names = {names, named(!ring_rst_n && ring_out_valid !== 1'b0, "ring_out_valid")};
    names = {names, named(!ring_rst_n && irq !== 1'b0, "irq")};
    return names;
  endfunction

  task automatic sample();
    string names;
    names = "";
    if (core_judged) begin
      names = {names, core_unknown()};
    end
    if (ring_judged) begin
      names = {names, ring_unknown()};
    end
    if (names != "" && unknown_samples < REPORT_LIMIT) begin
      $display("unknown at %0.3f ns:%s", $realtime, names);
    end
    if (names != "") begin
      unknown_samples++;
    end

    names = held_nonzero();
    if (names != "" && nonzero_samples < REPORT_LIMIT) begin
      $display("not low in reset at %0.3f ns:%s", $realtime, names);
    end
    if (names != "") begin
      nonzero_samples++;
    end
  endtask

  // Every falling core edge, before the first edge, and an instant
  // after each reset falls
  always @(negedge clk) begin
    sample();
  end

  initial begin
    #0.1;
    sample();
  end

  always @(negedge rst_n or negedge ring_rst_n) begin
    #0.01;
    sample();
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  string test;
  int    core_hold;
  int    ring_hold;
  logic  core_pulse;
  logic  ring_pulse;

  task automatic release_core(input int cycles);
    repeat (cycles) @(negedge clk);
    #0.2 rst_n = 1'b1;
    repeat (SETTLE) @(posedge clk);
    core_judged = 1'b1;
  endtask

  task automatic release_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
    #1.7 ring_rst_n = 1'b1;
    repeat (SETTLE) @(posedge ring_clk);
    ring_judged = 1'b1;
  endtask

  // Result lines, then the end of the run
  task automatic verdict(input string check, input int count, input string what);
    if (count == 0) begin
      $display("PASS %s: %s", test, check);
    end else begin
      $display("FAIL %s: %s (%0d samples %s)", test, check, count, what);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "both";
    end
    core_hold  = CORE_HOLD;
    ring_hold  = RING_HOLD;
    core_pulse = 1'b0;
    ring_pulse = 1'b0;
    if (test == "core_alone") begin
      core_hold  = LONG_HOLD * 10;
      core_pulse = 1'b1;
    end else if (test == "ring_alone") begin
      ring_hold  = LONG_HOLD;
      ring_pulse = 1'b1;
    end else if (test != "both") begin
      $display("FAIL %s: no such test", test);
      $finish;
    end
    $display("test %s: core reset held %0d cycles, ring reset held %0d cycles", test, core_hold, ring_hold);

    // Both resets are low from time 0, and the shorter hold ends first
    fork
      release_core(core_hold);
      release_ring(ring_hold);
    join
    repeat (WINDOW) @(posedge ring_clk);

    // One reset alone, asserted and released away from any edge
    if (core_pulse) begin
      @(posedge clk);
      #0.37 rst_n = 1'b0;
      release_core(CORE_HOLD);
      repeat (WINDOW) @(posedge ring_clk);
    end
    if (ring_pulse) begin
      @(posedge ring_clk);
      #3.1 ring_rst_n = 1'b0;
      release_ring(RING_HOLD);
      repeat (WINDOW) @(posedge ring_clk);
    end

    verdict("handshake outputs low while in reset", nonzero_samples, "not low");
    verdict("outputs known after release", unknown_samples, "unknown");
    $display("END %s at %0.1f ns", test, $realtime);
    $finish;
  end

endmodule
