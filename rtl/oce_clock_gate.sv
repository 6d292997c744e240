// ======================================================================
// oce_clock_gate.sv        Integrated clock gate on ICGx1
// ======================================================================

module oce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clock
);

  // Reset opens the gate so that gated flops see the reset edges
  logic gate_enable;

  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
