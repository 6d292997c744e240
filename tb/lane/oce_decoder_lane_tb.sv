// ======================================================================
// oce_decoder_lane_tb.sv   Latency and column rule of one lane
// ======================================================================

`timescale 1ns/1ps

module oce_decoder_lane_tb;

  localparam int VECTORS       = 4096;
  localparam int LATENCY_LIMIT = 14;

  // ====================================================================
  // Lane
  // ====================================================================

  logic        clk              = 1'b0;
  logic        reset_n          = 1'b0;
  logic        in_valid         = 1'b0;
  logic [11:0] in_column        = '0;
  logic [31:0] in_syndromes     = '0;
  logic [5:0]  in_flags         = '0;
  logic [47:0] in_symbols       = '0;
  logic [2:0]  unstored         = '0;
  logic [47:0] locator          = '0;
  logic [47:0] locator_inverse1 = '0;
  logic [47:0] locator_inverse2 = '0;
  logic [47:0] locator_inverse3 = '0;
  wire         out_valid;
  wire  [11:0] out_column;
  wire  [47:0] out_symbols;
  wire  [31:0] out_syndromes;
  wire         out_solved;

  oce_decoder_lane dut (
    .clk              (clk),
    .reset_n          (reset_n),
    .in_valid         (in_valid),
    .in_column        (in_column),
    .in_syndromes     (in_syndromes),
    .in_flags         (in_flags),
    .in_symbols       (in_symbols),
    .unstored         (unstored),
    .locator          (locator),
    .locator_inverse1 (locator_inverse1),
    .locator_inverse2 (locator_inverse2),
    .locator_inverse3 (locator_inverse3),
    .out_valid        (out_valid),
    .out_column       (out_column),
    .out_symbols      (out_symbols),
    .out_syndromes    (out_syndromes),
    .out_solved       (out_solved)
  );

  // ====================================================================
  // Vectors
  // ====================================================================

  logic [383:0] vectors [VECTORS];
  int           vector_count = 0;
  real          period_ns = 1.0;
  longint       cycle = 0;
  int           errors = 0;
  int           issued_vector [$];
  longint       issued_cycle [$];
  int           latency_figure [7] = '{-1, -1, -1, -1, -1, -1, -1};
  int           latency_value = -1;
  int           checked = 0;
  logic         running = 1'b0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 400) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic int erasures_of(input logic [5:0] flags);
    int count;
    count = 0;
    for (int slot = 0; slot < 6; slot++) begin
      count += int'(flags[slot]);
    end
    return count;
  endfunction

  initial begin : clock
    wait (running);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ====================================================================
  // Results in issue order
  // ====================================================================

  always @(posedge clk) begin : result_check
    logic [383:0] vector;
    int           number;
    int           latency;
    int           erasures;
    if (reset_n && out_valid) begin
      if (issued_vector.size() == 0) begin
        fail($sformatf("out_valid with no column in flight (column %0d)", out_column));
      end else begin
        number = issued_vector.pop_front();
        latency = int'(cycle - issued_cycle.pop_front()) - 1;
        vector = vectors[number];
        erasures = erasures_of(vector[49:44]);
        if (out_column != vector[11:0] || out_solved != vector[373] || out_syndromes != vector[372:341]
            || out_symbols != vector[340:293]) begin
          fail($sformatf("vector %0d column %0d: got solved %0b symbols 0x%012h syndromes 0x%08h, expected %0b 0x%012h 0x%08h",
                         number, vector[11:0], out_solved, out_symbols, out_syndromes,
                         vector[373], vector[340:293], vector[372:341]));
        end
        if (latency_value >= 0 && latency != latency_value) begin
          fail($sformatf("vector %0d with %0d erasures took %0d edges, earlier ones %0d",
                         number, erasures, latency, latency_value));
        end
        latency_value = latency;
        latency_figure[erasures] = latency;
        checked++;
      end
    end
  end

  // ====================================================================
  // Main
  // ====================================================================

  initial begin : main
    logic [383:0] vector;
    int           gap;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    for (int number = 0; number < VECTORS; number++) begin
      vectors[number] = '0;
    end
    $readmemh("tests/cases/lane/vectors.hex", vectors);
    while (vector_count < VECTORS && vectors[vector_count] != '0) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $display("ERROR no vectors in tests/cases/lane/vectors.hex");
      $display("BENCH FAIL no vectors");
      $finish;
    end

    // Inputs change at the falling edge, so every rising edge sees them settled
    running = 1'b1;
    repeat (5) @(negedge clk);
    reset_n = 1'b1;
    repeat (3) @(negedge clk);

    // Locators and u are pass constants: they change only with no column in flight
    for (int number = 0; number < vector_count; number++) begin
      vector = vectors[number];
      gap = int'(vector[383:376]);
      if (number > 0 && vector[292:98] != vectors[number - 1][292:98] && gap < 20) begin
        gap = 20;
      end
      repeat (gap) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
      in_valid         = 1'b1;
      in_column        = vector[11:0];
      in_syndromes     = vector[43:12];
      in_flags         = vector[49:44];
      in_symbols       = vector[97:50];
      unstored         = vector[100:98];
      locator          = vector[148:101];
      locator_inverse1 = vector[196:149];
      locator_inverse2 = vector[244:197];
      locator_inverse3 = vector[292:245];
      issued_vector.push_back(number);
      issued_cycle.push_back(cycle);
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (40) @(negedge clk);

    if (checked != vector_count) begin
      fail($sformatf("%0d of %0d vectors came out", checked, vector_count));
    end
    if (latency_value < 1 || latency_value > LATENCY_LIMIT) begin
      fail($sformatf("lane latency %0d edges", latency_value));
    end
    for (int count = 0; count <= 4; count++) begin
      if (latency_figure[count] < 0) begin
        fail($sformatf("no vector with %0d erasures", count));
      end else begin
        $display("FIGURE lane_latency_e%0d %0d", count, latency_figure[count]);
      end
    end
    $display("%0d vectors checked", checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
