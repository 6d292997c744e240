// ======================================================================
// oce_syndrome_accumulator.sv        Syndrome bank read-modify-write
// ======================================================================

module oce_syndrome_accumulator (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         beat_valid,
  input  logic [7:0]   beat_address,
  input  logic         beat_half,
  input  logic [63:0]  beat_delta,
  input  logic [7:0]   beat_index,
  input  logic         beat_first,
  output logic [3:0]   bank_read_enable,
  output logic [3:0]   bank_write_enable,
  output logic [31:0]  bank_address,
  output logic [511:0] bank_write_data,
  input  logic [511:0] bank_read_data,
  output logic         accumulator_idle
);

  // ====================================================================
  // Constants
  // ====================================================================

  localparam int GROUP         = 16;
  localparam int GROUPS        = 128 / GROUP;
  localparam int LOAD_GROUP    = 8;
  localparam int LOAD_GROUPS   = 128 / LOAD_GROUP;
  localparam int RESET_COPIES  = 2;

  // alpha^(j * 2^k mod 255) for exponent bit k at [64(j-1)+8k+7:64(j-1)+8k],
  // j = 1..3, flat because Icarus takes no packed array parameter
  localparam logic [191:0] BIT_POWER = {
    64'h17_82_D9_46_8F_CD_40_08,
    64'h02_85_5F_9D_4C_1D_10_04,
    64'h85_5F_9D_4C_1D_10_04_02
  };

  // ====================================================================
  // Reset copies
  // ====================================================================

  // Each copy is its own kept register, so that synthesis cannot merge it
  logic [RESET_COPIES-1:0] reset_n_copy;

  for (genvar c = 0; c < RESET_COPIES; c++) begin : g_reset_copy
    (* keep *) always_ff @(posedge clk) begin
      reset_n_copy[c] <= reset_n;
    end
  end

  // ====================================================================
  // Stage 0: beat input register and nibble powers
  // ====================================================================

  logic        stage0_valid;
  logic [7:0]  stage0_address;
  logic        stage0_half;
  logic [63:0] stage0_delta;
  logic        stage0_first;

  always_ff @(posedge clk) begin
    if (!reset_n_copy[0]) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage0_address <= beat_address;
    stage0_half    <= beat_half;
    stage0_delta   <= beat_delta;
    stage0_first   <= beat_first;
  end

  // One index copy for each power j
  logic [3:1][7:0] stage0_index;

  for (genvar j = 1; j <= 3; j++) begin : g_index_copy
    (* keep *) always_ff @(posedge clk) begin
      stage0_index[j] <= beat_index;
    end
  end

  // alpha^(j*s) is the product of one power per set exponent bit. Each
  // nibble product is a 4-input function of the index, registered before
  // the last product. A table lookup would let synthesis fold the index
  // register into a ROM, and oce_gf_mul keeps its partial products, which
  // would leave the constant ones in place.
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] shifted;
    shifted     = a;
    gf_multiply = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        gf_multiply = gf_multiply ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
  endfunction

  function automatic logic [7:0] nibble_power(input logic [3:0] bits, input logic [31:0] bit_power);
    nibble_power = 8'h01;
    for (int k = 0; k < 4; k++) begin
      if (bits[k]) begin
        nibble_power = gf_multiply(nibble_power, bit_power[8*k +: 8]);
      end
    end
  endfunction

  logic [3:1][1:0][7:0] nibble_product;

  for (genvar j = 1; j <= 3; j++) begin : g_nibble_power
    for (genvar h = 0; h < 2; h++) begin : g_nibble
      assign nibble_product[j][h] = nibble_power(stage0_index[j][4*h +: 4], BIT_POWER[64*(j-1) + 32*h +: 32]);
    end
  end

  // ====================================================================
  // Stage 1: scale factors
  // ====================================================================

  logic                 stage1_valid;
  logic [7:0]           stage1_address;
  logic                 stage1_half;
  logic [63:0]          stage1_delta;
  logic                 stage1_first;
  logic [3:1][1:0][7:0] stage1_nibble;

  always_ff @(posedge clk) begin
    if (!reset_n_copy[0]) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_address <= stage0_address;
    stage1_half    <= stage0_half;
    stage1_delta   <= stage0_delta;
    stage1_first   <= stage0_first;
    stage1_nibble  <= nibble_product;
  end

  logic [3:1][7:0] factor;

  for (genvar j = 1; j <= 3; j++) begin : g_factor
    oce_gf_mul u_factor_mul (
      .a       (stage1_nibble[j][0]),
      .b       (stage1_nibble[j][1]),
      .product (factor[j])
    );
  end

  // ====================================================================
  // Stage 2: symbol scaling
  // ====================================================================

  logic       stage2_valid;
  logic [7:0] stage2_address;
  logic       stage2_half;
  logic       stage2_first;

  // Every operand bit of a multiplier drives eight partial products, in
  // either polarity. Each factor copy serves one symbol, and each delta copy
  // one power, the first also S_0.
  logic [3:1][7:0][7:0] stage2_factor;
  logic [3:1][63:0]     stage2_delta;

  for (genvar j = 1; j <= 3; j++) begin : g_factor_copy
    for (genvar c = 0; c < 8; c++) begin : g_copy
      (* keep *) always_ff @(posedge clk) begin
        stage2_factor[j][c] <= factor[j];
      end
    end
  end

  for (genvar j = 1; j <= 3; j++) begin : g_delta_copy
    (* keep *) always_ff @(posedge clk) begin
      stage2_delta[j] <= stage1_delta;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_copy[0]) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_address <= stage1_address;
    stage2_half    <= stage1_half;
    stage2_first   <= stage1_first;
  end

  // Products by symbol n: S_0 takes the delta itself
  logic [3:0][7:0][7:0] product;

  for (genvar n = 0; n < 8; n++) begin : g_symbol
    assign product[0][n] = stage2_delta[1][8*n +: 8];
    for (genvar j = 1; j <= 3; j++) begin : g_power
      oce_gf_mul u_scale_mul (
        .a       (stage2_delta[j][8*n +: 8]),
        .b       (stage2_factor[j][n]),
        .product (product[j][n])
      );
    end
  end

  // Bank word layout: column i at [32i+31:32i], S_j at [8j+7:8j] within it
  logic [127:0] product_even;
  logic [127:0] product_odd;

  for (genvar i = 0; i < 4; i++) begin : g_column
    for (genvar j = 0; j < 4; j++) begin : g_syndrome
      assign product_even[32*i + 8*j +: 8] = product[j][i];
      assign product_odd[32*i + 8*j +: 8]  = product[j][i + 4];
    end
  end

  // ====================================================================
  // Stage 3: bank update
  // ====================================================================

  logic         stage3_valid;
  logic [7:0]   stage3_address;
  logic         stage3_half;
  logic [127:0] stage3_product_even;
  logic [127:0] stage3_product_odd;

  // Read data select per bank, low for the first sector so its words
  // start from zero, copied for each group of 16 bits. The write data
  // load per bank drives a mux per bit, so it is copied every 8 bits.
  logic [3:0][GROUPS-1:0]      stage3_select;
  logic [3:0][LOAD_GROUPS-1:0] stage3_load;

  for (genvar b = 0; b < 4; b++) begin : g_bank_copy
    for (genvar g = 0; g < GROUPS; g++) begin : g_select
      (* keep *) always_ff @(posedge clk) begin
        stage3_select[b][g] <= (stage2_half == (b >= 2)) && !stage2_first;
      end
    end
    for (genvar g = 0; g < LOAD_GROUPS; g++) begin : g_load
      (* keep *) always_ff @(posedge clk) begin
        stage3_load[b][g] <= stage2_valid && (stage2_half == (b >= 2));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_copy[0]) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_address      <= stage2_address;
    stage3_half         <= stage2_half;
    stage3_product_even <= product_even;
    stage3_product_odd  <= product_odd;
  end

  // Old syndromes of the two banks of this half, then the new words
  logic [127:0] update_even;
  logic [127:0] update_odd;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      update_even[g*GROUP +: GROUP] = (bank_read_data[0*128 + g*GROUP +: GROUP] & {GROUP{stage3_select[0][g]}})
                                    | (bank_read_data[2*128 + g*GROUP +: GROUP] & {GROUP{stage3_select[2][g]}});
      update_odd[g*GROUP +: GROUP]  = (bank_read_data[1*128 + g*GROUP +: GROUP] & {GROUP{stage3_select[1][g]}})
                                    | (bank_read_data[3*128 + g*GROUP +: GROUP] & {GROUP{stage3_select[3][g]}});
    end
    update_even = update_even ^ stage3_product_even;
    update_odd  = update_odd ^ stage3_product_odd;
  end

  // ====================================================================
  // Bank requests with one posted write per bank
  // ====================================================================

  logic [3:0]      read_request;
  logic [3:0]      write_request;
  logic [3:0]      write_pending;
  logic [3:0][7:0] pending_address;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_request[b]  = stage0_valid && (stage0_half == b[1]);
      write_request[b] = stage3_valid && (stage3_half == b[1]);
    end
  end

  // A read has priority. The write then waits one cycle in the entry,
  // which is always free because a bank sees at most one read and one
  // write every two cycles.
  always_ff @(posedge clk) begin
    if (!reset_n_copy[1]) begin
      bank_read_enable  <= '0;
      bank_write_enable <= '0;
      write_pending     <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_read_enable[b]  <= read_request[b];
        bank_write_enable[b] <= !read_request[b] && (write_pending[b] || write_request[b]);
        write_pending[b]     <= read_request[b] && (write_pending[b] || write_request[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_request[b]) begin
        bank_address[8*b +: 8] <= stage0_address;
      end else if (write_pending[b]) begin
        bank_address[8*b +: 8] <= pending_address[b];
      end else begin
        bank_address[8*b +: 8] <= stage3_address;
      end
      if (write_request[b]) begin
        pending_address[b] <= stage3_address;
      end
    end
  end

  // Write data registers hold their word through a posted cycle
  always_ff @(posedge clk) begin
    for (int g = 0; g < LOAD_GROUPS; g++) begin
      if (stage3_load[0][g]) begin
        bank_write_data[0*128 + g*LOAD_GROUP +: LOAD_GROUP] <= update_even[g*LOAD_GROUP +: LOAD_GROUP];
      end
      if (stage3_load[1][g]) begin
        bank_write_data[1*128 + g*LOAD_GROUP +: LOAD_GROUP] <= update_odd[g*LOAD_GROUP +: LOAD_GROUP];
      end
      if (stage3_load[2][g]) begin
        bank_write_data[2*128 + g*LOAD_GROUP +: LOAD_GROUP] <= update_even[g*LOAD_GROUP +: LOAD_GROUP];
      end
      if (stage3_load[3][g]) begin
        bank_write_data[3*128 + g*LOAD_GROUP +: LOAD_GROUP] <= update_odd[g*LOAD_GROUP +: LOAD_GROUP];
      end
    end
  end

  // A posted write must leave on the next cycle, before any other request
  always_ff @(posedge clk) begin
    if (reset_n_copy[1]) begin
      for (int b = 0; b < 4; b++) begin
        if (write_pending[b]) begin
          assert (!write_request[b]);
          assert (!read_request[b]);
        end
      end
    end
  end

  // ====================================================================
  // Idle
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!reset_n_copy[1]) begin
      accumulator_idle <= 1'b1;
    end else begin
      accumulator_idle <= !(beat_valid || stage0_valid || stage1_valid || stage2_valid || stage3_valid
                            || (|write_pending) || (|bank_read_enable) || (|bank_write_enable));
    end
  end

endmodule
