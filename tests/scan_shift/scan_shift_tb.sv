// ======================================================================
// scan_shift_tb.sv        Shift through every scan chain of the netlist
// ======================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ====================================================================
  // Settings
  // ====================================================================

  localparam int  CHAINS     = 8;
  localparam int  MAX_LENGTH = 4096;
  localparam int  EXTRA      = 256;
  localparam real PERIOD     = 10.0;

  // ====================================================================
  // Design under test
  // ====================================================================

  // One tester clock drives both clock ports in shift mode. Both resets
  // are held, which keeps the functional logic quiet and does not touch
  // the chains.
  logic              tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in      = '0;
  wire  [CHAINS-1:0] scan_out;

  wire               s_axis_tready;
  wire               m_axis_tvalid;
  wire  [63:0]       m_axis_tdata;
  wire  [23:0]       m_axis_tuser;
  wire               m_axis_tlast;
  wire               ring_out_valid;
  wire  [15:0]       ring_out_data;
  wire               irq;

  tunny_oce dut (
    .clk            (tester_clock),
    .rst_n          (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (64'd0),
    .s_axis_tuser   (24'd0),
    .s_axis_tlast   (1'b0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .ring_clk       (tester_clock),
    .ring_rst_n     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .irq            (irq),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) tester_clock = ~tester_clock;

  // ====================================================================
  // Shift
  // ====================================================================

  // A bit presented before edge n leaves the chain of length L after
  // edge n + L - 1. Every scan flop stores QN, so the bit comes out
  // inverted when L is odd.
  int   length     [CHAINS];
  int   mismatches [CHAINS];
  logic history    [CHAINS][MAX_LENGTH + EXTRA];
  logic [15:0] pattern [CHAINS];

  initial begin
    int longest;
    int cycles;
    int failed;
    logic expected;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("FAIL scan_shift: no usable +length%0d", k);
        $finish;
      end
      longest       = (length[k] > longest) ? length[k] : longest;
      mismatches[k] = 0;
      pattern[k]    = 16'hace1 ^ 16'(k * 16'h1357);
    end
    cycles = longest + EXTRA;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tester_clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          expected = history[k][cycle - length[k]] ^ length[k][0];
          if (scan_out[k] !== expected) begin
            if (mismatches[k] < 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            end
            mismatches[k]++;
          end
        end
        pattern[k]         = {pattern[k][14:0], pattern[k][15] ^ pattern[k][13] ^ pattern[k][12] ^ pattern[k][10]};
        history[k][cycle]  = pattern[k][0];
        scan_in[k]         = pattern[k][0];
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d length %0d: %0d of %0d bits wrong", k, length[k], mismatches[k], cycles - length[k]);
      failed += (mismatches[k] != 0);
    end
    if (failed) begin
      $display("FAIL scan_shift: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("PASS scan_shift: %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
