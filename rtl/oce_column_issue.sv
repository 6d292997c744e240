// ======================================================================
// oce_column_issue.sv        Decode column issue and write-back
// ======================================================================

module oce_column_issue #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  pass_start,
  input  logic [2:0]            pass_code,
  input  logic                  pass_abort,

  output logic [3:0]            bank_read_enable,
  output logic [3:0]            bank_write_enable,
  output logic [31:0]           bank_address,
  output logic [511:0]          bank_write_data,
  input  logic [511:0]          bank_read_data,

  output logic                  flag_buffer_read_enable,
  output logic                  flag_buffer_write_enable,
  output logic [7:0]            flag_buffer_address,
  output logic [127:0]          flag_write_data,
  input  logic [127:0]          flag_read_data,
  output logic [767:0]          buffer_write_data,
  input  logic [767:0]          buffer_read_data,

  output logic                  lane_valid,
  output logic [12*LANES-1:0]   lane_column,
  output logic [32*LANES-1:0]   lane_syndromes,
  output logic [6*LANES-1:0]    lane_flags,
  output logic [48*LANES-1:0]   lane_symbols,
  input  logic [LANES-1:0]      lane_out_valid,
  input  logic [12*LANES-1:0]   lane_out_column,
  input  logic [48*LANES-1:0]   lane_out_symbols,
  input  logic [32*LANES-1:0]   lane_out_syndromes,
  input  logic [LANES-1:0]      lane_out_solved,

  output logic                  decode_first_issue,
  output logic                  decode_last_issue,
  output logic                  decode_first_output,
  output logic                  decode_done,
  output logic [12:0]           unsolved_count
);

  // ====================================================================
  // Constants
  // ====================================================================

  // Groups of LANES columns per bank word and per address
  localparam int WORD_GROUPS    = 4 / LANES;
  localparam int ADDRESS_GROUPS = 16 / LANES;

  localparam logic [11:0] LAST_COLUMN = 12'(4096 - LANES);
  localparam logic [2:0]  DECODE      = 3'd2;

  // Lane input register (E2) to lane output register (E11)
  localparam int DELAY = 10;

  // Bit 7 and bits 5..0 of a flag byte, carried beside the lane
  localparam int KEPT_FLAGS = 7;

  localparam int INCREMENT_BITS = $clog2(LANES + 1);

  // ====================================================================
  // Reset
  // ====================================================================

  // Kept copies: issue and pipeline control, and the count with the
  // retry selects
  logic reset_tree_n;
  logic reset_count_n;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_tree_n <= reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_count_n <= reset_n;
  end

  // ====================================================================
  // Issue: request registers drive the SRAMs, E0 ends the cycle
  // ====================================================================

  logic        decode_start;
  logic        issue_valid;
  logic        issue_next;
  logic [11:0] issue_column;
  logic [11:0] next_column;
  logic        issue_first;
  logic        issue_last;
  logic        active;

  assign decode_start = pass_start && pass_code == DECODE;
  assign issue_next   = decode_start || (issue_valid && !pass_abort && issue_column != LAST_COLUMN);
  assign next_column  = decode_start ? 12'd0 : issue_column + 12'(LANES);

  always_ff @(posedge clk) begin
    if (!reset_tree_n) begin
      issue_valid             <= 1'b0;
      issue_first             <= 1'b0;
      issue_last              <= 1'b0;
      bank_read_enable        <= '0;
      flag_buffer_read_enable <= 1'b0;
    end else begin
      issue_valid             <= issue_next;
      issue_first             <= decode_start;
      issue_last              <= issue_next && next_column == LAST_COLUMN;
      flag_buffer_read_enable <= issue_next && next_column[3:0] == 4'd0;
      for (int b = 0; b < 4; b++) begin
        bank_read_enable[b] <= issue_next && next_column[3:2] == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next) begin
      issue_column <= next_column;
    end
  end

  assign decode_first_issue = issue_first;
  assign decode_last_issue  = issue_last;

  // ====================================================================
  // Capture (E0) and mux (E1) stages
  // ====================================================================

  logic                      capture_valid;
  logic [11:0]               capture_column;
  logic [ADDRESS_GROUPS-1:0] capture_select;
  logic                      mux_valid;
  logic [11:0]               mux_column;

  always_comb begin
    for (int k = 0; k < ADDRESS_GROUPS; k++) begin
      capture_select[k] = capture_column[3:0] == 4'(k * LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_tree_n) begin
      capture_valid <= 1'b0;
      mux_valid     <= 1'b0;
    end else begin
      capture_valid <= issue_valid;
      mux_valid     <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_column <= issue_column;
    mux_column     <= capture_column;
  end

  assign lane_valid = mux_valid;

  // ====================================================================
  // Lane inputs from the capture registers (E1 to E2)
  // ====================================================================

  // Column p of an address sits at [32p] of the bank read data, [8p] of
  // the flag word and [128s+8p] of the buffer words for slot s.
  logic [KEPT_FLAGS*LANES-1:0] kept_flags;

  for (genvar l = 0; l < LANES; l++) begin : g_input
    // One-hot group select in four kept copies: S0 and S1 with the
    // flags, S2 and S3, slots 0..2 and slots 3..5. Each copy bit gates at
    // most 24 bits, so the scan input still fits under 32 loads.
    logic [ADDRESS_GROUPS-1:0] select_first;
    logic [ADDRESS_GROUPS-1:0] select_second;
    logic [ADDRESS_GROUPS-1:0] select_low;
    logic [ADDRESS_GROUPS-1:0] select_high;

    (* keep *)
    always_ff @(posedge clk) begin
      select_first <= capture_select;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      select_second <= capture_select;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      select_low <= capture_select;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      select_high <= capture_select;
    end

    logic [32*ADDRESS_GROUPS-1:0] syndrome_terms;
    logic [8*ADDRESS_GROUPS-1:0]  flag_terms;
    logic [48*ADDRESS_GROUPS-1:0] symbol_terms;

    for (genvar k = 0; k < ADDRESS_GROUPS; k++) begin : g_group
      localparam int COLUMN = k * LANES + l;

      assign syndrome_terms[32*k +: 16]    = {16{select_first[k]}} & bank_read_data[32*COLUMN +: 16];
      assign syndrome_terms[32*k+16 +: 16] = {16{select_second[k]}} & bank_read_data[32*COLUMN+16 +: 16];
      assign flag_terms[8*k +: 8]          = {8{select_first[k]}} & flag_read_data[8*COLUMN +: 8];

      for (genvar s = 0; s < 6; s++) begin : g_slot
        if (s < 3) begin : g_low
          assign symbol_terms[48*k+8*s +: 8] = {8{select_low[k]}} & buffer_read_data[128*s+8*COLUMN +: 8];
        end else begin : g_high
          assign symbol_terms[48*k+8*s +: 8] = {8{select_high[k]}} & buffer_read_data[128*s+8*COLUMN +: 8];
        end
      end
    end

    logic [31:0] syndromes;
    logic [7:0]  flags;
    logic [47:0] symbols;

    always_comb begin
      syndromes = '0;
      flags     = '0;
      symbols   = '0;
      for (int k = 0; k < ADDRESS_GROUPS; k++) begin
        syndromes = syndromes | syndrome_terms[32*k +: 32];
        flags     = flags | flag_terms[8*k +: 8];
        symbols   = symbols | symbol_terms[48*k +: 48];
      end
    end

    assign lane_syndromes[32*l +: 32]           = syndromes;
    assign lane_flags[6*l +: 6]                 = flags[5:0];
    assign lane_symbols[48*l +: 48]             = symbols;
    assign lane_column[12*l +: 12]              = mux_column | 12'(l);
    assign kept_flags[KEPT_FLAGS*l +: KEPT_FLAGS] = {flags[7], flags[5:0]};
  end

  // ====================================================================
  // Flag delay line beside the lanes (E2 to E11)
  // ====================================================================

  logic [DELAY-1:0]                   delay_valid;
  logic [DELAY*KEPT_FLAGS*LANES-1:0]  delay_flags;
  logic [KEPT_FLAGS*LANES-1:0]        out_flags;

  always_ff @(posedge clk) begin
    if (!reset_tree_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], mux_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_flags <= {delay_flags[(DELAY-1)*KEPT_FLAGS*LANES-1:0], kept_flags};
  end

  assign out_flags = delay_flags[(DELAY-1)*KEPT_FLAGS*LANES +: KEPT_FLAGS*LANES];

  // ====================================================================
  // Write-back assembly (E12)
  // ====================================================================

  // Lanes run in step, so lane 0 gives the group's column and validity.
  logic                      out_valid;
  logic [11:0]               out_column;
  logic [ADDRESS_GROUPS-1:0] group_load;

  assign out_valid  = lane_out_valid[0];
  assign out_column = lane_out_column[11:0];

  always_comb begin
    for (int k = 0; k < ADDRESS_GROUPS; k++) begin
      group_load[k] = out_valid && out_column[3:0] == 4'(k * LANES);
    end
  end

  // Column p of the address comes from lane p mod LANES
  logic [511:0] syndrome_word;
  logic [127:0] flag_word;
  logic [767:0] buffer_word;

  for (genvar p = 0; p < 16; p++) begin : g_column
    localparam int LANE = p % LANES;

    always_ff @(posedge clk) begin
      if (group_load[p / LANES]) begin
        syndrome_word[32*p +: 32] <= lane_out_syndromes[32*LANE +: 32];
        flag_word[8*p +: 8]       <= {out_flags[KEPT_FLAGS*LANE+6], lane_out_solved[LANE], out_flags[KEPT_FLAGS*LANE +: 6]};
        for (int s = 0; s < 6; s++) begin
          buffer_word[128*s+8*p +: 8] <= lane_out_symbols[48*LANE+8*s +: 8];
        end
      end
    end
  end

  // ====================================================================
  // Bank writes, one posted entry per bank
  // ====================================================================

  // A bank's word register doubles as its posted entry. A read of the
  // same bank defers the write for at most WORD_GROUPS cycles, and the
  // bank's next word starts 3 * WORD_GROUPS + 1 cycles after completion.
  logic [3:0] bank_pending;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       complete;
    logic       pending;
    logic [7:0] write_address;

    assign complete = group_load[(b + 1) * WORD_GROUPS - 1];

    always_ff @(posedge clk) begin
      if (!reset_tree_n) begin
        pending <= 1'b0;
      end else begin
        pending <= complete || (pending && bank_read_enable[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (complete) begin
        write_address <= out_column[11:4];
      end
    end

    assign bank_pending[b]        = pending;
    assign bank_write_enable[b]   = pending && !bank_read_enable[b];
    assign bank_address[8*b +: 8] = bank_read_enable[b] ? issue_column[11:4] : write_address;

    // Posted entry never overflows
    always_ff @(posedge clk) begin
      if (reset_tree_n && pending) begin
        assert (group_load[(b + 1) * WORD_GROUPS - 1 -: WORD_GROUPS] == '0);
      end
    end
  end

  assign bank_write_data = syndrome_word;

  // ====================================================================
  // Flag and buffer writes, one posted entry
  // ====================================================================

  // A write that meets a read goes on the next cycle. By then the next
  // address has overwritten only its first LANES columns, so the entry
  // keeps just those and the rest is taken from the word registers.
  // Reads are at least 4 cycles apart, so the retry is never blocked.
  logic       flag_buffer_complete;
  logic       flag_buffer_pending;
  logic       flag_buffer_retry;
  logic [7:0] flag_buffer_write_address;

  assign flag_buffer_complete = group_load[ADDRESS_GROUPS-1];

  always_ff @(posedge clk) begin
    if (!reset_tree_n) begin
      flag_buffer_pending <= 1'b0;
      flag_buffer_retry   <= 1'b0;
    end else begin
      flag_buffer_pending <= flag_buffer_complete;
      flag_buffer_retry   <= flag_buffer_pending && flag_buffer_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (flag_buffer_complete) begin
      flag_buffer_write_address <= out_column[11:4];
    end
  end

  assign flag_buffer_write_enable = (flag_buffer_pending || flag_buffer_retry) && !flag_buffer_read_enable;
  assign flag_buffer_address      = flag_buffer_read_enable ? issue_column[11:4] : flag_buffer_write_address;

  for (genvar p = 0; p < 16; p++) begin : g_write_data
    if (p < LANES) begin : g_entry
      // The entry reloads every cycle, so after a blocked cycle it holds
      // the word as it was. The retry select is kept in seven copies, one
      // for the flags and one for each slot, each steering 8 bits.
      logic [6:0]  retry;
      logic [7:0]  flag_hold;
      logic [47:0] buffer_hold;

      for (genvar i = 0; i < 7; i++) begin : g_retry
        (* keep *)
        always_ff @(posedge clk) begin
          retry[i] <= reset_count_n && flag_buffer_pending && flag_buffer_read_enable;
        end
      end

      always_ff @(posedge clk) begin
        flag_hold <= flag_word[8*p +: 8];
        for (int s = 0; s < 6; s++) begin
          buffer_hold[8*s +: 8] <= buffer_word[128*s+8*p +: 8];
        end
      end

      assign flag_write_data[8*p +: 8] = retry[0] ? flag_hold : flag_word[8*p +: 8];

      for (genvar s = 0; s < 6; s++) begin : g_slot
        assign buffer_write_data[128*s+8*p +: 8] = retry[s+1] ? buffer_hold[8*s +: 8] : buffer_word[128*s+8*p +: 8];
      end
    end else begin : g_word
      assign flag_write_data[8*p +: 8] = flag_word[8*p +: 8];

      for (genvar s = 0; s < 6; s++) begin : g_slot
        assign buffer_write_data[128*s+8*p +: 8] = buffer_word[128*s+8*p +: 8];
      end
    end
  end

  // ====================================================================
  // Unsolved count and pass reports
  // ====================================================================

  logic [INCREMENT_BITS-1:0] unsolved_increment;
  logic                       first_output_wait;
  logic                       work_left;

  always_comb begin
    unsolved_increment = '0;
    for (int l = 0; l < LANES; l++) begin
      unsolved_increment = unsolved_increment + INCREMENT_BITS'(lane_out_valid[l] && !lane_out_solved[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_count_n || decode_start) begin
      unsolved_count <= '0;
    end else begin
      unsolved_count <= unsolved_count + 13'(unsolved_increment);
    end
  end

  assign work_left = issue_valid || capture_valid || mux_valid || (|delay_valid) || (|bank_pending) || flag_buffer_pending || flag_buffer_retry;

  always_ff @(posedge clk) begin
    if (!reset_tree_n) begin
      active            <= 1'b0;
      first_output_wait <= 1'b0;
    end else begin
      active            <= decode_start || (active && work_left);
      first_output_wait <= decode_start || (first_output_wait && !out_valid);
    end
  end

  assign decode_first_output = first_output_wait && out_valid;
  assign decode_done         = active && !work_left;

  // ====================================================================
  // Checks
  // ====================================================================

  // Posted flag and buffer entry never overflows
  always_ff @(posedge clk) begin
    if (reset_tree_n) begin
      assert (!(flag_buffer_retry && flag_buffer_read_enable));
      assert (!(flag_buffer_complete && (flag_buffer_pending || flag_buffer_retry)));
    end
  end

  // Lanes stay in step with the delay line
  always_ff @(posedge clk) begin
    if (reset_tree_n) begin
      for (int l = 0; l < LANES; l++) begin
        assert (lane_out_valid[l] == delay_valid[DELAY-1]);
        if (lane_out_valid[l]) begin
          assert (lane_out_column[12*l +: 12] == (out_column | 12'(l)));
        end
      end
    end
  end

endmodule
