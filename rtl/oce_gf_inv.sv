// ======================================================================
// oce_gf_inv.sv        GF(2^8) inverse over GF((2^4)^2), one cycle
// ======================================================================

// The inverse is taken in GF(16)[y] / (y^2 + y + 9), GF(16) being
// GF(2)[x] / (x^4 + x + 1). The mapped value is registered halfway, so
// inverse follows value by one clock.

module oce_gf_inv (
  input  logic       clk,
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  // GF(16) product from its partial products
  function automatic logic [3:0] reduce16(input logic [3:0][3:0] partial);
    logic [6:0] wide;
    wide = '0;
    for (int i = 0; i < 4; i++) begin
      wide = wide ^ ({3'd0, partial[i]} << i);
    end
    reduce16[0] = wide[0] ^ wide[4];
    reduce16[1] = wide[1] ^ wide[4] ^ wide[5];
    reduce16[2] = wide[2] ^ wide[5] ^ wide[6];
    reduce16[3] = wide[3] ^ wide[6];
  endfunction

  // ----------------------------------------------------------------------
  // Map to the tower field, midpoint register
  // ----------------------------------------------------------------------
  logic [3:0] high_held;
  logic [3:0] low_held;

  always_ff @(posedge clk) begin
    high_held[0] <= value[4] ^ value[7];
    high_held[1] <= value[1] ^ value[3] ^ value[4];
    high_held[2] <= value[2] ^ value[5] ^ value[6];
    high_held[3] <= value[5];
    low_held[0]  <= value[0] ^ value[1] ^ value[3];
    low_held[1]  <= value[1] ^ value[5];
    low_held[2]  <= value[1] ^ value[3] ^ value[4] ^ value[7];
    low_held[3]  <= value[1] ^ value[2] ^ value[5];
  end

  // ----------------------------------------------------------------------
  // Norm 9 high^2 + high low + low^2
  // ----------------------------------------------------------------------
  // Partial products, the norm and its inverse are kept as nets, because
  // synthesis otherwise folds the whole half into one cone and hangs over
  // 30 loads on a midpoint bit.
  (* keep *) logic [3:0][3:0] norm_partial;
  (* keep *) logic [3:0]      norm;
  (* keep *) logic [3:0]      norm_inverse;
  logic [3:0] high_square_scaled;
  logic [3:0] low_square;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      norm_partial[i] = high_held & {4{low_held[i]}};
    end
  end

  assign high_square_scaled[0] = high_held[0];
  assign high_square_scaled[1] = high_held[1] ^ high_held[3];
  assign high_square_scaled[2] = high_held[3];
  assign high_square_scaled[3] = high_held[0] ^ high_held[2];
  assign low_square[0]         = low_held[0] ^ low_held[2];
  assign low_square[1]         = low_held[2];
  assign low_square[2]         = low_held[1] ^ low_held[3];
  assign low_square[3]         = low_held[3];

  assign norm = high_square_scaled ^ reduce16(norm_partial) ^ low_square;

  // ----------------------------------------------------------------------
  // Norm inverse in GF(16), zero kept as zero
  // ----------------------------------------------------------------------
  always_comb begin
    case (norm)
      4'h0:    norm_inverse = 4'h0;
      4'h1:    norm_inverse = 4'h1;
      4'h2:    norm_inverse = 4'h9;
      4'h3:    norm_inverse = 4'hE;
      4'h4:    norm_inverse = 4'hD;
      4'h5:    norm_inverse = 4'hB;
      4'h6:    norm_inverse = 4'h7;
      4'h7:    norm_inverse = 4'h6;
      4'h8:    norm_inverse = 4'hF;
      4'h9:    norm_inverse = 4'h2;
      4'hA:    norm_inverse = 4'hC;
      4'hB:    norm_inverse = 4'h5;
      4'hC:    norm_inverse = 4'hA;
      4'hD:    norm_inverse = 4'h4;
      4'hE:    norm_inverse = 4'h3;
      default: norm_inverse = 4'h8;
    endcase
  end

  // ----------------------------------------------------------------------
  // Conjugate over norm, mapped back
  // ----------------------------------------------------------------------
  (* keep *) logic [3:0][3:0] high_partial;
  (* keep *) logic [3:0][3:0] low_partial;
  logic [3:0] result_high;
  logic [3:0] result_low;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      high_partial[i] = high_held & {4{norm_inverse[i]}};
      low_partial[i]  = (high_held ^ low_held) & {4{norm_inverse[i]}};
    end
  end

  assign result_high = reduce16(high_partial);
  assign result_low  = reduce16(low_partial);

  assign inverse[0] = result_low[0] ^ result_low[2] ^ result_high[0];
  assign inverse[1] = result_low[1] ^ result_high[3];
  assign inverse[2] = result_low[1] ^ result_low[3];
  assign inverse[3] = result_low[1] ^ result_low[2] ^ result_high[0] ^ result_high[3];
  assign inverse[4] = result_low[2] ^ result_high[0] ^ result_high[1];
  assign inverse[5] = result_high[3];
  assign inverse[6] = result_low[1] ^ result_low[3] ^ result_high[2] ^ result_high[3];
  assign inverse[7] = result_low[2] ^ result_high[1];

endmodule
