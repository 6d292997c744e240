// ======================================================================
// oce_gf_mul.sv        GF(2^8) multiplier
// ======================================================================

module oce_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // Partial products are kept, so that every operand bit drives exactly
  // eight gates. Left open, synthesis folds them into the XOR trees in both
  // polarities, and a register feeding two multipliers reaches 30 loads.
  (* keep *) logic [7:0][7:0] partial;
  logic [14:0] wide;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      partial[i] = a & {8{b[i]}};
    end
  end

  // Carry-less product
  always_comb begin
    wide = '0;
    for (int i = 0; i < 8; i++) begin
      wide = wide ^ ({7'd0, partial[i]} << i);
    end
  end

  // Reduction by x^8 + x^4 + x^3 + x^2 + 1
  assign product[0] = wide[0] ^ wide[8] ^ wide[12] ^ wide[13] ^ wide[14];
  assign product[1] = wide[1] ^ wide[9] ^ wide[13] ^ wide[14];
  assign product[2] = wide[2] ^ wide[8] ^ wide[10] ^ wide[12] ^ wide[13];
  assign product[3] = wide[3] ^ wide[8] ^ wide[9] ^ wide[11] ^ wide[12];
  assign product[4] = wide[4] ^ wide[8] ^ wide[9] ^ wide[10] ^ wide[14];
  assign product[5] = wide[5] ^ wide[9] ^ wide[10] ^ wide[11];
  assign product[6] = wide[6] ^ wide[10] ^ wide[11] ^ wide[12];
  assign product[7] = wide[7] ^ wide[11] ^ wide[12] ^ wide[13];

endmodule
