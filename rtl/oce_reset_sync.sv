// ======================================================================
// oce_reset_sync.sv        Reset synchronizer, asynchronous assert
// ======================================================================

module oce_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset_n_sync
);

  // The cell has only QN. The first stage is preset and the second cleared
  // during reset, so QN of the first stage feeds the second directly and
  // nothing but the next flop sits between the stages.
  logic first_stage_n;
  logic second_stage_n;

  DFFASRHQNx1_ASAP7_75t_L u_first_stage (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second_stage (
    .CLK    (clk),
    .D      (first_stage_n),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (second_stage_n)
  );

  assign reset_n_sync = ~second_stage_n;

endmodule
