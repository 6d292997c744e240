// ======================================================================
// oce_decoder_lane.sv        Column erasure decoder, one column a cycle
// ======================================================================

module oce_decoder_lane (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  input  logic [11:0] in_column,
  input  logic [31:0] in_syndromes,
  input  logic [5:0]  in_flags,
  input  logic [47:0] in_symbols,
  input  logic [2:0]  unstored,
  input  logic [47:0] locator,
  input  logic [47:0] locator_inverse1,
  input  logic [47:0] locator_inverse2,
  input  logic [47:0] locator_inverse3,
  output logic        out_valid,
  output logic [11:0] out_column,
  output logic [47:0] out_symbols,
  output logic [31:0] out_syndromes,
  output logic        out_solved
);

  // First four flagged slots by position. The select is flat, position i
  // and slot k at bit 6*i + k, because Icarus takes no variable index into
  // both dimensions of a packed array.
  function automatic logic [23:0] position_select(input logic [5:0] flags);
    logic [2:0] rank;
    position_select = '0;
    rank = '0;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i <= k && i < 4; i++) begin
        position_select[6*i + k] = flags[k] && (rank == 3'(i));
      end
      rank = rank + 3'(flags[k]);
    end
  endfunction

  // Positions that hold an erasure
  function automatic logic [3:0] position_used(input logic [3:0][5:0] select);
    for (int i = 0; i < 4; i++) begin
      position_used[i] = |select[i];
    end
  endfunction

  // Slot values by position
  function automatic logic [3:0][7:0] gather(input logic [23:0] select, input logic [5:0][7:0] slots);
    gather = '0;
    for (int i = 0; i < 4; i++) begin
      for (int k = i; k < 6; k++) begin
        gather[i] = gather[i] | (slots[k] & {8{select[6*i + k]}});
      end
    end
  endfunction

  // Pipeline arrays are indexed by capture edge

  // ======================================================================
  // E2  Input register
  // ======================================================================
  logic [11:2]       valid;
  logic [10:2][11:0] column;
  logic [10:2][47:0] symbols;
  logic [10:2][31:0] syndromes;
  logic [5:0]        flags_e2;

  // Valid bits, the only reset state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[10:2], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    column   <= {column[9:2], in_column};
    symbols  <= {symbols[9:2], in_symbols};
    flags_e2 <= in_flags;
  end

  // Pass constants, one local copy
  logic [2:0]      unstored_local;
  logic [5:0][7:0] locator_local;
  logic [5:0][7:0] inverse1_local;
  logic [5:0][7:0] inverse2_local;
  logic [5:0][7:0] inverse3_local;

  always_ff @(posedge clk) begin
    unstored_local <= unstored;
    locator_local  <= locator;
    inverse1_local <= locator_inverse1;
    inverse2_local <= locator_inverse2;
    inverse3_local <= locator_inverse3;
  end

  // ======================================================================
  // E3  Erasure select
  // ======================================================================
  // The select is carried one-hot and each stage gathers its constants
  // from it, because gathering from carried flags puts over a hundred
  // loads on one flag register after synthesis.
  logic [2:0]           flag_count;
  logic                 within_capacity;
  logic [9:3][3:0][5:0] select;
  logic [5:3]           solvable;

  // Flag count and capacity check
  always_comb begin
    flag_count = '0;
    for (int k = 0; k < 6; k++) begin
      flag_count = flag_count + 3'(flags_e2[k]);
    end
  end

  assign within_capacity = {1'b0, flag_count} + {1'b0, unstored_local} <= 4'd4;

  always_ff @(posedge clk) begin
    select   <= {select[8:3], position_select(flags_e2)};
    solvable <= {solvable[4:3], within_capacity};
  end

  // ======================================================================
  // E4  Lambda pairs (1 + X0 x)(1 + X1 x) and (1 + X2 x)(1 + X3 x)
  // ======================================================================
  // An unused position gathers X = 0, so its factor is 1.
  logic [3:0][7:0] erasure_locator;
  logic [7:0]      first_product;
  logic [7:0]      second_product;
  logic [2:1][7:0] first_pair;
  logic [2:1][7:0] second_pair;

  assign erasure_locator = gather(select[3], locator_local);

  oce_gf_mul u_first_pair (
    .a       (erasure_locator[0]),
    .b       (erasure_locator[1]),
    .product (first_product)
  );

  oce_gf_mul u_second_pair (
    .a       (erasure_locator[2]),
    .b       (erasure_locator[3]),
    .product (second_product)
  );

  always_ff @(posedge clk) begin
    first_pair[1]  <= erasure_locator[0] ^ erasure_locator[1];
    first_pair[2]  <= first_product;
    second_pair[1] <= erasure_locator[2] ^ erasure_locator[3];
    second_pair[2] <= second_product;
  end

  // ======================================================================
  // E5  Lambda, the product of the pairs
  // ======================================================================
  // Lambda_4 is not formed, because nothing reads it.
  logic [7:0]      cross_11;
  logic [7:0]      cross_12;
  logic [7:0]      cross_21;
  logic [3:1][7:0] lambda_e5;
  logic            syndrome0_zero_e5;

  oce_gf_mul u_cross_11 (
    .a       (first_pair[1]),
    .b       (second_pair[1]),
    .product (cross_11)
  );

  oce_gf_mul u_cross_12 (
    .a       (first_pair[1]),
    .b       (second_pair[2]),
    .product (cross_12)
  );

  oce_gf_mul u_cross_21 (
    .a       (first_pair[2]),
    .b       (second_pair[1]),
    .product (cross_21)
  );

  always_ff @(posedge clk) begin
    lambda_e5[1] <= first_pair[1] ^ second_pair[1];
    lambda_e5[2] <= first_pair[2] ^ second_pair[2] ^ cross_11;
    lambda_e5[3] <= cross_12 ^ cross_21;
  end

  // S_0 already feeds three multipliers at E5, so its zero test is taken
  // a stage early to keep the register under 32 loads.
  always_ff @(posedge clk) begin
    syndrome0_zero_e5 <= syndromes[4][7:0] == 8'd0;
  end

  // ======================================================================
  // E6  Omega = S Lambda mod x^4, spare syndrome check
  // ======================================================================
  logic [3:0][7:0] syndrome;
  logic [7:0]      s0_l1;
  logic [7:0]      s0_l2;
  logic [7:0]      s0_l3;
  logic [7:0]      s1_l1;
  logic [7:0]      s1_l2;
  logic [7:0]      s2_l1;
  logic [3:1][7:0] omega;
  logic [3:0]      omega_zero;

  assign syndrome = syndromes[5];

  oce_gf_mul u_s0_l1 (
    .a       (syndrome[0]),
    .b       (lambda_e5[1]),
    .product (s0_l1)
  );

  oce_gf_mul u_s0_l2 (
    .a       (syndrome[0]),
    .b       (lambda_e5[2]),
    .product (s0_l2)
  );

  oce_gf_mul u_s0_l3 (
    .a       (syndrome[0]),
    .b       (lambda_e5[3]),
    .product (s0_l3)
  );

  oce_gf_mul u_s1_l1 (
    .a       (syndrome[1]),
    .b       (lambda_e5[1]),
    .product (s1_l1)
  );

  oce_gf_mul u_s1_l2 (
    .a       (syndrome[1]),
    .b       (lambda_e5[2]),
    .product (s1_l2)
  );

  oce_gf_mul u_s2_l1 (
    .a       (syndrome[2]),
    .b       (lambda_e5[1]),
    .product (s2_l1)
  );

  // Omega_0 is S_0 itself
  assign omega[1] = syndrome[1] ^ s0_l1;
  assign omega[2] = syndrome[2] ^ s1_l1 ^ s0_l2;
  assign omega[3] = syndrome[3] ^ s2_l1 ^ s1_l2 ^ s0_l3;

  // Spare syndrome check
  assign omega_zero[0] = syndrome0_zero_e5;
  assign omega_zero[1] = omega[1] == 8'd0;
  assign omega_zero[2] = omega[2] == 8'd0;
  assign omega_zero[3] = omega[3] == 8'd0;

  // Omega_1..3 and Lambda_3 feed four multipliers each, 32 loads, so they
  // are held twice and kept. The first copy serves positions 0 and 1.
  logic [3:1][7:0]      omega_first_e6;
  logic [3:1][7:0]      omega_second_e6;
  logic [7:0]           lambda3_first_e6;
  logic [7:0]           lambda3_second_e6;
  logic [7:0]           lambda1_e6;
  logic                 spare_clear;

  (* keep *)
  always_ff @(posedge clk) begin
    omega_first_e6   <= omega;
    lambda3_first_e6 <= lambda_e5[3];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    omega_second_e6   <= omega;
    lambda3_second_e6 <= lambda_e5[3];
  end

  assign spare_clear = solvable[5] && (&(position_used(select[5]) | omega_zero));

  always_ff @(posedge clk) begin
    lambda1_e6 <= lambda_e5[1];
  end

  // Copies by position
  logic [3:0][3:1][7:0] omega_by_position;
  logic [3:0][7:0]      lambda3_by_position;

  assign omega_by_position   = {omega_second_e6, omega_second_e6, omega_first_e6, omega_first_e6};
  assign lambda3_by_position = {lambda3_second_e6, lambda3_second_e6, lambda3_first_e6, lambda3_first_e6};

  // ======================================================================
  // E7  Omega(X^-1) and Lambda'(X^-1) = Lambda_1 + Lambda_3 X^-2
  // ======================================================================
  // Inverse powers by position
  logic [3:1][3:0][7:0] inverse_power;
  logic [3:0][7:0]      evaluation_e7;
  logic [3:0][7:0]      derivative_e7;

  assign inverse_power[1] = gather(select[6], inverse1_local);
  assign inverse_power[2] = gather(select[6], inverse2_local);
  assign inverse_power[3] = gather(select[6], inverse3_local);

  for (genvar i = 0; i < 4; i++) begin : g_evaluate
    logic [7:0] term1;
    logic [7:0] term2;
    logic [7:0] term3;
    logic [7:0] slope;

    oce_gf_mul u_term1 (
      .a       (omega_by_position[i][1]),
      .b       (inverse_power[1][i]),
      .product (term1)
    );

    oce_gf_mul u_term2 (
      .a       (omega_by_position[i][2]),
      .b       (inverse_power[2][i]),
      .product (term2)
    );

    oce_gf_mul u_term3 (
      .a       (omega_by_position[i][3]),
      .b       (inverse_power[3][i]),
      .product (term3)
    );

    oce_gf_mul u_slope (
      .a       (lambda3_by_position[i]),
      .b       (inverse_power[2][i]),
      .product (slope)
    );

    always_ff @(posedge clk) begin
      evaluation_e7[i] <= syndromes[6][7:0] ^ term1 ^ term2 ^ term3;
      derivative_e7[i] <= lambda1_e6 ^ slope;
    end
  end

  // ======================================================================
  // E8, E9  Lambda' inverse, X Omega(X^-1) beside it
  // ======================================================================
  logic [3:0][7:0] locator_by_position;
  logic [3:0][7:0] derivative_inverse;
  logic [3:0][7:0] numerator_e8;
  logic [3:0][7:0] numerator_e9;
  logic [3:0][7:0] derivative_inverse_e9;
  logic [3:0]      derivative_zero;
  logic            column_solved;
  logic [10:6]     solved;

  assign locator_by_position = gather(select[7], locator_local);

  for (genvar i = 0; i < 4; i++) begin : g_forney
    logic [7:0] numerator;

    oce_gf_mul u_numerator (
      .a       (locator_by_position[i]),
      .b       (evaluation_e7[i]),
      .product (numerator)
    );

    oce_gf_inv u_inverse (
      .clk     (clk),
      .value   (derivative_e7[i]),
      .inverse (derivative_inverse[i])
    );

    assign derivative_zero[i] = derivative_e7[i] == 8'd0;

    always_ff @(posedge clk) begin
      numerator_e8[i] <= numerator;
    end
  end

  assign column_solved = solved[7] && !(|(position_used(select[7]) & derivative_zero));

  // Syndromes of a solved column are cleared here rather than at the
  // output, so that no register drives all 32 bits of the clear.
  always_ff @(posedge clk) begin
    syndromes[7:2]  <= {syndromes[6:2], in_syndromes};
    syndromes[8]    <= column_solved ? 32'd0 : syndromes[7];
    syndromes[10:9] <= syndromes[9:8];
  end

  always_ff @(posedge clk) begin
    solved                <= {solved[9:8], column_solved, solved[6], spare_clear};
    numerator_e9          <= numerator_e8;
    derivative_inverse_e9 <= derivative_inverse;
  end

  // ======================================================================
  // E10  Error values e = X Omega(X^-1) / Lambda'(X^-1)
  // ======================================================================
  logic [3:0][7:0] error_e10;
  logic [23:0]     correct_e10;

  for (genvar i = 0; i < 4; i++) begin : g_error
    logic [7:0] error_value;

    oce_gf_mul u_error (
      .a       (numerator_e9[i]),
      .b       (derivative_inverse_e9[i]),
      .product (error_value)
    );

    always_ff @(posedge clk) begin
      error_e10[i] <= error_value;
    end
  end

  always_ff @(posedge clk) begin
    correct_e10 <= select[9] & {24{solved[9]}};
  end

  // ======================================================================
  // E11  Slot map back, output register
  // ======================================================================
  logic [5:0][7:0] correction;

  // Corrections by slot
  always_comb begin
    correction = '0;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i <= k && i < 4; i++) begin
        correction[k] = correction[k] | (error_e10[i] & {8{correct_e10[6*i + k]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    out_column    <= column[10];
    out_symbols   <= symbols[10] ^ correction;
    out_syndromes <= syndromes[10];
    out_solved    <= solved[10];
  end

  assign out_valid = valid[11];

endmodule
