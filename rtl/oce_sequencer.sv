// ======================================================================
// oce_sequencer.sv        Pass control, locator constants and counters
// ======================================================================

module oce_sequencer #(
  parameter int OWNER_COPIES = 1
) (
  input  logic                    clk,
  input  logic                    reset_n,

  input  logic                    command_valid,
  input  logic [2:0]              command_code,
  input  logic [7:0]              command_count,
  output logic                    command_result_valid,
  output logic [2:0]              command_result,

  output logic                    pass_start,
  output logic [2:0]              pass_code,
  output logic [7:0]              pass_count,
  output logic                    pass_abort,
  output logic [OWNER_COPIES-1:0] decode_owner,

  input  logic                    pass_end,
  input  logic                    framing_error,
  input  logic                    index_refused,
  input  logic                    update_discarded,
  input  logic [5:0]              slot_valid,
  input  logic [47:0]             slot_index,
  input  logic [2:0]              unstored,
  input  logic                    buffer_idle,
  input  logic                    beat_valid,
  input  logic                    accumulator_idle,

  input  logic                    decode_first_issue,
  input  logic                    decode_last_issue,
  input  logic                    decode_first_output,
  input  logic                    decode_done,
  input  logic [12:0]             unsolved_count,

  output logic                    accumulator_enable,
  output logic                    buffer_enable,
  output logic                    lane_enable,

  output logic [47:0]             locator,
  output logic [47:0]             locator_inverse1,
  output logic [47:0]             locator_inverse2,
  output logic [47:0]             locator_inverse3,

  output logic [175:0]            status_snapshot
);

  // ====================================================================
  // Constants
  // ====================================================================

  localparam logic [2:0] INGEST = 3'd1;
  localparam logic [2:0] DECODE = 3'd2;
  localparam logic [2:0] OUTPUT = 3'd3;
  localparam logic [2:0] UPDATE = 3'd4;
  localparam logic [2:0] ENCODE = 3'd5;
  localparam logic [2:0] ABORT  = 3'd7;

  localparam logic [2:0] RESULT_ACCEPTED = 3'd1;
  localparam logic [2:0] RESULT_BUSY     = 3'd2;
  localparam logic [2:0] RESULT_ORDER    = 3'd3;
  localparam logic [2:0] RESULT_BAD      = 3'd4;

  // ====================================================================
  // Reset
  // ====================================================================

  // Kept copies: pass control, decode timing figures, unsolved count,
  // the constant walk and the pass-end counts
  logic reset_tree_n;
  logic reset_figures_n;
  logic reset_unsolved_n;
  logic reset_walk_n;
  logic reset_counts_n;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_tree_n <= reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_figures_n <= reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_unsolved_n <= reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_walk_n <= reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_counts_n <= reset_n;
  end

  // ====================================================================
  // Command decode
  // ====================================================================

  logic       busy;
  logic       restricted;
  logic [2:0] running_code;
  logic       code_abort;
  logic       code_input;
  logic       code_bad;
  logic       code_order;
  logic       decode_start;
  logic [2:0] result;

  assign code_abort = command_code == ABORT;
  assign code_input = command_code == INGEST || command_code == UPDATE || command_code == ENCODE;
  assign code_bad   = command_code == 3'd0 || command_code == 3'd6 || (code_input && command_count == 8'd0);
  assign code_order = restricted && (command_code == DECODE || command_code == OUTPUT || command_code == UPDATE);

  // A start is taken in the cycle it arrives, so that Decode issues its
  // first group on the next edge with no set-up cycle.
  assign pass_start   = command_valid && !code_abort && !code_bad && !busy && !code_order;
  assign pass_abort   = command_valid && code_abort && busy;
  assign pass_code    = pass_start ? command_code : running_code;
  assign pass_count   = command_count;
  assign decode_start = pass_start && command_code == DECODE;

  always_comb begin
    if (code_abort) begin
      result = RESULT_ACCEPTED;
    end else if (code_bad) begin
      result = RESULT_BAD;
    end else if (busy) begin
      result = RESULT_BUSY;
    end else if (code_order) begin
      result = RESULT_ORDER;
    end else begin
      result = RESULT_ACCEPTED;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_tree_n) begin
      command_result_valid <= 1'b0;
    end else begin
      command_result_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      command_result <= result;
    end
  end

  // ====================================================================
  // Pass state
  // ====================================================================

  // Passes of the buffer manager end once it has reported the end and
  // both it and the accumulator have drained. Decode ends with the last
  // column write.
  logic        unit_pass;
  logic        ending;
  logic        pass_finish;
  logic        decode_running;
  logic        framing_seen;
  logic        index_seen;
  logic        discard_seen;
  logic        aborted;
  logic        restrict_set;
  logic        restrict_clear;
  logic [15:0] passes_ended;
  logic        abnormal_end;
  logic [7:0]  abnormal_ends;

  assign unit_pass      = running_code != DECODE;
  assign pass_finish    = busy && (unit_pass ? (ending && accumulator_idle && buffer_idle) : decode_done);
  assign restrict_set   = (pass_abort && running_code != OUTPUT) || (busy && framing_error);
  assign restrict_clear = pass_finish && (running_code == INGEST || running_code == ENCODE) && !aborted && !framing_seen;

  // The node raises IRQ_STATUS[1] from this count rather than from STATUS,
  // because a start decided before the next snapshot clears STATUS[14:11]
  assign abnormal_end   = framing_seen || aborted || pass_abort || framing_error;

  always_ff @(posedge clk) begin
    if (!reset_tree_n) begin
      busy           <= 1'b0;
      ending         <= 1'b0;
      decode_running <= 1'b0;
      running_code   <= 3'd0;
      restricted     <= 1'b1;
    end else begin
      restricted <= restrict_set || (restricted && !restrict_clear);
      if (pass_start) begin
        busy           <= 1'b1;
        ending         <= 1'b0;
        decode_running <= command_code == DECODE;
        running_code   <= command_code;
      end else if (pass_finish) begin
        busy           <= 1'b0;
        ending         <= 1'b0;
        decode_running <= 1'b0;
      end else if (busy && unit_pass && pass_end) begin
        ending <= 1'b1;
      end
    end
  end

  // Pass-end counts
  always_ff @(posedge clk) begin
    if (!reset_counts_n) begin
      passes_ended  <= '0;
      abnormal_ends <= '0;
    end else if (pass_finish) begin
      passes_ended  <= passes_ended + 16'd1;
      abnormal_ends <= abnormal_ends + 8'(abnormal_end);
    end
  end

  // Outcome bits of the running or last pass
  always_ff @(posedge clk) begin
    if (!reset_tree_n || pass_start) begin
      framing_seen <= 1'b0;
      index_seen   <= 1'b0;
      discard_seen <= 1'b0;
      aborted      <= 1'b0;
    end else begin
      framing_seen <= framing_seen || (busy && framing_error);
      index_seen   <= index_seen || (busy && index_refused);
      discard_seen <= discard_seen || (busy && update_discarded);
      aborted      <= aborted || pass_abort;
    end
  end

  // SRAM ownership, one kept copy for each group of mux loads in the top
  logic owner_next;

  assign owner_next = reset_tree_n && (decode_start || (decode_running && !decode_done));

  for (genvar i = 0; i < OWNER_COPIES; i++) begin : g_owner
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= owner_next;
    end

    assign decode_owner[i] = copy;
  end

  // ====================================================================
  // Clock-gate enables
  // ====================================================================

  assign accumulator_enable = beat_valid || !accumulator_idle;
  assign buffer_enable      = pass_start || pass_abort || !buffer_idle;
  assign lane_enable        = decode_start || decode_running;

  // ====================================================================
  // Decode counters
  // ====================================================================

  logic        cycles_counting;
  logic [12:0] cycle_count;
  logic [12:0] decode_cycles;
  logic        latency_counting;
  logic [7:0]  latency_count;
  logic [7:0]  decode_latency;
  logic [12:0] decode_unsolved;

  // Edges from the start to the last issue's E0, and from the first E0
  // to lane 0's first output register load
  always_ff @(posedge clk) begin
    if (!reset_tree_n) begin
      cycles_counting  <= 1'b0;
      latency_counting <= 1'b0;
    end else begin
      if (decode_start) begin
        cycles_counting <= 1'b1;
      end else if (decode_last_issue || pass_abort) begin
        cycles_counting <= 1'b0;
      end
      if (decode_first_issue) begin
        latency_counting <= 1'b1;
      end else if (decode_first_output) begin
        latency_counting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_figures_n) begin
      decode_cycles  <= '0;
      decode_latency <= '0;
    end else begin
      if (cycles_counting && (decode_last_issue || pass_abort)) begin
        decode_cycles <= cycle_count + 13'd1;
      end
      if (latency_counting && decode_first_output) begin
        decode_latency <= latency_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_unsolved_n) begin
      decode_unsolved <= '0;
    end else if (decode_running && decode_done) begin
      decode_unsolved <= unsolved_count;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_start) begin
      cycle_count <= '0;
    end else if (cycles_counting) begin
      cycle_count <= cycle_count + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_first_issue) begin
      latency_count <= '0;
    end else if (latency_counting) begin
      latency_count <= latency_count + 8'd1;
    end
  end

  // ====================================================================
  // Locator constants
  // ====================================================================

  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    times_alpha = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] over_alpha(input logic [7:0] value);
    over_alpha = {1'b0, value[7:1]} ^ (value[0] ? 8'h8E : 8'h00);
  endfunction

  // The walk steps e through 0..254 with alpha^e and alpha^-e, alpha^-2e,
  // alpha^-3e beside it, and a slot takes its four constants when e
  // equals its index. The walk runs freely, since all four values return
  // to 1 after 255 steps. It restarts whenever the slot table changes and
  // loads for one full round, well inside the sector that follows any
  // allocation.
  logic [47:0] slot_index_seen;
  logic        table_changed;
  logic        walk_restart;
  logic        walk_active;
  logic [7:0]  walk_exponent;
  logic [7:0]  walk_power;
  logic [7:0]  walk_inverse1;
  logic [7:0]  walk_inverse2;
  logic [7:0]  walk_inverse3;

  assign table_changed = slot_index != slot_index_seen;
  assign walk_restart  = !reset_walk_n || table_changed;

  always_ff @(posedge clk) begin
    slot_index_seen <= slot_index;
  end

  always_ff @(posedge clk) begin
    if (walk_restart) begin
      walk_active <= 1'b1;
    end else if (walk_exponent == 8'd254) begin
      walk_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_restart || walk_exponent == 8'd254) begin
      walk_exponent <= 8'd0;
    end else begin
      walk_exponent <= walk_exponent + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_restart) begin
      walk_power    <= 8'd1;
      walk_inverse1 <= 8'd1;
      walk_inverse2 <= 8'd1;
      walk_inverse3 <= 8'd1;
    end else begin
      walk_power    <= times_alpha(walk_power);
      walk_inverse1 <= over_alpha(walk_inverse1);
      walk_inverse2 <= over_alpha(over_alpha(walk_inverse2));
      walk_inverse3 <= over_alpha(over_alpha(over_alpha(walk_inverse3)));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (walk_active && !table_changed && walk_exponent == slot_index[8*k +: 8]) begin
        locator[8*k +: 8]          <= walk_power;
        locator_inverse1[8*k +: 8] <= walk_inverse1;
        locator_inverse2[8*k +: 8] <= walk_inverse2;
        locator_inverse3[8*k +: 8] <= walk_inverse3;
      end
    end
  end

  // ====================================================================
  // Status snapshot, one 16-bit word per mirrored register
  // ====================================================================

  logic [2:0]  slots_allocated;
  logic [15:0] status_word;

  always_comb begin
    slots_allocated = '0;
    for (int k = 0; k < 6; k++) begin
      slots_allocated = slots_allocated + 3'(slot_valid[k]);
    end
  end

  assign status_word = {unstored != 3'd0, aborted, discard_seen, index_seen, framing_seen, unstored, slots_allocated, restricted, running_code, busy};

  always_comb begin
    status_snapshot            = '0;
    status_snapshot[15:0]      = status_word;
    status_snapshot[31:16]     = passes_ended;
    status_snapshot[44:32]     = decode_cycles;
    status_snapshot[55:48]     = decode_latency;
    status_snapshot[63:56]     = abnormal_ends;
    status_snapshot[76:64]     = decode_unsolved;
    for (int k = 0; k < 6; k++) begin
      status_snapshot[80+16*k +: 9] = {slot_valid[k], slot_index[8*k +: 8]};
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

  // Constants settle long before a Decode can follow an allocation
  always_ff @(posedge clk) begin
    if (reset_tree_n && decode_start) begin
      assert (!walk_active);
    end
  end

endmodule
