// ======================================================================
// asap7_cells.v        Simulation models of ICGx1 and DFFASRHQNx1
// ======================================================================

// Clock gate: enable latch open while CLK is low
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  // A level held from time 0 gives the latch no event, so it is also
  // evaluated once after the start
  initial begin
    #0;
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Flop with inverted output, RESETN forces QN high and SETN forces it low
module DFFASRHQNx1_ASAP7_75t_L (
  input      CLK,
  input      D,
  input      RESETN,
  input      SETN,
  output reg QN
);

  // SETN wins when both are low, as the Liberty clear_preset_var says
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end

  // A reset held low from time 0 gives no edge, so the set and reset
  // levels are also applied once after the start
  initial begin
    #0;
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end
  end

endmodule
