// ======================================================================
// oce_ring_node.sv        Register ring node and clock crossing
// ======================================================================

module oce_ring_node #(
  parameter int LANES = 2
) (
  input  logic         ring_clk,
  input  logic         ring_reset_n,
  input  logic         core_reset_ring_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  output logic         irq,

  input  logic         clk,
  input  logic         reset_n,
  input  logic         ring_reset_core_n,
  output logic         command_valid,
  output logic [2:0]   command_code,
  output logic [7:0]   command_count,
  input  logic         command_result_valid,
  input  logic [2:0]   command_result,
  input  logic [175:0] status_snapshot
);

  // ====================================================================
  // Constants
  // ====================================================================

  localparam logic [4:0]  NODE_ID    = 5'h0C;
  localparam logic [15:0] ID_VALUE   = 16'h0CE1;
  localparam logic [15:0] CAPABILITY = {9'd0, 3'd6, 1'b0, 3'(LANES)};

  // Register order: ID, CAPABILITY, COMMAND, SECTOR_COUNT, COMMAND_STATUS,
  // STATUS, PASS_COUNT, IRQ_STATUS, IRQ_ENABLE, DECODE_CYCLES,
  // DECODE_LATENCY, DECODE_UNSOLVED, SLOT0..SLOT5
  localparam int REGISTERS = 18;

  localparam logic [8*REGISTERS-1:0] REGISTER_ADDRESS = {
    8'h15, 8'h14, 8'h13, 8'h12, 8'h11, 8'h10,
    8'h0B, 8'h0A, 8'h09, 8'h08, 8'h07, 8'h06,
    8'h05, 8'h04, 8'h03, 8'h02, 8'h01, 8'h00
  };

  // Registers mirrored from the core
  localparam logic [REGISTERS-1:0] CORE_BACKED = 18'b111111_111001_100000;

  localparam logic [2:0] RESULT_ACCEPTED  = 3'd1;
  localparam logic [2:0] RESULT_NOT_READY = 3'd5;
  localparam logic [2:0] RESULT_DROPPED   = 3'd6;

  // Mirror words: STATUS, PASS_COUNT, DECODE_CYCLES, DECODE_LATENCY,
  // DECODE_UNSOLVED, SLOT0..SLOT5. The upper byte of the DECODE_LATENCY
  // word carries the count of passes that ended abnormally.
  localparam int WORDS = 11;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_REQUEST,
    PHASE_RELEASE
  } phase_t;

  // ====================================================================
  // Crossing signals
  // ====================================================================

  // Request and acknowledge pass through oce_sync. The data beside each
  // is held stable from before its request rises until the matching
  // acknowledge is seen.
  logic         command_request;
  logic [2:0]   request_code;
  logic [7:0]   request_count;
  logic         command_ack;
  logic [2:0]   ack_result;
  logic         snapshot_request;
  logic [175:0] snapshot_data;
  logic         snapshot_ack;

  logic         command_request_core;
  logic         snapshot_ack_core;
  logic         command_ack_ring;
  logic         snapshot_request_ring;

  oce_sync u_command_request_sync (
    .clk      (clk),
    .data_in  (command_request),
    .data_out (command_request_core)
  );

  oce_sync u_snapshot_ack_sync (
    .clk      (clk),
    .data_in  (snapshot_ack),
    .data_out (snapshot_ack_core)
  );

  oce_sync u_command_ack_sync (
    .clk      (ring_clk),
    .data_in  (command_ack),
    .data_out (command_ack_ring)
  );

  oce_sync u_snapshot_request_sync (
    .clk      (ring_clk),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_ring)
  );

  // ====================================================================
  // Ring domain (ring_clk)
  // ====================================================================

  // Reset tree, one level, in two kept copies: parse and registers, and
  // the handshakes with the interrupt
  logic ring_tree_n;
  logic ring_control_tree_n;
  logic ring_clear;
  logic ring_control_clear;

  (* keep *)
  always_ff @(posedge ring_clk) begin
    ring_tree_n <= ring_reset_n;
  end

  (* keep *)
  always_ff @(posedge ring_clk) begin
    ring_control_tree_n <= ring_reset_n;
  end

  assign ring_clear         = !ring_tree_n;
  assign ring_control_clear = !ring_control_tree_n;

  // Clocked copy of the core reset. core_reset_ring_n clears at once and
  // so can reach several flops on different edges. The handshake and the
  // snapshot take load several flops at once, so they decide from this
  // one register instead, which falls an edge later and rises an edge
  // after core_reset_ring_n. On the edge between, the core may already
  // have been reset and released. So the command request alone takes
  // core_reset_ring_n and never rises on that edge, the snapshot taken
  // on it arms no comparison, and the core end loads no snapshot after
  // its reset until it has seen this register low.
  logic core_reset_clocked_n;

  (* keep *)
  always_ff @(posedge ring_clk) begin
    core_reset_clocked_n <= core_reset_ring_n;
  end

  // Header decode into one select bit per register, so that no address
  // bit fans out to the whole read mux
  logic                 expect_header;
  logic                 header_ours;
  logic [REGISTERS-1:0] header_select;
  logic                 header_not_ready;
  logic                 packet_ours;
  logic                 packet_write;
  logic [REGISTERS-1:0] packet_select;
  logic                 mirror_valid;
  logic                 register_write;
  logic [15:0]          read_value;
  logic [15:0]          forward_data;

  assign header_ours = ring_in_data[12:8] == NODE_ID && !ring_in_data[14];

  always_comb begin
    header_select = '0;
    for (int i = 0; i < REGISTERS; i++) begin
      header_select[i] = ring_in_data[7:0] == REGISTER_ADDRESS[8*i +: 8];
    end
  end

  // The node's copy of the core reset clears at once, while mirror_valid
  // falls a few edges later, so both decide a read
  assign header_not_ready = !ring_in_data[15] && (|(header_select & CORE_BACKED)) && !(mirror_valid && core_reset_ring_n);

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      expect_header <= 1'b1;
      packet_ours   <= 1'b0;
    end else if (ring_in_valid) begin
      expect_header <= !expect_header;
      if (expect_header) begin
        packet_ours <= header_ours;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && expect_header) begin
      packet_write  <= ring_in_data[15];
      packet_select <= header_select;
    end
  end

  assign register_write = ring_in_valid && !expect_header && packet_ours && packet_write;

  // Forwarding, one cycle late
  always_comb begin
    forward_data = ring_in_data;
    if (expect_header) begin
      if (header_ours) begin
        forward_data[14] = 1'b1;
        forward_data[13] = header_not_ready;
      end
    end else if (packet_ours && !packet_write) begin
      forward_data = ring_out_data[13] ? 16'd0 : read_value;
    end
  end

  logic ring_out_valid_q;
  logic irq_q;

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      ring_out_valid_q <= 1'b0;
    end else begin
      ring_out_valid_q <= ring_in_valid;
    end
  end

  // header_not_ready follows the asynchronous core reset, so it is sampled
  // by one flop only. ring_out_data holds the sent header until the data
  // word, which takes its not-ready decision from there, so the two words
  // agree even when rst_n falls close to a ring edge. It also loads in ring
  // reset, so that it is known after the release.
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid || ring_clear) begin
      ring_out_data <= forward_data;
    end
  end

  // Outputs fall with the asynchronously asserted ring reset
  assign ring_out_valid = ring_out_valid_q && ring_reset_n;
  assign irq            = irq_q && ring_reset_n;

  // Registers
  logic [2:0]            command_written;
  logic [7:0]            sector_count;
  logic [2:0]            irq_enable;
  logic [2:0]            irq_status;
  logic [2:0]            irq_set;
  logic [2:0]            irq_clear;
  logic                  command_pending;
  logic [2:0]            command_outcome;
  phase_t                command_phase;
  logic [WORDS-1:0][15:0] mirror;

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      command_written <= 3'd0;
      sector_count    <= 8'd0;
      irq_enable      <= 3'd0;
    end else if (register_write) begin
      if (packet_select[2]) begin
        command_written <= ring_in_data[2:0];
      end
      if (packet_select[3]) begin
        sector_count <= ring_in_data[7:0];
      end
      if (packet_select[8]) begin
        irq_enable <= ring_in_data[2:0];
      end
    end
  end

  // Read mux in register order
  logic [REGISTERS-1:0][15:0] register_value;

  assign register_value[0]  = ID_VALUE;
  assign register_value[1]  = CAPABILITY;
  assign register_value[2]  = {13'd0, command_written};
  assign register_value[3]  = {8'd0, sector_count};
  assign register_value[4]  = {12'd0, command_outcome, command_pending};
  assign register_value[5]  = mirror[0];
  assign register_value[6]  = mirror[1];
  assign register_value[7]  = {13'd0, irq_status};
  assign register_value[8]  = {13'd0, irq_enable};
  assign register_value[9]  = mirror[2];
  assign register_value[10] = {8'd0, mirror[3][7:0]};
  assign register_value[11] = mirror[4];

  for (genvar k = 0; k < 6; k++) begin : g_slot_value
    assign register_value[12+k] = mirror[5+k];
  end

  always_comb begin
    read_value = '0;
    for (int i = 0; i < REGISTERS; i++) begin
      read_value = read_value | ({16{packet_select[i]}} & register_value[i]);
    end
  end

  // Command handshake, ring end. A write while a command is pending is
  // dropped. When it meets the end of the pending command, the outcome
  // shown is that command's. The not-ready branches take the clocked copy
  // of the core reset, because the asynchronous copy can reach these flops
  // on different edges and leave the request raised with nothing pending.
  logic command_write;
  logic command_dropped;
  logic command_ended;

  assign command_write   = register_write && packet_select[2];
  assign command_dropped = command_write && command_pending;

  always_ff @(posedge ring_clk) begin
    if (ring_control_clear) begin
      command_pending <= 1'b0;
      command_request <= 1'b0;
      command_outcome <= 3'd0;
      command_phase   <= PHASE_IDLE;
      command_ended   <= 1'b0;
    end else begin
      command_ended <= 1'b0;
      if (command_dropped) begin
        command_outcome <= RESULT_DROPPED;
      end else if (command_write) begin
        command_pending <= 1'b1;
      end
      case (command_phase)
        PHASE_IDLE: begin
          if (command_pending && !core_reset_clocked_n) begin
            command_pending <= 1'b0;
            command_outcome <= RESULT_NOT_READY;
            command_ended   <= 1'b1;
          end else if (command_pending) begin
            command_request <= core_reset_ring_n;
            command_phase   <= PHASE_REQUEST;
          end
        end
        PHASE_REQUEST: begin
          if (command_ack_ring) begin
            command_pending <= 1'b0;
            command_request <= 1'b0;
            command_outcome <= ack_result;
            command_ended   <= 1'b1;
            command_phase   <= PHASE_RELEASE;
          end else if (!core_reset_clocked_n) begin
            command_pending <= 1'b0;
            command_request <= 1'b0;
            command_outcome <= RESULT_NOT_READY;
            command_ended   <= 1'b1;
            command_phase   <= PHASE_RELEASE;
          end
        end
        default: begin
          if (!command_ack_ring) begin
            command_phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Code and count are held from the write until the request falls
  always_ff @(posedge ring_clk) begin
    if (command_write && !command_pending) begin
      request_code  <= ring_in_data[2:0];
      request_count <= sector_count;
    end
  end

  // Status mirror. Snapshot data goes straight into the mirror, and the
  // comparison with the previous PASS_COUNT runs a cycle later on ring
  // registers only. The take loads 176 mirror bits and sets the flags, so
  // it also uses the clocked copy of the core reset and a snapshot goes in
  // whole or not at all.
  logic        snapshot_take;
  logic        snapshot_taken;
  logic        compare_armed;
  logic [15:0] previous_pass_count;
  logic [7:0]  previous_abnormal_ends;
  logic        pass_moved;

  assign snapshot_take = snapshot_request_ring && !snapshot_ack && core_reset_clocked_n;

  always_ff @(posedge ring_clk) begin
    if (ring_control_clear || !core_reset_clocked_n) begin
      snapshot_ack   <= 1'b0;
      mirror_valid   <= 1'b0;
      snapshot_taken <= 1'b0;
      compare_armed  <= 1'b0;
    end else begin
      snapshot_taken <= snapshot_take;
      if (snapshot_take) begin
        snapshot_ack  <= 1'b1;
        mirror_valid  <= 1'b1;
        compare_armed <= mirror_valid && core_reset_ring_n;
      end else if (!snapshot_request_ring) begin
        snapshot_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (snapshot_take) begin
      mirror                 <= snapshot_data;
      previous_pass_count    <= mirror[1];
      previous_abnormal_ends <= mirror[3][15:8];
    end
  end

  assign pass_moved = snapshot_taken && compare_armed && mirror[1] != previous_pass_count;

  // Interrupts: a pass ended when PASS_COUNT moves between two snapshots
  // of the same core run, abnormally when the abnormal-end count moves too
  always_comb begin
    irq_set    = '0;
    irq_set[0] = pass_moved;
    irq_set[1] = pass_moved && mirror[3][15:8] != previous_abnormal_ends;
    irq_set[2] = command_dropped || (command_ended && command_outcome != RESULT_ACCEPTED);
    irq_clear  = '0;
    if (register_write && packet_select[7]) begin
      irq_clear = ring_in_data[2:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_control_clear) begin
      irq_status <= 3'd0;
      irq_q      <= 1'b0;
    end else begin
      irq_status <= irq_set | (irq_status & ~irq_clear);
      irq_q      <= |(irq_status & irq_enable);
    end
  end

  // ====================================================================
  // Core domain (clk)
  // ====================================================================

  // Reset tree, second level, and the ring reset seen from the core
  logic core_tree_n;
  logic core_clear;

  always_ff @(posedge clk) begin
    core_tree_n <= reset_n;
  end

  assign core_clear = !core_tree_n || !ring_reset_core_n;

  // Command handshake, core end. A request is taken only after it has
  // been seen low since the last reset of either side, so a request left
  // high across a reset is never replayed.
  logic armed;
  logic waiting;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      armed         <= 1'b0;
      waiting       <= 1'b0;
      command_valid <= 1'b0;
      command_ack   <= 1'b0;
    end else begin
      command_valid <= 1'b0;
      if (!command_request_core) begin
        armed <= 1'b1;
      end
      if (armed && command_request_core && !waiting && !command_ack) begin
        command_valid <= 1'b1;
        waiting       <= 1'b1;
      end
      if (waiting && command_result_valid) begin
        waiting     <= 1'b0;
        command_ack <= 1'b1;
      end
      if (command_ack && !command_request_core) begin
        command_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (armed && command_request_core && !waiting && !command_ack) begin
      command_code  <= request_code;
      command_count <= request_count;
    end
  end

  always_ff @(posedge clk) begin
    if (waiting && command_result_valid) begin
      ack_result <= command_result;
    end
  end

  // Snapshot hold. A request raised before a core reset can still be
  // taken on the first ring edge after rst_n falls, when the core may be
  // out of reset again, so the data must not change before that edge. The
  // hold is set in the first cycle of a core reset and cleared once the
  // clocked copy is seen low in a sample taken after the reset began,
  // from which edge on the ring end takes nothing until the release.
  logic core_reset_clocked_core;
  logic core_tree_delayed_n;
  logic snapshot_hold;

  oce_sync u_core_reset_clocked_sync (
    .clk      (clk),
    .data_in  (core_reset_clocked_n),
    .data_out (core_reset_clocked_core)
  );

  always_ff @(posedge clk) begin
    core_tree_delayed_n <= core_tree_n;
    if (!core_tree_n && core_tree_delayed_n) begin
      snapshot_hold <= 1'b1;
    end else if (!core_reset_clocked_core) begin
      snapshot_hold <= 1'b0;
    end
  end

  // Status snapshot, sent continuously. The load enable is registered in
  // kept copies of at most 13 bits each to bound the loads on the handshake
  // flops, so the request rises one edge after the data is loaded.
  localparam int SNAPSHOT_GROUP  = 13;
  localparam int SNAPSHOT_COPIES = (176 + SNAPSHOT_GROUP - 1) / SNAPSHOT_GROUP;

  logic [SNAPSHOT_COPIES-1:0] snapshot_load;
  logic                       snapshot_idle;

  assign snapshot_idle = !snapshot_request && !snapshot_ack_core && !snapshot_load[0] && !snapshot_hold;

  for (genvar g = 0; g < SNAPSHOT_COPIES; g++) begin : g_snapshot_load_copy
    (* keep *) always_ff @(posedge clk) begin
      if (core_clear) begin
        snapshot_load[g] <= 1'b0;
      end else begin
        snapshot_load[g] <= snapshot_idle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_load[0]) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_request && snapshot_ack_core) begin
      snapshot_request <= 1'b0;
    end
  end

  for (genvar b = 0; b < 176; b++) begin : g_snapshot_bit
    always_ff @(posedge clk) begin
      if (snapshot_load[b / SNAPSHOT_GROUP]) begin
        snapshot_data[b] <= status_snapshot[b];
      end
    end
  end

endmodule
