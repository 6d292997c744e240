// ======================================================================
// oce_buffer_manager.sv        Stream ports, slot table and buffer
// ======================================================================

module oce_buffer_manager (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic [23:0]  s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic [23:0]  m_axis_tuser,
  output logic         m_axis_tlast,

  input  logic         pass_start,
  input  logic [2:0]   pass_code,
  input  logic [7:0]   pass_count,
  input  logic         pass_abort,
  output logic         pass_end,
  output logic         framing_error,
  output logic         index_refused,
  output logic         update_discarded,
  output logic [5:0]   slot_valid,
  output logic [47:0]  slot_index,
  output logic [2:0]   unstored,
  output logic         buffer_idle,

  output logic         beat_valid,
  output logic [7:0]   beat_address,
  output logic         beat_half,
  output logic [63:0]  beat_delta,
  output logic [7:0]   beat_index,
  output logic         beat_first,

  output logic         flag_read_enable,
  output logic         flag_write_enable,
  output logic [7:0]   flag_address,
  output logic [127:0] flag_write_data,
  input  logic [127:0] flag_read_data,

  output logic [2:0]   buffer_read_enable,
  output logic [2:0]   buffer_write_enable,
  output logic [23:0]  buffer_address,
  output logic [767:0] buffer_write_data,
  input  logic [767:0] buffer_read_data
);

  // ====================================================================
  // Constants
  // ====================================================================

  localparam logic [2:0] CODE_INGEST = 3'd1;
  localparam logic [2:0] CODE_OUTPUT = 3'd3;
  localparam logic [2:0] CODE_UPDATE = 3'd4;
  localparam logic [2:0] CODE_ENCODE = 3'd5;

  localparam int SLOTS        = 6;
  localparam int ENTRIES      = 3;
  localparam int GROUP        = 16;
  localparam int LOAD_GROUP   = 8;
  localparam int RESET_COPIES = 7;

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
  // Stage 0 registers
  // ====================================================================

  logic        stage0_valid;
  logic        stage0_error;
  logic        stage0_final;
  logic        stage0_abort;
  logic [2:0]  stage0_beat_zero;
  logic [8:0]  stage0_position;
  logic [63:0] stage0_data;
  logic [16:0] stage0_user;
  logic        sector_decided;

  assign sector_decided = stage0_valid && stage0_beat_zero[2];

  // ====================================================================
  // Output pass state
  // ====================================================================

  logic               output_running;
  logic               aborting;
  logic               issue_done;
  logic [2:0]         issue_slot;
  logic [7:0]         issue_address;
  logic [ENTRIES-1:0] issue_entry;
  logic [1:0]         outstanding;
  logic [SLOTS-1:0]   stream_slot;
  logic [8:0]         stream_beat;
  logic               first_dropped;
  logic               stream_boundary;
  logic               issue;
  logic               push;
  logic               pop;
  logic               output_end;

  // ====================================================================
  // Pass start
  // ====================================================================

  logic start_ingest;
  logic start_update;
  logic start_encode;
  logic start_input;
  logic start_output;

  assign start_ingest = pass_start && (pass_code == CODE_INGEST);
  assign start_update = pass_start && (pass_code == CODE_UPDATE);
  assign start_encode = pass_start && (pass_code == CODE_ENCODE);
  assign start_input  = start_ingest || start_update || start_encode;
  assign start_output = pass_start && (pass_code == CODE_OUTPUT);

  logic       mode_ingest;
  logic       mode_update;
  logic       mode_encode;
  logic       first_pending;
  logic [7:0] sectors_left;

  always_ff @(posedge clk) begin
    if (!reset_n_copy[0]) begin
      mode_ingest   <= 1'b0;
      mode_update   <= 1'b0;
      mode_encode   <= 1'b0;
      first_pending <= 1'b0;
    end else if (start_input) begin
      mode_ingest   <= start_ingest;
      mode_update   <= start_update;
      mode_encode   <= start_encode;
      first_pending <= !start_update;
    end else if (sector_decided) begin
      first_pending <= 1'b0;
    end
  end

  // ====================================================================
  // Input port: handshake
  // ====================================================================

  // s_axis_tready falls on the edge that takes a final or offending beat,
  // so its framing check stays on the port signals. Every other decision
  // waits one cycle for the input register. The beat expected next is
  // held in registered flags, and the position compares behind them are
  // registered too, to keep them off the port paths. A beat that breaks
  // framing clears aligned one cycle late, which is harmless because
  // s_axis_tready has already fallen with it.
  logic       aligned;
  logic       expect_first;
  logic       expect_last;
  logic       expect_final;
  logic [8:0] position;
  logic       position_at_510;
  logic       last_sector;
  logic [8:0] header;

  logic        input_valid;
  logic        input_abort;
  logic        input_aligned;
  logic        input_zero;
  logic        input_final_position;
  logic        input_final;
  logic [8:0]  input_position;
  logic        input_at_509;
  logic [63:0] input_data;
  logic [17:0] input_user;
  logic        input_last;

  logic        input_counted;
  logic        input_bad;
  logic        take;
  logic [8:0]  next_position;

  assign input_counted = input_valid && (input_aligned || input_user[17]);
  assign input_bad     = (input_user[17] != input_zero)
                      || (input_last != input_final_position)
                      || (!input_zero && (input_user[16:8] != header));
  assign take          = input_counted && !input_bad && !input_abort;
  assign next_position = input_counted ? input_position + 9'd1 : position;

  logic       accept;
  logic       in_frame;
  logic       advance;
  logic       unalign;
  logic [8:0] beat_position;
  logic       penultimate;
  logic       framing_bad;
  logic       stop_input;

  assign accept        = s_axis_tvalid && s_axis_tready;
  assign in_frame      = aligned || s_axis_tuser[17];
  assign advance       = accept && in_frame;
  assign unalign       = (pass_abort && s_axis_tready) || (input_counted && input_bad);
  assign beat_position = aligned ? next_position : 9'd0;
  assign penultimate   = aligned && (input_counted ? input_at_509 : position_at_510);
  assign framing_bad   = (s_axis_tuser[17] != expect_first)
                      || (s_axis_tlast != expect_last)
                      || (!expect_first && (s_axis_tuser[16:8] != header));
  assign stop_input    = advance && (framing_bad || expect_final);

  always_ff @(posedge clk) begin
    if (!reset_n_copy[0]) begin
      s_axis_tready <= 1'b0;
      aligned       <= 1'b0;
      expect_first  <= 1'b1;
      expect_last   <= 1'b0;
      expect_final  <= 1'b0;
      position      <= 9'd0;
    end else begin
      if (start_input) begin
        s_axis_tready <= 1'b1;
      end else if (pass_abort || stop_input) begin
        s_axis_tready <= 1'b0;
      end
      if (unalign) begin
        aligned      <= 1'b0;
        expect_first <= 1'b1;
        expect_last  <= 1'b0;
        expect_final <= 1'b0;
      end else if (advance) begin
        aligned      <= aligned || !s_axis_tlast;
        expect_first <= expect_last;
        expect_last  <= penultimate;
        expect_final <= penultimate && last_sector;
      end
      position        <= next_position;
      position_at_510 <= (next_position == 9'd510);
    end
  end

  // The header loads on every cycle that a beat 0 is expected, so that it
  // holds the header of the beat 0 taken and no handshake term reaches it
  always_ff @(posedge clk) begin
    if (expect_first) begin
      header <= s_axis_tuser[16:8];
    end
  end

  // The count of a sector is taken off one cycle after its beat 511, and
  // the next sector is more than 500 cycles from its own beat 511
  always_ff @(posedge clk) begin
    if (start_input) begin
      sectors_left <= pass_count;
      last_sector  <= (pass_count == 8'd1);
    end else if (input_valid && input_final_position) begin
      sectors_left <= sectors_left - 8'd1;
      last_sector  <= (sectors_left == 8'd2);
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (!reset_n_copy[0]) begin
      input_valid <= 1'b0;
      input_abort <= 1'b0;
    end else begin
      input_valid <= accept;
      input_abort <= pass_abort && s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    input_aligned        <= aligned;
    input_zero           <= expect_first;
    input_final_position <= expect_last;
    input_final          <= expect_final;
    input_position       <= beat_position;
    input_at_509         <= (beat_position == 9'd509);
    input_data           <= s_axis_tdata;
    input_user           <= s_axis_tuser[17:0];
    input_last           <= s_axis_tlast;
  end

  // ====================================================================
  // Stage 0: sector decision
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!reset_n_copy[1]) begin
      stage0_valid <= 1'b0;
      stage0_error <= 1'b0;
      stage0_final <= 1'b0;
      stage0_abort <= 1'b0;
    end else begin
      stage0_valid <= take;
      stage0_error <= input_counted && input_bad && !input_abort;
      stage0_final <= take && input_final;
      stage0_abort <= input_abort;
    end
  end

  // Two copies select the sector state, the third loads it
  for (genvar c = 0; c < 3; c++) begin : g_beat_zero_copy
    (* keep *) always_ff @(posedge clk) begin
      stage0_beat_zero[c] <= input_zero;
    end
  end

  always_ff @(posedge clk) begin
    stage0_position  <= input_position;
    stage0_data      <= input_data;
    stage0_user      <= input_user[16:0];
  end

  logic [7:0] stage0_index;
  logic       stage0_failed;
  logic       stage0_half;

  // Header bits [23:18] carry nothing
  logic [5:0] unused_user;

  assign unused_user = s_axis_tuser[23:18];

  assign stage0_index  = stage0_user[15:8];
  assign stage0_failed = stage0_user[16];
  assign stage0_half   = stage0_position[0];

  // Slot lookup: allocation is contiguous from slot 0
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-1:0] slot_free;
  logic             slots_full;
  logic             index_held;
  logic             index_invalid;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_match[k] = slot_valid[k] && (slot_index[8*k +: 8] == stage0_index);
      slot_free[k]  = !slot_valid[k];
      for (int i = 0; i < SLOTS; i++) begin
        if (i < k) begin
          slot_free[k] = slot_free[k] && slot_valid[i];
        end
      end
    end
  end

  assign slots_full    = &slot_valid;
  assign index_held    = |slot_match;
  assign index_invalid = (stage0_index == 8'hFF);

  // Decision for a sector starting on this beat
  logic             decide_refused;
  logic             decide_store;
  logic             decide_overflow;
  logic             decide_discarded;
  logic [SLOTS-1:0] decide_slot;

  always_comb begin
    decide_refused   = index_invalid;
    decide_store     = 1'b0;
    decide_overflow  = 1'b0;
    decide_discarded = 1'b0;
    decide_slot      = slot_free;
    if (mode_ingest) begin
      decide_refused  = index_invalid || (stage0_failed && index_held);
      decide_store    = stage0_failed && !decide_refused && !slots_full;
      decide_overflow = stage0_failed && !decide_refused && slots_full;
    end
    if (mode_encode) begin
      decide_refused = index_invalid || (stage0_index < 8'd4);
    end
    if (mode_update) begin
      decide_store     = index_held && !index_invalid;
      decide_discarded = !index_held && !index_invalid;
      decide_slot      = slot_match;
    end
  end

  // Sector state, held from beat 0 to the end of the sector
  logic             sector_store;
  logic [SLOTS-1:0] sector_slot;
  logic             sector_contribute;
  logic             sector_first;
  logic             sector_flag_write;
  logic             sector_preset;
  logic [7:0]       sector_index;

  logic             current_store;
  logic [SLOTS-1:0] current_slot;
  logic             current_contribute;
  logic             current_first;
  logic             current_flag_write;
  logic             current_preset;
  logic [7:0]       current_index;

  always_comb begin
    if (stage0_beat_zero[0]) begin
      current_store      = decide_store;
      current_slot       = decide_slot;
      current_contribute = mode_update ? decide_store : !decide_refused;
      current_first      = first_pending;
      current_flag_write = decide_store || (first_pending && !mode_update);
      current_preset     = first_pending && mode_encode;
    end else begin
      current_store      = sector_store;
      current_slot       = sector_slot;
      current_contribute = sector_contribute;
      current_first      = sector_first;
      current_flag_write = sector_flag_write;
      current_preset     = sector_preset;
    end
    current_index = stage0_beat_zero[1] ? stage0_index : sector_index;
  end

  always_ff @(posedge clk) begin
    if (sector_decided) begin
      sector_store      <= current_store;
      sector_slot       <= current_slot;
      sector_contribute <= current_contribute;
      sector_first      <= current_first;
      sector_flag_write <= current_flag_write;
      sector_preset     <= current_preset;
      sector_index      <= current_index;
    end
  end

  logic [2:0] current_slot_number;
  logic [2:0] current_macro;

  always_comb begin
    current_slot_number = 3'd0;
    for (int k = 0; k < SLOTS; k++) begin
      if (current_slot[k]) begin
        current_slot_number = 3'(k);
      end
    end
    current_macro = {1'b0, current_slot_number[2:1]};
  end

  // Slot table
  always_ff @(posedge clk) begin
    if (!reset_n_copy[2]) begin
      slot_valid <= '0;
      slot_index <= '0;
      unstored   <= 3'd0;
    end else if (start_ingest) begin
      slot_valid <= '0;
      slot_index <= '0;
      unstored   <= 3'd0;
    end else if (start_encode) begin
      slot_valid <= 6'b001111;
      slot_index <= {8'd0, 8'd0, 8'd3, 8'd2, 8'd1, 8'd0};
      unstored   <= 3'd0;
    end else if (sector_decided && mode_ingest) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (decide_store && slot_free[k]) begin
          slot_valid[k]         <= 1'b1;
          slot_index[8*k +: 8]  <= stage0_index;
        end
      end
      if (decide_overflow && (unstored != 3'd5)) begin
        unstored <= unstored + 3'd1;
      end
    end
  end

  // ====================================================================
  // Output pass: read issue
  // ====================================================================

  // Slot after the one being issued or streamed
  logic       next_issue_valid;
  logic [7:0] next_stream_index;

  always_comb begin
    next_issue_valid  = 1'b0;
    next_stream_index = 8'd0;
    for (int k = 1; k < SLOTS; k++) begin
      if (issue_slot == 3'(k - 1)) begin
        next_issue_valid = slot_valid[k];
      end
      next_stream_index = next_stream_index | (slot_index[8*k +: 8] & {8{stream_slot[k - 1]}});
    end
  end

  // After an abort only the sector already on the stream is read further
  assign issue = output_running && !issue_done && (outstanding != 2'd3)
              && (!aborting || (!stream_boundary && stream_slot[issue_slot]));

  always_ff @(posedge clk) begin
    if (!reset_n_copy[3]) begin
      output_running <= 1'b0;
      aborting       <= 1'b0;
      issue_done     <= 1'b1;
      issue_slot     <= 3'd0;
      issue_address  <= 8'd0;
      issue_entry    <= 3'b001;
    end else if (start_output) begin
      output_running <= 1'b1;
      aborting       <= 1'b0;
      issue_done     <= !slot_valid[0];
      issue_slot     <= 3'd0;
      issue_address  <= 8'd0;
      issue_entry    <= 3'b001;
    end else if (output_end) begin
      output_running <= 1'b0;
      aborting       <= 1'b0;
      issue_done     <= 1'b1;
      issue_entry    <= 3'b001;
    end else begin
      if (pass_abort && output_running) begin
        aborting <= 1'b1;
      end
      if (issue) begin
        issue_address <= issue_address + 8'd1;
        issue_entry   <= {issue_entry[ENTRIES-2:0], issue_entry[ENTRIES-1]};
        if (issue_address == 8'd255) begin
          issue_slot <= issue_slot + 3'd1;
          issue_done <= !next_issue_valid;
        end
      end
    end
  end

  // ====================================================================
  // Read requests from stage 0 and the output issue
  // ====================================================================

  logic       flag_read_request;
  logic [2:0] buffer_read_request;
  logic [7:0] read_address;

  always_comb begin
    flag_read_request = (stage0_valid && !stage0_half && current_store && !current_first) || issue;
    for (int m = 0; m < 3; m++) begin
      buffer_read_request[m] = (stage0_valid && !stage0_half && current_store && (current_macro == 3'(m)))
                            || (issue && (issue_slot[2:1] == 2'(m)));
    end
    read_address = issue ? issue_address : stage0_position[8:1];
  end

  // ====================================================================
  // Stages 1 and 2: wait for read data
  // ====================================================================

  typedef struct packed {
    logic               beat;
    logic               word;
    logic               half;
    logic [7:0]         address;
    logic [63:0]        data;
    logic [7:0]         flags;
    logic [7:0]         index;
    logic               first;
    logic               contribute;
    logic               store;
    logic [2:0]         slot;
    logic               flag_write;
    logic               flag_read;
    logic               preset;
    logic [ENTRIES-1:0] entry;
  } stage_t;

  stage_t stage0_out;
  stage_t stage1;
  stage_t stage2;

  always_comb begin
    stage0_out.beat       = stage0_valid;
    stage0_out.word       = issue;
    stage0_out.half       = stage0_half;
    stage0_out.address    = stage0_position[8:1];
    stage0_out.data       = stage0_data;
    stage0_out.flags      = stage0_user[7:0];
    stage0_out.index      = current_index;
    stage0_out.first      = current_first;
    stage0_out.contribute = current_contribute;
    stage0_out.store      = stage0_valid && current_store;
    stage0_out.slot       = issue ? issue_slot : current_slot_number;
    stage0_out.flag_write = current_flag_write;
    stage0_out.flag_read  = current_store && !current_first;
    stage0_out.preset     = current_preset;
    stage0_out.entry      = issue_entry;
  end

  always_ff @(posedge clk) begin
    stage1 <= stage0_out;
    stage2 <= stage1;
    if (!reset_n_copy[1]) begin
      stage1.beat <= 1'b0;
      stage1.word <= 1'b0;
      stage2.beat <= 1'b0;
      stage2.word <= 1'b0;
    end
  end

  // ====================================================================
  // Stage 3 selects and loads, in kept copies
  // ====================================================================

  logic stage2_update;
  logic stage2_buffer_write;

  assign stage2_update       = stage2.store && mode_update;
  assign stage2_buffer_write = stage2.beat && stage2.half && (stage2.store || stage2.preset);

  // Next value of every select line
  logic [SLOTS-1:0] next_select_slot;
  logic [SLOTS-1:0] next_select_other;
  logic [1:0]       next_write_new;
  logic [1:0]       next_write_other;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      next_select_slot[k]  = (stage2.store || stage2.word) && (stage2.slot == 3'(k));
      next_select_other[k] = stage2.store && (stage2.slot == 3'(k));
    end
    for (int q = 0; q < 2; q++) begin
      next_write_new[q]   = stage2.store && (stage2.slot[0] == q[0]);
      next_write_other[q] = stage2.store && (stage2.slot[0] != q[0]);
    end
  end

  // Each copy is its own kept register, so that synthesis cannot merge it.
  // One line per slot selects its half, another the other half of its
  // macro word. Copy g of slot k is bit 8k+g; the copy arrays are flat
  // because Icarus takes no variable index in two packed dimensions.
  logic [8*SLOTS-1:0] select_slot;
  logic [8*SLOTS-1:0] select_other;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot_copy
    for (genvar g = 0; g < 8; g++) begin : g_group
      (* keep *) always_ff @(posedge clk) begin
        select_slot[8*k + g]  <= next_select_slot[k];
        select_other[8*k + g] <= next_select_other[k];
      end
    end
  end

  // Buffer word halves (half q, copy g at bit 8q+g): new symbols or the
  // preserved half, both low for the Encode preset
  logic [15:0] write_new;
  logic [15:0] write_other;

  for (genvar q = 0; q < 2; q++) begin : g_write_copy
    for (genvar g = 0; g < 8; g++) begin : g_group
      (* keep *) always_ff @(posedge clk) begin
        write_new[8*q + g]   <= next_write_new[q];
        write_other[8*q + g] <= next_write_other[q];
      end
    end
  end

  // Beat delta: symbols, and old symbols of either beat half for Update
  logic [7:0] delta_symbols;
  logic [7:0] delta_old_low;
  logic [7:0] delta_old_high;

  for (genvar g = 0; g < 8; g++) begin : g_delta_copy
    (* keep *) always_ff @(posedge clk) begin
      delta_symbols[g]  <= stage2.contribute && !stage2_update;
      delta_old_low[g]  <= stage2_update && !stage2.half;
      delta_old_high[g] <= stage2_update && stage2.half;
    end
  end

  // Register loads drive a mux per bit, so they are copied every 8 bits.
  // Entry e takes copies 18e to 18e+17.
  logic [31:0]              load_buffer;
  logic [15:0]              load_flag;
  logic [8:0]               load_half0;
  logic [18*ENTRIES-1:0]    load_entry;

  for (genvar g = 0; g < 32; g++) begin : g_load_buffer_copy
    (* keep *) always_ff @(posedge clk) begin
      load_buffer[g] <= stage2_buffer_write;
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_load_flag_copy
    (* keep *) always_ff @(posedge clk) begin
      load_flag[g] <= stage2.beat && stage2.half && stage2.flag_write;
    end
  end

  for (genvar g = 0; g < 9; g++) begin : g_load_half0_copy
    (* keep *) always_ff @(posedge clk) begin
      load_half0[g] <= stage2.beat && !stage2.half;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_load_entry_copy
    for (genvar g = 0; g < 18; g++) begin : g_group
      (* keep *) always_ff @(posedge clk) begin
        load_entry[18*e + g] <= stage2.word && stage2.entry[e];
      end
    end
  end

  // Flag word bits per slot for every eight columns (slot k, columns 8g to
  // 8g+7 at bit 2k+g), and the Encode preset for every four columns
  logic [2*SLOTS-1:0] flag_set;
  logic [2*SLOTS-1:0] flag_keep;
  logic [3:0]         flag_preset;

  for (genvar k = 0; k < SLOTS; k++) begin : g_flag_copy
    for (genvar g = 0; g < 2; g++) begin : g_group
      (* keep *) always_ff @(posedge clk) begin
        flag_set[2*k + g]  <= stage2.store && (stage2.slot == 3'(k));
        flag_keep[2*k + g] <= stage2.flag_read && !(stage2.store && (stage2.slot == 3'(k)));
      end
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_flag_preset_copy
    (* keep *) always_ff @(posedge clk) begin
      flag_preset[g] <= stage2.preset;
    end
  end

  // ====================================================================
  // Stage 3: merge and beat stream
  // ====================================================================

  logic               stage3_beat;
  logic               stage3_word;
  logic               stage3_half;
  logic [7:0]         stage3_address;
  logic [63:0]        stage3_data;
  logic [7:0]         stage3_flags;
  logic [7:0]         stage3_index;
  logic               stage3_first;
  logic               stage3_store;
  logic               stage3_preset;
  logic               stage3_flag_write;
  logic [1:0]         stage3_macro;

  always_ff @(posedge clk) begin
    if (!reset_n_copy[1]) begin
      stage3_beat <= 1'b0;
      stage3_word <= 1'b0;
    end else begin
      stage3_beat <= stage2.beat;
      stage3_word <= stage2.word;
    end
  end

  always_ff @(posedge clk) begin
    stage3_half       <= stage2.half;
    stage3_address    <= stage2.address;
    stage3_data       <= stage2.data;
    stage3_flags      <= stage2.flags;
    stage3_index      <= stage2.index;
    stage3_first      <= stage2.first;
    stage3_store      <= stage2.store;
    stage3_preset     <= stage2.preset;
    stage3_flag_write <= stage2.flag_write;
    stage3_macro      <= stage2.slot[2:1];
  end

  // Slot half (16 columns) and the other half of the same macro word
  logic [127:0] slot_half;
  logic [127:0] other_half;

  always_comb begin
    slot_half  = '0;
    other_half = '0;
    for (int k = 0; k < SLOTS; k++) begin
      for (int g = 0; g < 8; g++) begin
        slot_half[GROUP*g +: GROUP]  = slot_half[GROUP*g +: GROUP]
                                     | (buffer_read_data[256*(k/2) + 128*(k%2) + GROUP*g +: GROUP] & {GROUP{select_slot[8*k + g]}});
        other_half[GROUP*g +: GROUP] = other_half[GROUP*g +: GROUP]
                                     | (buffer_read_data[256*(k/2) + 128*(1-k%2) + GROUP*g +: GROUP] & {GROUP{select_other[8*k + g]}});
      end
    end
  end

  // Delta: new symbols, or new xor old in Update, or zero
  logic [63:0] delta;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      delta[8*g +: 8] = (stage3_data[8*g +: 8] & {8{delta_symbols[g] | delta_old_low[g] | delta_old_high[g]}})
                      ^ (slot_half[8*g +: 8] & {8{delta_old_low[g]}})
                      ^ (slot_half[64 + 8*g +: 8] & {8{delta_old_high[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_copy[4]) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= stage3_beat;
    end
  end

  always_ff @(posedge clk) begin
    beat_address <= stage3_address;
    beat_half    <= stage3_half;
    beat_delta   <= delta;
    beat_index   <= stage3_index;
    beat_first   <= stage3_first;
  end

  // Even beat of each address, kept until the odd beat completes the word
  logic [63:0] half0_data;
  logic [7:0]  half0_flags;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (load_half0[g]) begin
        half0_data[LOAD_GROUP*g +: LOAD_GROUP] <= stage3_data[LOAD_GROUP*g +: LOAD_GROUP];
      end
    end
    if (load_half0[8]) begin
      half0_flags <= stage3_flags;
    end
  end

  // Buffer word: the slot half takes both beats, the other half is kept
  logic [127:0] new_half;
  logic [255:0] buffer_word;

  assign new_half = {stage3_data, half0_data};

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int g = 0; g < 8; g++) begin
        buffer_word[128*q + GROUP*g +: GROUP] = (new_half[GROUP*g +: GROUP] & {GROUP{write_new[8*q + g]}})
                                              | (other_half[GROUP*g +: GROUP] & {GROUP{write_other[8*q + g]}});
      end
    end
  end

  // Flag word: 8 bits per column
  function automatic logic more_than_four(input logic [5:0] bits);
    logic [5:0] clear;
    clear = ~bits;
    // At most one clear bit
    more_than_four = ((clear & (clear - 6'd1)) == 6'd0);
  endfunction

  logic [15:0]  column_flag;
  logic [127:0] flag_word;

  assign column_flag = {stage3_flags, half0_flags};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [5:0] bits;
      for (int k = 0; k < SLOTS; k++) begin
        bits[k] = (flag_set[2*k + i/8] && column_flag[i])
               || (flag_keep[2*k + i/8] && flag_read_data[8*i + k])
               || (flag_preset[i / 4] && (k < 4));
      end
      flag_word[8*i +: 8] = {more_than_four(bits), 1'b0, bits};
    end
  end

  // ====================================================================
  // Write requests with one posted write per SRAM
  // ====================================================================

  logic       flag_write_request;
  logic [2:0] buffer_write_request;

  always_comb begin
    flag_write_request = stage3_beat && stage3_half && stage3_flag_write;
    for (int m = 0; m < 3; m++) begin
      buffer_write_request[m] = stage3_beat && stage3_half
                             && ((stage3_store && (stage3_macro == 2'(m))) || (stage3_preset && (m < 2)));
    end
  end

  logic       flag_pending;
  logic [7:0] flag_pending_address;
  logic [2:0] buffer_pending;
  logic [7:0] buffer_pending_address;

  // A read has priority and the write waits one cycle in its entry. Reads
  // and writes of one SRAM come at most once every two cycles, so the
  // entry is always free again in time.
  always_ff @(posedge clk) begin
    if (!reset_n_copy[4]) begin
      flag_read_enable    <= 1'b0;
      flag_write_enable   <= 1'b0;
      flag_pending        <= 1'b0;
      buffer_read_enable  <= '0;
      buffer_write_enable <= '0;
      buffer_pending      <= '0;
    end else begin
      flag_read_enable  <= flag_read_request;
      flag_write_enable <= !flag_read_request && (flag_pending || flag_write_request);
      flag_pending      <= flag_read_request && (flag_pending || flag_write_request);
      for (int m = 0; m < 3; m++) begin
        buffer_read_enable[m]  <= buffer_read_request[m];
        buffer_write_enable[m] <= !buffer_read_request[m] && (buffer_pending[m] || buffer_write_request[m]);
        buffer_pending[m]      <= buffer_read_request[m] && (buffer_pending[m] || buffer_write_request[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flag_read_request) begin
      flag_address <= read_address;
    end else if (flag_pending) begin
      flag_address <= flag_pending_address;
    end else begin
      flag_address <= stage3_address;
    end
    if (flag_write_request) begin
      flag_pending_address <= stage3_address;
    end
    for (int m = 0; m < 3; m++) begin
      if (buffer_read_request[m]) begin
        buffer_address[8*m +: 8] <= read_address;
      end else if (buffer_pending[m]) begin
        buffer_address[8*m +: 8] <= buffer_pending_address;
      end else begin
        buffer_address[8*m +: 8] <= stage3_address;
      end
    end
    if (|buffer_write_request) begin
      buffer_pending_address <= stage3_address;
    end
  end

  // Write data registers hold their word through a posted cycle. The
  // three macros share one register because only one of them is written
  // at a time, except the Encode preset, which writes zero to two.
  logic [255:0] buffer_data;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 32; g++) begin
      if (load_buffer[g]) begin
        buffer_data[LOAD_GROUP*g +: LOAD_GROUP] <= buffer_word[LOAD_GROUP*g +: LOAD_GROUP];
      end
    end
    for (int g = 0; g < 16; g++) begin
      if (load_flag[g]) begin
        flag_write_data[LOAD_GROUP*g +: LOAD_GROUP] <= flag_word[LOAD_GROUP*g +: LOAD_GROUP];
      end
    end
  end

  assign buffer_write_data = {3{buffer_data}};

  // A posted write must leave on the next cycle, before any other request
  always_ff @(posedge clk) begin
    if (reset_n_copy[4]) begin
      if (flag_pending) begin
        assert (!flag_write_request);
        assert (!flag_read_request);
      end
      if (|buffer_pending) begin
        assert (!(|buffer_write_request));
        assert (!(|(buffer_pending & buffer_read_request)));
      end
    end
  end

  // ====================================================================
  // Output pass: word queue
  // ====================================================================

  logic [ENTRIES-1:0]        entry_valid;
  logic [128*ENTRIES-1:0]    entry_data;
  logic [16*ENTRIES-1:0]     entry_resolved;
  logic [15:0]               resolved;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      resolved[i] = flag_read_data[8*i + 6];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int g = 0; g < 16; g++) begin
        if (load_entry[18*e + g]) begin
          entry_data[128*e + LOAD_GROUP*g +: LOAD_GROUP] <= slot_half[LOAD_GROUP*g +: LOAD_GROUP];
        end
      end
      if (load_entry[18*e + 16]) begin
        entry_resolved[16*e +: 8] <= resolved[7:0];
      end
      if (load_entry[18*e + 17]) begin
        entry_resolved[16*e + 8 +: 8] <= resolved[15:8];
      end
    end
  end

  // ====================================================================
  // Output pass: beat stream
  // ====================================================================

  logic [ENTRIES-1:0] read_entry;
  logic [7:0]         stream_index;
  logic               head_valid;
  logic               skid_valid;

  // A beat leaves the queue whenever the skid entry is free, so the queue
  // and its counters never wait for m_axis_tready
  assign head_valid      = |(entry_valid & read_entry);
  assign stream_boundary = (stream_beat == 9'd0) || first_dropped;
  assign push            = !skid_valid && head_valid && !(aborting && stream_boundary);
  assign pop             = push && stream_beat[0];
  assign output_end      = output_running && !m_axis_tvalid
                        && !stage1.word && !stage2.word && !stage3_word
                        && (((stream_beat == 9'd0) && issue_done && !(|entry_valid)) || (aborting && stream_boundary));

  logic [ENTRIES-1:0] read_entry_next;
  logic               beat_half_next;

  always_comb begin
    read_entry_next = read_entry;
    beat_half_next  = stream_beat[0];
    if (output_end) begin
      read_entry_next = 3'b001;
      beat_half_next  = 1'b0;
    end else if (push) begin
      beat_half_next = !stream_beat[0];
      if (pop) begin
        read_entry_next = {read_entry[ENTRIES-2:0], read_entry[ENTRIES-1]};
      end
    end
  end

  // Beat select for the next push, one line per entry and beat half, copy
  // g of entry e and half h at bit 10e+5h+g
  logic [10*ENTRIES-1:0] select_beat;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_select_beat_copy
    for (genvar g = 0; g < 5; g++) begin : g_group
      (* keep *) always_ff @(posedge clk) begin
        select_beat[10*e + g]     <= read_entry_next[e] && !beat_half_next;
        select_beat[10*e + 5 + g] <= read_entry_next[e] && beat_half_next;
      end
    end
  end

  logic [63:0] head_data;
  logic [7:0]  head_resolved;
  logic [23:0] head_user;
  logic        head_last;

  always_comb begin
    head_data     = '0;
    head_resolved = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int h = 0; h < 2; h++) begin
        for (int g = 0; g < 4; g++) begin
          head_data[GROUP*g +: GROUP] = head_data[GROUP*g +: GROUP]
                                      | (entry_data[128*e + 64*h + GROUP*g +: GROUP] & {GROUP{select_beat[10*e + 5*h + g]}});
        end
        head_resolved = head_resolved | (entry_resolved[16*e + 8*h +: 8] & {8{select_beat[10*e + 5*h + 4]}});
      end
    end
  end

  assign head_user = {6'd0, stream_beat == 9'd0, 1'b0, stream_index, head_resolved};
  assign head_last = (stream_beat == 9'd511);

  always_ff @(posedge clk) begin
    if (!reset_n_copy[5]) begin
      read_entry  <= 3'b001;
      entry_valid <= '0;
      outstanding <= 2'd0;
      stream_beat <= 9'd0;
      stream_slot <= 6'b000001;
    end else begin
      read_entry <= read_entry_next;
      if (output_end || start_output) begin
        entry_valid <= '0;
        outstanding <= 2'd0;
        stream_beat <= 9'd0;
        stream_slot <= 6'b000001;
      end else begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (stage3_word && load_entry[18*e + 17]) begin
            entry_valid[e] <= 1'b1;
          end else if (pop && read_entry[e]) begin
            entry_valid[e] <= 1'b0;
          end
        end
        outstanding <= outstanding + 2'(issue) - 2'(pop);
        if (push) begin
          stream_beat <= stream_beat + 9'd1;
          if (stream_beat == 9'd511) begin
            stream_slot <= {stream_slot[SLOTS-2:0], 1'b0};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_output) begin
      stream_index <= slot_index[7:0];
    end else if (push && (stream_beat == 9'd511)) begin
      stream_index <= next_stream_index;
    end
  end

  // ====================================================================
  // Output pass: output register and skid entry
  // ====================================================================

  // m_axis_tready only loads the output register and decides whether the
  // skid entry keeps the pushed beat. The skid entry loads on every cycle
  // that it is empty. Group g of both registers (eight data bytes, three
  // TUSER bytes and TLAST) has its own copies of m_axis_tvalid and
  // skid_valid, so that the port drives a few gates only.
  localparam int OUTPUT_GROUPS = 12;

  logic                     output_offer;
  logic                     output_free;
  logic                     output_valid_next;
  logic                     first_drop;
  logic                     skid_keep;
  logic [OUTPUT_GROUPS-1:0] output_valid;
  logic [OUTPUT_GROUPS-1:0] output_load;
  logic [OUTPUT_GROUPS-1:0] skid_select;
  logic [63:0]              skid_data;
  logic [23:0]              skid_user;
  logic                     skid_last;

  // A first beat in the skid entry or pushed on the edge that accepts an
  // abort has not been presented, so its sector has not started. It is
  // dropped, even when the output register is free to take it, and
  // first_dropped holds the stream at the sector boundary.
  assign first_drop = pass_abort && ((skid_valid && skid_user[17]) || (push && (stream_beat == 9'd0)));

  assign output_offer      = skid_valid || push;
  assign output_free       = !m_axis_tvalid || m_axis_tready;
  assign output_valid_next = !output_free || (output_offer && !first_drop);
  assign skid_keep         = !output_free && output_offer && !first_drop;

  always_ff @(posedge clk) begin
    if (!reset_n_copy[5]) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
      first_dropped <= 1'b0;
    end else begin
      m_axis_tvalid <= output_valid_next;
      skid_valid    <= skid_keep;
      if (output_end || start_output) begin
        first_dropped <= 1'b0;
      end else if (first_drop) begin
        first_dropped <= 1'b1;
      end
    end
  end

  for (genvar g = 0; g < OUTPUT_GROUPS; g++) begin : g_output_copy
    (* keep *) always_ff @(posedge clk) begin
      if (!reset_n_copy[5]) begin
        output_valid[g] <= 1'b0;
        skid_select[g]  <= 1'b0;
      end else begin
        output_valid[g] <= output_valid_next;
        skid_select[g]  <= skid_keep;
      end
    end

    assign output_load[g] = (!output_valid[g] || m_axis_tready) && output_offer;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (!skid_select[g]) begin
        skid_data[8*g +: 8] <= head_data[8*g +: 8];
      end
    end
    for (int g = 0; g < 3; g++) begin
      if (!skid_select[8 + g]) begin
        skid_user[8*g +: 8] <= head_user[8*g +: 8];
      end
    end
    if (!skid_select[11]) begin
      skid_last <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (output_load[g]) begin
        m_axis_tdata[8*g +: 8] <= skid_select[g] ? skid_data[8*g +: 8] : head_data[8*g +: 8];
      end
    end
    for (int g = 0; g < 3; g++) begin
      if (output_load[8 + g]) begin
        m_axis_tuser[8*g +: 8] <= skid_select[8 + g] ? skid_user[8*g +: 8] : head_user[8*g +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_copy[5]) begin
      m_axis_tlast <= 1'b0;
    end else if (output_load[11]) begin
      m_axis_tlast <= skid_select[11] ? skid_last : head_last;
    end
  end

  // The skid entry fills only behind a held output beat, and the flags of
  // the expected beat follow the position. A first beat with TLAST leaves
  // expect_first low until the next edge clears it, while s_axis_tready
  // is already low.
  always_ff @(posedge clk) begin
    if (reset_n_copy[5]) begin
      assert (!skid_valid || m_axis_tvalid);
    end
    if (reset_n_copy[0] && !unalign) begin
      assert (expect_first == (!aligned || (next_position == 9'd0)));
      assert (expect_last == (aligned && (next_position == 9'd511)));
      assert (expect_final == (expect_last && last_sector));
    end
  end

  // ====================================================================
  // Events and idle
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!reset_n_copy[6]) begin
      pass_end         <= 1'b0;
      framing_error    <= 1'b0;
      index_refused    <= 1'b0;
      update_discarded <= 1'b0;
    end else begin
      pass_end         <= stage0_final || stage0_error || stage0_abort || output_end;
      framing_error    <= stage0_error;
      index_refused    <= sector_decided && decide_refused;
      update_discarded <= sector_decided && decide_discarded;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_copy[6]) begin
      buffer_idle <= 1'b1;
    end else begin
      buffer_idle <= !(start_input || start_output || s_axis_tready || output_running
                       || input_valid || input_abort
                       || stage0_valid || stage0_error || stage0_abort
                       || stage1.beat || stage1.word || stage2.beat || stage2.word || stage3_beat || stage3_word
                       || beat_valid || m_axis_tvalid
                       || flag_read_enable || flag_write_enable || flag_pending
                       || (|buffer_read_enable) || (|buffer_write_enable) || (|buffer_pending)
                       || pass_end || framing_error || index_refused || update_discarded);
    end
  end

endmodule
