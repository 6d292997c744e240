// ======================================================================
// tunny_oce.sv        Reed-Solomon outer-code engine, top level
// ======================================================================

module tunny_oce #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [23:0] s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [23:0] m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        irq,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ====================================================================
  // Constants
  // ====================================================================

  // Ownership copies. Each bank and the flags take one for the enables
  // and address and sixteen for the data, and each buffer macro takes one
  // and 32. A copy selects at most 8 mux bits, which is 16 loads, so the
  // scan input still fits under 32.
  localparam int BANK_COPIES   = 17;
  localparam int BUFFER_COPIES = 33;
  localparam int FLAG_OWNER    = 4 * BANK_COPIES;
  localparam int BUFFER_OWNER  = FLAG_OWNER + BANK_COPIES;
  localparam int OWNER_COPIES  = BUFFER_OWNER + 3 * BUFFER_COPIES;

  // ====================================================================
  // Resets
  // ====================================================================

  logic core_reset_sync_n;
  logic ring_reset_sync_n;
  logic core_reset_ring_n;
  logic ring_reset_core_n;

  oce_reset_sync u_core_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .reset_n_sync (core_reset_sync_n)
  );

  oce_reset_sync u_ring_reset_sync (
    .clk          (ring_clk),
    .reset_n      (ring_rst_n),
    .reset_n_sync (ring_reset_sync_n)
  );

  oce_reset_sync u_core_reset_ring_sync (
    .clk          (ring_clk),
    .reset_n      (rst_n),
    .reset_n_sync (core_reset_ring_n)
  );

  oce_reset_sync u_ring_reset_core_sync (
    .clk          (clk),
    .reset_n      (ring_rst_n),
    .reset_n_sync (ring_reset_core_n)
  );

  // Reset tree, first level: one kept register per unit copy
  logic             buffer_reset_n;
  logic             accumulator_reset_n;
  logic             issue_reset_n;
  logic             sequencer_reset_n;
  logic             node_reset_n;
  logic [LANES-1:0] lane_reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    buffer_reset_n <= core_reset_sync_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    accumulator_reset_n <= core_reset_sync_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    issue_reset_n <= core_reset_sync_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    sequencer_reset_n <= core_reset_sync_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    node_reset_n <= core_reset_sync_n;
  end

  // A gated unit registers its reset once more on its own clock. The
  // gate stays open until that register has taken the release, so each
  // gate sees the first level and a copy of the second.
  logic             buffer_gate_hold_n;
  logic             accumulator_gate_hold_n;
  logic [LANES-1:0] lane_gate_hold_n;

  (* keep *)
  always_ff @(posedge clk) begin
    buffer_gate_hold_n <= buffer_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    accumulator_gate_hold_n <= accumulator_reset_n;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge clk) begin
      lane_reset_n[l] <= core_reset_sync_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      lane_gate_hold_n[l] <= lane_reset_n[l];
    end
  end

  // ====================================================================
  // Clock gates
  // ====================================================================

  logic accumulator_enable;
  logic buffer_enable;
  logic lane_enable;
  logic accumulator_clock;
  logic buffer_clock;

  oce_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .reset       (!(accumulator_reset_n && accumulator_gate_hold_n)),
    .gated_clock (accumulator_clock)
  );

  oce_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .reset       (!(buffer_reset_n && buffer_gate_hold_n)),
    .gated_clock (buffer_clock)
  );

  // ====================================================================
  // SRAMs
  // ====================================================================

  logic [3:0]   bank_read_enable;
  logic [3:0]   bank_write_enable;
  logic [31:0]  bank_address;
  logic [511:0] bank_write_data;
  logic [511:0] bank_read_data;
  logic         flag_read_enable;
  logic         flag_write_enable;
  logic [7:0]   flag_address;
  logic [127:0] flag_write_data;
  logic [127:0] flag_read_data;
  logic [2:0]   buffer_read_enable;
  logic [2:0]   buffer_write_enable;
  logic [23:0]  buffer_address;
  logic [767:0] buffer_write_data;
  logic [767:0] buffer_read_data;

  oce_sram_256x128 u_sb0 (
    .clk          (clk),
    .read_enable  (bank_read_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_address[7:0]),
    .write_data   (bank_write_data[127:0]),
    .read_data    (bank_read_data[127:0])
  );

  oce_sram_256x128 u_sb1 (
    .clk          (clk),
    .read_enable  (bank_read_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_address[15:8]),
    .write_data   (bank_write_data[255:128]),
    .read_data    (bank_read_data[255:128])
  );

  oce_sram_256x128 u_sb2 (
    .clk          (clk),
    .read_enable  (bank_read_enable[2]),
    .write_enable (bank_write_enable[2]),
    .address      (bank_address[23:16]),
    .write_data   (bank_write_data[383:256]),
    .read_data    (bank_read_data[383:256])
  );

  oce_sram_256x128 u_sb3 (
    .clk          (clk),
    .read_enable  (bank_read_enable[3]),
    .write_enable (bank_write_enable[3]),
    .address      (bank_address[31:24]),
    .write_data   (bank_write_data[511:384]),
    .read_data    (bank_read_data[511:384])
  );

  oce_sram_256x128 u_fl (
    .clk          (clk),
    .read_enable  (flag_read_enable),
    .write_enable (flag_write_enable),
    .address      (flag_address),
    .write_data   (flag_write_data),
    .read_data    (flag_read_data)
  );

  oce_sram_256x256 u_buf0 (
    .clk          (clk),
    .read_enable  (buffer_read_enable[0]),
    .write_enable (buffer_write_enable[0]),
    .address      (buffer_address[7:0]),
    .write_data   (buffer_write_data[255:0]),
    .read_data    (buffer_read_data[255:0])
  );

  oce_sram_256x256 u_buf1 (
    .clk          (clk),
    .read_enable  (buffer_read_enable[1]),
    .write_enable (buffer_write_enable[1]),
    .address      (buffer_address[15:8]),
    .write_data   (buffer_write_data[511:256]),
    .read_data    (buffer_read_data[511:256])
  );

  oce_sram_256x256 u_buf2 (
    .clk          (clk),
    .read_enable  (buffer_read_enable[2]),
    .write_enable (buffer_write_enable[2]),
    .address      (buffer_address[23:16]),
    .write_data   (buffer_write_data[767:512]),
    .read_data    (buffer_read_data[767:512])
  );

  // ====================================================================
  // SRAM ownership muxes
  // ====================================================================

  logic [OWNER_COPIES-1:0] decode_owner;

  // Syndrome banks: accumulator outside Decode, column issue in Decode
  logic [3:0]   accumulator_bank_read_enable;
  logic [3:0]   accumulator_bank_write_enable;
  logic [31:0]  accumulator_bank_address;
  logic [511:0] accumulator_bank_write_data;
  logic [3:0]   issue_bank_read_enable;
  logic [3:0]   issue_bank_write_enable;
  logic [31:0]  issue_bank_address;
  logic [511:0] issue_bank_write_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (decode_owner[BANK_COPIES*b]) begin
        bank_read_enable[b]    = issue_bank_read_enable[b];
        bank_write_enable[b]   = issue_bank_write_enable[b];
        bank_address[8*b +: 8] = issue_bank_address[8*b +: 8];
      end else begin
        bank_read_enable[b]    = accumulator_bank_read_enable[b];
        bank_write_enable[b]   = accumulator_bank_write_enable[b];
        bank_address[8*b +: 8] = accumulator_bank_address[8*b +: 8];
      end
      for (int d = 0; d < 16; d++) begin
        if (decode_owner[BANK_COPIES*b+1+d]) begin
          bank_write_data[128*b+8*d +: 8] = issue_bank_write_data[128*b+8*d +: 8];
        end else begin
          bank_write_data[128*b+8*d +: 8] = accumulator_bank_write_data[128*b+8*d +: 8];
        end
      end
    end
  end

  // Flags and buffers: buffer manager outside Decode, column issue in
  // Decode, which reads and writes all four together
  logic         manager_flag_read_enable;
  logic         manager_flag_write_enable;
  logic [7:0]   manager_flag_address;
  logic [127:0] manager_flag_write_data;
  logic [2:0]   manager_buffer_read_enable;
  logic [2:0]   manager_buffer_write_enable;
  logic [23:0]  manager_buffer_address;
  logic [767:0] manager_buffer_write_data;
  logic         issue_flag_buffer_read_enable;
  logic         issue_flag_buffer_write_enable;
  logic [7:0]   issue_flag_buffer_address;
  logic [127:0] issue_flag_write_data;
  logic [767:0] issue_buffer_write_data;

  always_comb begin
    if (decode_owner[FLAG_OWNER]) begin
      flag_read_enable  = issue_flag_buffer_read_enable;
      flag_write_enable = issue_flag_buffer_write_enable;
      flag_address      = issue_flag_buffer_address;
    end else begin
      flag_read_enable  = manager_flag_read_enable;
      flag_write_enable = manager_flag_write_enable;
      flag_address      = manager_flag_address;
    end
    for (int d = 0; d < 16; d++) begin
      if (decode_owner[FLAG_OWNER+1+d]) begin
        flag_write_data[8*d +: 8] = issue_flag_write_data[8*d +: 8];
      end else begin
        flag_write_data[8*d +: 8] = manager_flag_write_data[8*d +: 8];
      end
    end
    for (int m = 0; m < 3; m++) begin
      if (decode_owner[BUFFER_OWNER+BUFFER_COPIES*m]) begin
        buffer_read_enable[m]    = issue_flag_buffer_read_enable;
        buffer_write_enable[m]   = issue_flag_buffer_write_enable;
        buffer_address[8*m +: 8] = issue_flag_buffer_address;
      end else begin
        buffer_read_enable[m]    = manager_buffer_read_enable[m];
        buffer_write_enable[m]   = manager_buffer_write_enable[m];
        buffer_address[8*m +: 8] = manager_buffer_address[8*m +: 8];
      end
      for (int d = 0; d < 32; d++) begin
        if (decode_owner[BUFFER_OWNER+BUFFER_COPIES*m+1+d]) begin
          buffer_write_data[256*m+8*d +: 8] = issue_buffer_write_data[256*m+8*d +: 8];
        end else begin
          buffer_write_data[256*m+8*d +: 8] = manager_buffer_write_data[256*m+8*d +: 8];
        end
      end
    end
  end

  // ====================================================================
  // Buffer manager and syndrome accumulator
  // ====================================================================

  logic        pass_start;
  logic [2:0]  pass_code;
  logic [7:0]  pass_count;
  logic        pass_abort;
  logic        pass_end;
  logic        framing_error;
  logic        index_refused;
  logic        update_discarded;
  logic [5:0]  slot_valid;
  logic [47:0] slot_index;
  logic [2:0]  unstored;
  logic        buffer_idle;
  logic        accumulator_idle;
  logic        manager_tready;
  logic        manager_tvalid;
  logic        beat_valid;
  logic [7:0]  beat_address;
  logic        beat_half;
  logic [63:0] beat_delta;
  logic [7:0]  beat_index;
  logic        beat_first;

  oce_buffer_manager u_buffer_manager (
    .clk                 (buffer_clock),
    .reset_n             (buffer_reset_n),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (manager_tready),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .m_axis_tvalid       (manager_tvalid),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tlast        (m_axis_tlast),
    .pass_start          (pass_start),
    .pass_code           (pass_code),
    .pass_count          (pass_count),
    .pass_abort          (pass_abort),
    .pass_end            (pass_end),
    .framing_error       (framing_error),
    .index_refused       (index_refused),
    .update_discarded    (update_discarded),
    .slot_valid          (slot_valid),
    .slot_index          (slot_index),
    .unstored            (unstored),
    .buffer_idle         (buffer_idle),
    .beat_valid          (beat_valid),
    .beat_address        (beat_address),
    .beat_half           (beat_half),
    .beat_delta          (beat_delta),
    .beat_index          (beat_index),
    .beat_first          (beat_first),
    .flag_read_enable    (manager_flag_read_enable),
    .flag_write_enable   (manager_flag_write_enable),
    .flag_address        (manager_flag_address),
    .flag_write_data     (manager_flag_write_data),
    .flag_read_data      (flag_read_data),
    .buffer_read_enable  (manager_buffer_read_enable),
    .buffer_write_enable (manager_buffer_write_enable),
    .buffer_address      (manager_buffer_address),
    .buffer_write_data   (manager_buffer_write_data),
    .buffer_read_data    (buffer_read_data)
  );

  // Stream handshakes drop with the asynchronously asserted reset
  assign s_axis_tready = manager_tready && core_reset_sync_n;
  assign m_axis_tvalid = manager_tvalid && core_reset_sync_n;

  oce_syndrome_accumulator u_accumulator (
    .clk               (accumulator_clock),
    .reset_n           (accumulator_reset_n),
    .beat_valid        (beat_valid),
    .beat_address      (beat_address),
    .beat_half         (beat_half),
    .beat_delta        (beat_delta),
    .beat_index        (beat_index),
    .beat_first        (beat_first),
    .bank_read_enable  (accumulator_bank_read_enable),
    .bank_write_enable (accumulator_bank_write_enable),
    .bank_address      (accumulator_bank_address),
    .bank_write_data   (accumulator_bank_write_data),
    .bank_read_data    (bank_read_data),
    .accumulator_idle  (accumulator_idle)
  );

  // ====================================================================
  // Column issue and decoder lanes
  // ====================================================================

  logic                decode_first_issue;
  logic                decode_last_issue;
  logic                decode_first_output;
  logic                decode_done;
  logic [12:0]         unsolved_count;
  logic [47:0]         locator;
  logic [47:0]         locator_inverse1;
  logic [47:0]         locator_inverse2;
  logic [47:0]         locator_inverse3;
  logic                lane_valid;
  logic [12*LANES-1:0] lane_column;
  logic [32*LANES-1:0] lane_syndromes;
  logic [6*LANES-1:0]  lane_flags;
  logic [48*LANES-1:0] lane_symbols;
  logic [LANES-1:0]    lane_out_valid;
  logic [12*LANES-1:0] lane_out_column;
  logic [48*LANES-1:0] lane_out_symbols;
  logic [32*LANES-1:0] lane_out_syndromes;
  logic [LANES-1:0]    lane_out_solved;

  oce_column_issue #(
    .LANES (LANES)
  ) u_column_issue (
    .clk                      (clk),
    .reset_n                  (issue_reset_n),
    .pass_start               (pass_start),
    .pass_code                (pass_code),
    .pass_abort               (pass_abort),
    .bank_read_enable         (issue_bank_read_enable),
    .bank_write_enable        (issue_bank_write_enable),
    .bank_address             (issue_bank_address),
    .bank_write_data          (issue_bank_write_data),
    .bank_read_data           (bank_read_data),
    .flag_buffer_read_enable  (issue_flag_buffer_read_enable),
    .flag_buffer_write_enable (issue_flag_buffer_write_enable),
    .flag_buffer_address      (issue_flag_buffer_address),
    .flag_write_data          (issue_flag_write_data),
    .flag_read_data           (flag_read_data),
    .buffer_write_data        (issue_buffer_write_data),
    .buffer_read_data         (buffer_read_data),
    .lane_valid               (lane_valid),
    .lane_column              (lane_column),
    .lane_syndromes           (lane_syndromes),
    .lane_flags               (lane_flags),
    .lane_symbols             (lane_symbols),
    .lane_out_valid           (lane_out_valid),
    .lane_out_column          (lane_out_column),
    .lane_out_symbols         (lane_out_symbols),
    .lane_out_syndromes       (lane_out_syndromes),
    .lane_out_solved          (lane_out_solved),
    .decode_first_issue       (decode_first_issue),
    .decode_last_issue        (decode_last_issue),
    .decode_first_output      (decode_first_output),
    .decode_done              (decode_done),
    .unsolved_count           (unsolved_count)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clock;

    oce_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .reset       (!(lane_reset_n[l] && lane_gate_hold_n[l])),
      .gated_clock (lane_clock)
    );

    oce_decoder_lane u_lane (
      .clk              (lane_clock),
      .reset_n          (lane_reset_n[l]),
      .in_valid         (lane_valid),
      .in_column        (lane_column[12*l +: 12]),
      .in_syndromes     (lane_syndromes[32*l +: 32]),
      .in_flags         (lane_flags[6*l +: 6]),
      .in_symbols       (lane_symbols[48*l +: 48]),
      .unstored         (unstored),
      .locator          (locator),
      .locator_inverse1 (locator_inverse1),
      .locator_inverse2 (locator_inverse2),
      .locator_inverse3 (locator_inverse3),
      .out_valid        (lane_out_valid[l]),
      .out_column       (lane_out_column[12*l +: 12]),
      .out_symbols      (lane_out_symbols[48*l +: 48]),
      .out_syndromes    (lane_out_syndromes[32*l +: 32]),
      .out_solved       (lane_out_solved[l])
    );
  end

  // ====================================================================
  // Sequencer and register ring node
  // ====================================================================

  logic         command_valid;
  logic [2:0]   command_code;
  logic [7:0]   command_count;
  logic         command_result_valid;
  logic [2:0]   command_result;
  logic [175:0] status_snapshot;

  oce_sequencer #(
    .OWNER_COPIES (OWNER_COPIES)
  ) u_sequencer (
    .clk                  (clk),
    .reset_n              (sequencer_reset_n),
    .command_valid        (command_valid),
    .command_code         (command_code),
    .command_count        (command_count),
    .command_result_valid (command_result_valid),
    .command_result       (command_result),
    .pass_start           (pass_start),
    .pass_code            (pass_code),
    .pass_count           (pass_count),
    .pass_abort           (pass_abort),
    .decode_owner         (decode_owner),
    .pass_end             (pass_end),
    .framing_error        (framing_error),
    .index_refused        (index_refused),
    .update_discarded     (update_discarded),
    .slot_valid           (slot_valid),
    .slot_index           (slot_index),
    .unstored             (unstored),
    .buffer_idle          (buffer_idle),
    .beat_valid           (beat_valid),
    .accumulator_idle     (accumulator_idle),
    .decode_first_issue   (decode_first_issue),
    .decode_last_issue    (decode_last_issue),
    .decode_first_output  (decode_first_output),
    .decode_done          (decode_done),
    .unsolved_count       (unsolved_count),
    .accumulator_enable   (accumulator_enable),
    .buffer_enable        (buffer_enable),
    .lane_enable          (lane_enable),
    .locator              (locator),
    .locator_inverse1     (locator_inverse1),
    .locator_inverse2     (locator_inverse2),
    .locator_inverse3     (locator_inverse3),
    .status_snapshot      (status_snapshot)
  );

  oce_ring_node #(
    .LANES (LANES)
  ) u_ring_node (
    .ring_clk             (ring_clk),
    .ring_reset_n         (ring_reset_sync_n),
    .core_reset_ring_n    (core_reset_ring_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .irq                  (irq),
    .clk                  (clk),
    .reset_n              (node_reset_n),
    .ring_reset_core_n    (ring_reset_core_n),
    .command_valid        (command_valid),
    .command_code         (command_code),
    .command_count        (command_count),
    .command_result_valid (command_result_valid),
    .command_result       (command_result),
    .status_snapshot      (status_snapshot)
  );

  // ====================================================================
  // Scan, stitched after synthesis
  // ====================================================================

  assign scan_out = 8'd0;

endmodule
