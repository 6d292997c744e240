// ======================================================================
// tunny_oce_tb.sv       Self-checking testbench of tunny_oce
// ======================================================================

`timescale 1ns/1ps

module tunny_oce_tb;

  // ====================================================================
  // Scenario words
  // ====================================================================

  localparam logic [7:0] OP_END            = 8'h00;
  localparam logic [7:0] OP_STEP           = 8'h01;
  localparam logic [7:0] OP_RING_WRITE     = 8'h02;
  localparam logic [7:0] OP_RING_READ      = 8'h03;
  localparam logic [7:0] OP_COMMAND        = 8'h04;
  localparam logic [7:0] OP_WAIT_PASS      = 8'h05;
  localparam logic [7:0] OP_SEND           = 8'h06;
  localparam logic [7:0] OP_EXPECT         = 8'h07;
  localparam logic [7:0] OP_INPUT_MODE     = 8'h08;
  localparam logic [7:0] OP_OUTPUT_MODE    = 8'h09;
  localparam logic [7:0] OP_WAIT_INPUT     = 8'h0A;
  localparam logic [7:0] OP_WAIT_OUTPUT    = 8'h0B;
  localparam logic [7:0] OP_DELAY          = 8'h0C;
  localparam logic [7:0] OP_CORE_RESET     = 8'h0D;
  localparam logic [7:0] OP_CORE_RELEASE   = 8'h0E;
  localparam logic [7:0] OP_RING_RESET     = 8'h0F;
  localparam logic [7:0] OP_RING_RELEASE   = 8'h10;
  localparam logic [7:0] OP_DECODE_CHECK   = 8'h11;
  localparam logic [7:0] OP_MEASURE        = 8'h12;
  localparam logic [7:0] OP_FLUSH          = 8'h13;
  localparam logic [7:0] OP_FILLER         = 8'h14;
  localparam logic [7:0] OP_OUTPUT_HOLD    = 8'h16;
  localparam logic [7:0] OP_OUTPUT_RELEASE = 8'h17;
  localparam logic [7:0] OP_QUIET          = 8'h18;
  localparam logic [7:0] OP_BEATS          = 8'h19;
  localparam logic [7:0] OP_POLL           = 8'h1A;
  localparam logic [7:0] OP_IRQ            = 8'h1B;
  localparam logic [7:0] OP_CAPABILITY     = 8'h1C;
  localparam logic [7:0] OP_COMMAND_RESULT = 8'h1D;
  localparam logic [7:0] OP_COMMAND_PAIR   = 8'h1E;
  localparam logic [7:0] OP_OUTPUT_HELD    = 8'h1F;
  localparam logic [7:0] OP_RESET_READ     = 8'h20;
  localparam logic [7:0] OP_OUTPUT_ABORT   = 8'h21;
  localparam logic [7:0] OP_SECTORS_SENT   = 8'h22;
  localparam logic [7:0] OP_INPUT_GATE     = 8'h23;
  localparam logic [7:0] OP_TIMED_START    = 8'h24;
  localparam logic [7:0] OP_ABORT_START    = 8'h25;
  localparam logic [7:0] OP_HEADER         = 8'hA5;
  localparam logic [7:0] OP_WATCHDOG       = 8'hA6;

  localparam int READ_VALUE     = 0;
  localparam int READ_NOT_READY = 1;
  localparam int READ_EITHER    = 2;
  localparam int READ_DROPPED   = 3;
  localparam int READ_FORWARDED = 4;

  localparam int WRITE_SERVED    = 0;
  localparam int WRITE_FORWARDED = 1;
  localparam int WRITE_DROPPED   = 2;

  localparam int RESULT_RETRY                 = 8;
  localparam int RESULT_ACCEPTED_OR_NOT_READY = 9;
  localparam int RESULT_NO_WAIT               = 15;
  localparam logic [31:0] SPACING_DRAIN       = 32'hFFFF_FFFF;

  localparam int FAULT_TLAST_AT      = 1;
  localparam int FAULT_NO_TLAST      = 2;
  localparam int FAULT_HEADER_CHANGE = 3;
  localparam int FAULT_FIRST_MISSING = 4;
  localparam int FAULT_EXTRA_FIRST   = 5;

  localparam int RESET_NOW             = 0;
  localparam int RESET_AFTER_COMMAND   = 1;
  localparam int RESET_BEFORE_TRANSFER = 2;
  // The same as RESET_AFTER_COMMAND and RESET_NOW, each released by the
  // bench after the given number of core cycles
  localparam int RESET_PULSE_AFTER_COMMAND = 3;
  localparam int RESET_PULSE               = 4;

  localparam int MODE_FULL    = 0;
  localparam int MODE_PATTERN = 1;
  localparam int MODE_RANDOM  = 2;

  localparam int RELEASE_BIAS = 16;

  // ====================================================================
  // Register ring
  // ====================================================================

  localparam logic [4:0] NODE                    = 5'h0C;
  localparam logic [7:0] ADDRESS_ID              = 8'h00;
  localparam logic [7:0] ADDRESS_CAPABILITY      = 8'h01;
  localparam logic [7:0] ADDRESS_COMMAND         = 8'h02;
  localparam logic [7:0] ADDRESS_COMMAND_STATUS  = 8'h04;
  localparam logic [7:0] ADDRESS_IRQ_STATUS      = 8'h07;
  localparam logic [7:0] ADDRESS_DECODE_CYCLES   = 8'h09;
  localparam logic [7:0] ADDRESS_DECODE_LATENCY  = 8'h0A;
  localparam logic [15:0] SERVED                 = 16'h4000;
  localparam logic [15:0] NOT_READY              = 16'h2000;

  // ====================================================================
  // Sizes
  // ====================================================================

  localparam int BEATS         = 512;
  localparam int IMAGE_WORDS   = 40 * BEATS;
  localparam int PATCH_WORDS   = 65536;
  localparam int PROGRAM_WORDS = 16384;
  localparam int MAX_ERRORS    = 200;
  localparam int LATENCY_LIMIT = 16;

  // ====================================================================
  // Device under test
  // ====================================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic [63:0] s_axis_tdata  = '0;
  logic [23:0] s_axis_tuser  = '0;
  logic        s_axis_tlast  = 1'b0;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire  [63:0] m_axis_tdata;
  wire  [23:0] m_axis_tuser;
  wire         m_axis_tlast;
  logic        ring_clk      = 1'b0;
  logic        ring_rst_n    = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data  = '0;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  wire         irq;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;

  tunny_oce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Case files
  // ====================================================================

  logic [63:0] image_memory   [IMAGE_WORDS];
  logic [83:0] patch_memory   [PATCH_WORDS];
  logic [63:0] program_memory [PROGRAM_WORDS];

  string test_name;
  real   period_ns      = 1.0;
  real   ring_period_ns = 10.0;
  real   ring_phase_ns  = 3.0;
  longint watchdog_cycles = 64'd2_000_000;

  // ====================================================================
  // Bookkeeping
  // ====================================================================

  int     errors = 0;
  int     step = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  logic   clocks_running = 1'b0;
  logic   reset_checks = 1'b0;
  int     lanes = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR step %0d at %0.3f ns: %s", step, $realtime, text);
    end
  endfunction

  // Prints past the error budget, which a stream of unexpected beats uses up
  function automatic void fail_loud(input string text);
    errors++;
    $display("ERROR step %0d at %0.3f ns: %s", step, $realtime, text);
  endfunction

  task automatic stop_run(input string text);
    $display("ERROR step %0d at %0.3f ns: %s", step, $realtime, text);
    $display("BENCH FAIL %0d errors, stopped: %s", errors + 1, text);
    $finish;
  endtask

  // xorshift32, one generator per stream so the gaps repeat run to run
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h1234_5678 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ====================================================================
  // Clocks
  // ====================================================================

  initial begin : core_clock
    wait (clocks_running);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : ring_clock
    wait (clocks_running);
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // ====================================================================
  // Input stream
  // ====================================================================

  typedef struct packed {
    logic        filler;
    logic [7:0]  index;
    logic        failed;
    logic [6:0]  image;
    logic [3:0]  fault;
    logic [8:0]  fault_beat;
    logic [7:0]  changed;
    logic [5:0]  junk;
    logic        hold_enable;
    logic [8:0]  hold_beat;
    logic [31:0] patch_start;
    logic [31:0] patch_count;
    logic [15:0] filler_count;
    logic [8:0]  filler_start;
  } send_t;

  send_t       send_queue [$];
  send_t       input_entry;
  logic        input_active   = 1'b0;
  int          input_beat     = 0;
  int          input_patch    = 0;
  logic        input_flush    = 1'b0;
  logic        input_held     = 1'b0;
  logic        input_gate     = 1'b0;
  int          input_mode     = MODE_FULL;
  int          input_chance   = 128;
  logic [31:0] input_random   = 32'h1;
  longint      accepted_beats = 0;
  logic        input_pass_open = 1'b0;
  logic        ready_reported  = 1'b0;
  longint      beats_checked  = 0;
  logic        input_transfer = 1'b0;

  // Edges of the s_axis_tready changes and of the first beat after the gate opens
  logic        ready_sampled   = 1'b0;
  real         ready_high_time = -1.0;
  real         ready_rise_edge = -1.0;
  real         ready_fall_edge = -1.0;
  logic        gate_watch      = 1'b0;
  real         gate_beat_edge  = -1.0;

  // Throughput windows
  logic   measure_input   = 1'b0;
  logic   measure_output  = 1'b0;
  longint input_first     = -1;
  longint input_last      = -1;
  int     input_sectors   = 0;
  longint output_first    = -1;
  longint output_last     = -1;
  int     output_sectors  = 0;
  real    input_per_sector  = 0.0;
  real    output_per_sector = 0.0;

  function automatic void input_beat_of(input send_t entry, input int beat, inout int pointer,
                                        output logic [63:0] data, output logic [23:0] user,
                                        output logic last);
    logic [7:0] flags;
    logic [7:0] index;
    logic       first;
    int         position;
    if (entry.filler) begin
      position = (int'(entry.filler_start) + beat) % BEATS;
      data = image_memory[int'(entry.image) * BEATS + position];
      flags = 8'((position * 37 + 11) & 255);
      user = {6'd0, 1'b0, 9'((int'(entry.image) * 29 + position) & 511), flags};
      last = (beat == int'(entry.filler_count) - 1);
      return;
    end
    data = image_memory[int'(entry.image) * BEATS + beat];
    flags = 8'd0;
    if (pointer < int'(entry.patch_start + entry.patch_count)
        && int'(patch_memory[pointer][83:72]) == beat) begin
      flags = patch_memory[pointer][71:64];
      data = patch_memory[pointer][63:0];
      pointer++;
    end
    index = entry.index;
    if (entry.fault == 4'(FAULT_HEADER_CHANGE) && beat >= int'(entry.fault_beat)) begin
      index = entry.changed;
    end
    first = (beat == 0 && entry.fault != 4'(FAULT_FIRST_MISSING))
            || (entry.fault == 4'(FAULT_EXTRA_FIRST) && beat == int'(entry.fault_beat));
    if (entry.fault == 4'(FAULT_TLAST_AT)) begin
      last = (beat == int'(entry.fault_beat));
    end else if (entry.fault == 4'(FAULT_NO_TLAST)) begin
      last = 1'b0;
    end else begin
      last = (beat == BEATS - 1);
    end
    user = {entry.junk, first, entry.failed, index, flags};
  endfunction

  function automatic int entry_beats(input send_t entry);
    return entry.filler ? int'(entry.filler_count) : BEATS;
  endfunction

  always @(posedge clk) begin : input_driver
    logic        transfer;
    logic        allow;
    logic [63:0] data;
    logic [23:0] user;
    logic        last;
    int          pointer;

    transfer = s_axis_tvalid && s_axis_tready;
    input_transfer = transfer;

    // s_axis_tready rises after a start's accepting edge and falls after an abort's
    if (s_axis_tready && !ready_sampled) begin
      ready_rise_edge = $realtime - period_ns;
    end
    if (!s_axis_tready && ready_sampled) begin
      ready_fall_edge = ready_high_time;
    end
    if (s_axis_tready) begin
      ready_high_time = $realtime;
    end
    ready_sampled = s_axis_tready;
    if (transfer && gate_watch) begin
      gate_beat_edge = $realtime;
      gate_watch = 1'b0;
    end

    // Reset ports, and no ready without an input pass
    if (reset_checks && !rst_n && s_axis_tready) begin
      fail("s_axis_tready is high at a clock edge while rst_n is low");
    end
    if (reset_checks && rst_n && s_axis_tready && !input_pass_open && !ready_reported) begin
      fail("s_axis_tready is high while no input pass runs");
      ready_reported = 1'b1;
    end

    // Transfer and advance
    if (transfer) begin
      accepted_beats++;
      if (!rst_n) begin
        fail("an input beat was transferred while rst_n was low");
      end
      if (measure_input) begin
        if (input_first < 0) begin
          input_first = cycle;
        end
        input_last = cycle;
        if (s_axis_tlast) begin
          input_sectors++;
        end
      end
      input_beat++;
      if (input_beat >= entry_beats(input_entry)) begin
        input_active = 1'b0;
      end
    end

    // Flush on reset or after a pass has ended early
    if (input_flush) begin
      send_queue.delete();
      input_active = 1'b0;
      input_held = 1'b0;
      input_gate = 1'b0;
      input_flush = 1'b0;
      s_axis_tvalid <= 1'b0;
    end else if (!s_axis_tvalid || transfer) begin
      if (!input_active && send_queue.size() > 0) begin
        input_entry = send_queue.pop_front();
        input_active = 1'b1;
        input_beat = 0;
        input_patch = int'(input_entry.patch_start);
      end

      // Hold point for aborts
      if (input_active && !input_entry.filler && input_entry.hold_enable
          && input_beat == int'(input_entry.hold_beat)) begin
        input_held = 1'b1;
      end

      // Gap pattern
      input_random = next_random(input_random);
      case (input_mode)
        MODE_PATTERN: allow = (cycle % 4) != 1;
        MODE_RANDOM:  allow = int'(input_random[7:0]) < input_chance;
        default:      allow = 1'b1;
      endcase

      if (input_active && !input_held && !input_gate && allow) begin
        pointer = input_patch;
        input_beat_of(input_entry, input_beat, pointer, data, user, last);
        input_patch = pointer;
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= data;
        s_axis_tuser  <= user;
        s_axis_tlast  <= last;
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata  <= {input_random, ~input_random};
        s_axis_tuser  <= input_random[23:0];
        s_axis_tlast  <= input_random[24];
      end
    end
  end

  // ====================================================================
  // Output stream
  // ====================================================================

  typedef struct packed {
    logic [7:0]  index;
    logic [6:0]  image;
    logic [7:0]  default_flags;
    logic [31:0] patch_start;
    logic [31:0] patch_count;
  } expect_t;

  expect_t     expect_queue [$];
  int          output_beat     = 0;
  int          output_patch    = 0;
  logic        output_started  = 1'b0;
  logic        output_flush    = 1'b0;
  int          output_mode     = MODE_FULL;
  int          output_chance   = 128;
  logic [31:0] output_random   = 32'h7;
  logic        output_hold     = 1'b0;
  int          output_hold_left = 0;
  logic        output_held     = 1'b0;
  logic        output_waiting  = 1'b0;
  logic [63:0] output_last_data = '0;
  logic [23:0] output_last_user = '0;
  logic        output_last_last = 1'b0;
  longint      received_beats  = 0;
  int          sectors_sent    = 0;
  int          sectors_checked = 0;
  logic        tlast_watch     = 1'b0;
  real         tlast_edge      = -1.0;
  int          output_mismatches = 0;
  int          unexpected_beats  = 0;
  logic        rst_n_seen_low  = 1'b0;

  always @(negedge rst_n) begin
    rst_n_seen_low = 1'b1;
  end

  always @(posedge clk) begin : output_monitor
    logic        transfer;
    logic        allow;
    logic [63:0] data;
    logic [23:0] user;
    logic        last;
    logic [7:0]  flags;
    expect_t     entry;

    transfer = m_axis_tvalid && m_axis_tready;

    if (reset_checks && !rst_n && m_axis_tvalid) begin
      fail("m_axis_tvalid is high at a clock edge while rst_n is low");
    end

    // A presented beat stays until taken
    if (output_waiting && !rst_n_seen_low) begin
      if (!m_axis_tvalid) begin
        fail("m_axis_tvalid fell before its beat was taken");
      end else if (m_axis_tdata != output_last_data || m_axis_tuser != output_last_user
                   || m_axis_tlast != output_last_last) begin
        fail("the output beat changed while m_axis_tvalid waited for m_axis_tready");
      end
    end
    rst_n_seen_low = 1'b0;
    output_waiting = m_axis_tvalid && !m_axis_tready && rst_n;
    output_last_data = m_axis_tdata;
    output_last_user = m_axis_tuser;
    output_last_last = m_axis_tlast;

    if (output_flush) begin
      expect_queue.delete();
      output_started = 1'b0;
      output_beat = 0;
      output_flush = 1'b0;
    end

    if (transfer) begin
      received_beats++;
      if (!rst_n) begin
        fail("an output beat was transferred while rst_n was low");
      end
      if (m_axis_tlast) begin
        sectors_sent++;
        if (tlast_watch) begin
          tlast_edge = $realtime;
          tlast_watch = 1'b0;
        end
      end
      if (measure_output) begin
        if (output_first < 0) begin
          output_first = cycle;
        end
        output_last = cycle;
        if (m_axis_tlast) begin
          output_sectors++;
        end
      end
      if (!output_started && expect_queue.size() == 0) begin
        unexpected_beats++;
        if (unexpected_beats == 1) begin
          fail($sformatf("unexpected output beat: tuser 0x%06h tdata 0x%016h", m_axis_tuser, m_axis_tdata));
        end else begin
          errors++;
        end
        if (m_axis_tlast) begin
          $display("ERROR step %0d: %0d unexpected output beats up to TLAST", step, unexpected_beats);
          unexpected_beats = 0;
        end
      end else begin
        if (!output_started) begin
          output_started = 1'b1;
          output_beat = 0;
          output_patch = int'(expect_queue[0].patch_start);
        end
        entry = expect_queue[0];
        data = image_memory[int'(entry.image) * BEATS + output_beat];
        flags = entry.default_flags;
        if (output_patch < int'(entry.patch_start + entry.patch_count)
            && int'(patch_memory[output_patch][83:72]) == output_beat) begin
          flags = patch_memory[output_patch][71:64];
          data = patch_memory[output_patch][63:0];
          output_patch++;
        end
        user = {6'd0, output_beat == 0, 1'b0, entry.index, flags};
        last = (output_beat == BEATS - 1);
        if (m_axis_tdata != data || m_axis_tuser != user || m_axis_tlast != last) begin
          output_mismatches++;
          if (output_mismatches <= 3) begin
            fail($sformatf("output index %0d beat %0d: got tdata 0x%016h tuser 0x%06h tlast %0b, expected 0x%016h 0x%06h %0b",
                           entry.index, output_beat, m_axis_tdata, m_axis_tuser, m_axis_tlast, data, user, last));
          end else begin
            errors++;
          end
        end
        output_beat++;
        if (output_beat == BEATS) begin
          if (output_mismatches > 3) begin
            $display("ERROR step %0d: output index %0d: %0d of 512 beats differ", step, entry.index, output_mismatches);
          end
          output_mismatches = 0;
          void'(expect_queue.pop_front());
          output_started = 1'b0;
          output_beat = 0;
        end
      end
      if (output_hold && output_hold_left > 0) begin
        output_hold_left--;
      end
    end

    // Ready pattern
    output_random = next_random(output_random);
    case (output_mode)
      MODE_PATTERN: allow = (cycle % 4) != 2;
      MODE_RANDOM:  allow = int'(output_random[7:0]) < output_chance;
      default:      allow = 1'b1;
    endcase
    if (output_hold && output_hold_left == 0) begin
      output_held = 1'b1;
      allow = 1'b0;
    end
    m_axis_tready <= allow;
  end

  // Sampled between edges, since the hold keeps the beat until release
  task automatic check_held_beat(input logic [7:0] index, input int beat);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!m_axis_tvalid && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    if (!m_axis_tvalid || m_axis_tready) begin
      fail($sformatf("no output beat waits at the hold (tvalid %0b tready %0b)", m_axis_tvalid, m_axis_tready));
    end else if (m_axis_tuser[15:8] != index || m_axis_tuser[17] != (beat == 0)
                 || m_axis_tlast != (beat == BEATS - 1)) begin
      fail($sformatf("held output beat has tuser 0x%06h tlast %0b, beat %0d of index %0d expected",
                     m_axis_tuser, m_axis_tlast, beat, index));
    end
  endtask

  // ====================================================================
  // Ring words
  // ====================================================================

  logic [31:0] ring_random       = 32'h99;
  real         ring_window_start = 0.0;
  real         ring_window_end   = 0.0;
  logic        reset_armed    = 1'b0;
  real         reset_delay_ns = 0.0;
  int          reset_pulse_cycles = 0;
  logic [15:0] ring_words [$];
  real         ring_times [$];
  logic        irq_previous  = 1'b0;
  real         irq_rise_time = 0.0;

  always @(negedge ring_clk) begin : ring_receiver
    if (ring_out_valid) begin
      ring_words.push_back(ring_out_data);
      ring_times.push_back($realtime);
      if (reset_checks && ($realtime < ring_window_start || $realtime > ring_window_end)) begin
        fail($sformatf("ring word 0x%04h came out with no packet in flight", ring_out_data));
      end
    end
    if (reset_checks && !ring_rst_n && (ring_out_valid || irq)) begin
      fail("ring_out_valid or irq is high while ring_rst_n is low");
    end
    if (irq && !irq_previous) begin
      irq_rise_time = $realtime - ring_period_ns / 2.0;
    end
    irq_previous = irq;
  end

  // Two words from the current falling edge, with their sample times
  task automatic ring_send(input logic [15:0] header, input logic [15:0] data, input int gap,
                           output real header_time, output real data_time);
    real delay;
    int  pulse;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    header_time = $realtime + ring_period_ns / 2.0;
    ring_window_start = $realtime;
    ring_window_end = $realtime + (2.5 + real'(gap)) * ring_period_ns;
    @(negedge ring_clk);

    // Idle cycles between the words of a packet are allowed
    repeat (gap) begin
      ring_in_valid = 1'b0;
      ring_in_data = ~header;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b1;
    ring_in_data = data;
    data_time = $realtime + ring_period_ns / 2.0;
    if (reset_armed && header[15] && header[7:0] == ADDRESS_COMMAND) begin
      reset_armed = 1'b0;
      delay = data_time + reset_delay_ns - $realtime;
      pulse = reset_pulse_cycles;
      reset_pulse_cycles = 0;
      fork
        begin
          #(delay);
          assert_core_reset();
          if (pulse > 0) begin
            release_after(pulse);
          end
        end
      join_none
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = ~data;
  endtask

  // One packet, whose words come back one ring cycle after they are sampled
  task automatic ring_packet(input logic [15:0] header, input logic [15:0] data, input logic aligned,
                             output int got, output logic [15:0] header_back, output logic [15:0] data_back,
                             output real data_time);
    real header_time;
    int  gap;
    gap = 0;
    if (!aligned) begin
      @(negedge ring_clk);
      ring_words.delete();
      ring_times.delete();
      ring_random = next_random(ring_random);
      gap = (ring_random[2:0] == 3'd5) ? 2 : (ring_random[2:0] == 3'd6) ? 1 : 0;
    end
    ring_send(header, data, gap, header_time, data_time);
    repeat (3) @(negedge ring_clk);
    got = ring_words.size();
    header_back = (got > 0) ? ring_words[0] : 16'd0;
    data_back = (got > 1) ? ring_words[1] : 16'd0;
    if (got > 0 && !near(ring_times[0], header_time + ring_period_ns / 2.0)) begin
      fail($sformatf("ring header came back at %0.3f ns, one ring cycle after %0.3f ns expected",
                     ring_times[0], header_time));
    end
    if (got > 1 && !near(ring_times[1], data_time + ring_period_ns / 2.0)) begin
      fail($sformatf("ring data word came back at %0.3f ns, one ring cycle after %0.3f ns expected",
                     ring_times[1], data_time));
    end
  endtask

  function automatic logic near(input real first, input real second);
    return (first - second < 0.01) && (second - first < 0.01);
  endfunction

  function automatic logic [15:0] header_of(input logic write, input logic served, input logic [4:0] node,
                                            input logic [7:0] address);
    return {write, served, 1'b0, node, address};
  endfunction

  // Register read, with ready low when the node answers not ready
  task automatic ring_read(input logic [7:0] address, output logic ready, output logic [15:0] value);
    int          got;
    logic [15:0] header;
    logic [15:0] header_back;
    logic [15:0] data_back;
    real         data_time;
    header = header_of(1'b0, 1'b0, NODE, address);
    ring_packet(header, 16'hDEAD, 1'b0, got, header_back, data_back, data_time);
    ready = 1'b0;
    value = data_back;
    if (got != 2) begin
      fail($sformatf("read of 0x%02h: %0d ring words came back, 2 expected", address, got));
    end else if (header_back == (header | SERVED)) begin
      ready = 1'b1;
    end else if (header_back == (header | SERVED | NOT_READY)) begin
      if (data_back != 16'd0) begin
        fail($sformatf("read of 0x%02h answered not ready with data 0x%04h", address, data_back));
      end
    end else begin
      fail($sformatf("read of 0x%02h: header 0x%04h came back as 0x%04h", address, header, header_back));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value, output real data_time);
    int          got;
    logic [15:0] header;
    logic [15:0] header_back;
    logic [15:0] data_back;
    header = header_of(1'b1, 1'b0, NODE, address);
    ring_packet(header, value, 1'b0, got, header_back, data_back, data_time);
    if (got != 2 || header_back != (header | SERVED) || data_back != value) begin
      fail($sformatf("write of 0x%04h to 0x%02h: %0d words came back, 0x%04h 0x%04h",
                     value, address, got, header_back, data_back));
    end
  endtask

  task automatic read_ready(input logic [7:0] address, output logic [15:0] value);
    logic ready;
    ring_read(address, ready, value);
    if (!ready) begin
      fail($sformatf("read of 0x%02h answered not ready", address));
    end
  endtask

  // ====================================================================
  // Commands and passes
  // ====================================================================

  real    last_command_time     = 0.0;
  real    pass_command_time     = 0.0;
  longint pass_command_ring     = 0;
  int     pass_command_code     = 0;
  real    pass_end_time         = 0.0;
  int     latency_value         = -1;
  int     latency_figure [5]    = '{-1, -1, -1, -1, -1};
  int     decode_cycles_figure  = -1;

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic command_write(input int code, input logic [31:0] spacing);
    real         data_time;
    real         header_time;
    int          got;
    logic [15:0] header_back;
    logic [15:0] data_back;
    longint      target;
    logic [15:0] header;
    header = header_of(1'b1, 1'b0, NODE, ADDRESS_COMMAND);
    if (spacing != 32'd0) begin
      if (spacing == SPACING_DRAIN) begin
        // Land in the drain after the last column issue of the running Decode
        target = pass_command_ring + longint'($rtoi(real'(4096 / lanes) * period_ns / ring_period_ns)) + 1;
      end else begin
        target = pass_command_ring + longint'(spacing);
      end
      @(negedge ring_clk);
      if (ring_cycle > target - 2) begin
        fail("the command spacing had already passed");
      end
      while (ring_cycle < target - 2) begin
        @(negedge ring_clk);
      end
      ring_words.delete();
      ring_times.delete();
      ring_packet(header, 16'(code), 1'b1, got, header_back, data_back, data_time);
      $display("command %0d written %0.1f ns after the start of pass %0d", code, data_time - pass_command_time,
               pass_command_code);
    end else begin
      ring_packet(header, 16'(code), 1'b0, got, header_back, data_back, data_time);
    end
    if (got != 2 || header_back != (header | SERVED) || data_back != 16'(code)) begin
      fail($sformatf("COMMAND write of %0d: %0d words came back, 0x%04h 0x%04h", code, got, header_back, data_back));
    end
    last_command_time = data_time;
  endtask

  task automatic command_result(input int expect_code, output int result);
    logic [15:0] value;
    logic [15:0] irq_status;
    real         data_time;
    int          tries;
    tries = 0;
    value = 16'd1;
    while (value[0] && tries < 60) begin
      read_ready(ADDRESS_COMMAND_STATUS, value);
      tries++;
    end
    if (value[0]) begin
      stop_run("a command stayed pending");
    end
    result = int'(value[3:1]);

    // Every result but accepted raises IRQ_STATUS[2], and so does a dropped write
    read_ready(ADDRESS_IRQ_STATUS, irq_status);
    if (irq_status[2] != (result != 1 || expect_code == 6)) begin
      fail($sformatf("IRQ_STATUS[2] is %0b after command result %0d", irq_status[2], result));
    end
    if (irq_status[2]) begin
      ring_write(ADDRESS_IRQ_STATUS, 16'h0004, data_time);
    end
  endtask

  task automatic check_result(input int expect_code, input int result, input int code);
    case (expect_code)
      RESULT_ACCEPTED_OR_NOT_READY: begin
        if (result != 1 && result != 5) begin
          fail($sformatf("command %0d ended with result %0d, accepted or not ready expected", code, result));
        end
      end
      default: begin
        if (result != expect_code) begin
          fail($sformatf("command %0d ended with result %0d, %0d expected", code, result, expect_code));
        end
      end
    endcase
  endtask

  task automatic run_command(input int code, input int expect_code, input logic [31:0] spacing);
    int   result;
    int   tries;
    logic was_open;
    tries = 0;
    was_open = input_pass_open;
    if (code == 1 || code == 4 || code == 5) begin
      input_pass_open = 1'b1;
    end
    command_write(code, spacing);
    if (expect_code == RESULT_NO_WAIT) begin
      return;
    end
    command_result(expect_code, result);

    // A command may meet the node before it sees the core out of reset
    while (expect_code == RESULT_RETRY && result == 5 && tries < 20) begin
      wait_ring_cycles(3);
      command_write(code, 32'd0);
      command_result(expect_code, result);
      tries++;
    end
    check_result(expect_code == RESULT_RETRY ? 1 : expect_code, result, code);
    if (result != 1) begin
      input_pass_open = was_open;
    end
    if (result == 1 && code >= 1 && code <= 5) begin
      pass_command_time = last_command_time;
      pass_command_ring = longint'((last_command_time - ring_phase_ns) / ring_period_ns) + 1;
      pass_command_code = code;
    end
    if (result == 1 && code == 7 && was_open && ready_fall_edge > last_command_time) begin
      note_abort_latency(last_command_time);
    end
  endtask

  // The second COMMAND arrives while the first is pending and is dropped
  task automatic command_pair(input int first, input int second, input int expect_code);
    real         first_time;
    real         second_time;
    real         header_time;
    int          result;
    logic [15:0] header;
    header = header_of(1'b1, 1'b0, NODE, ADDRESS_COMMAND);
    @(negedge ring_clk);
    ring_words.delete();
    ring_times.delete();
    ring_send(header, 16'(first), 0, header_time, first_time);
    ring_send(header, 16'(second), 0, header_time, second_time);
    ring_window_start = first_time - ring_period_ns;
    repeat (3) @(negedge ring_clk);
    if (ring_words.size() != 4 || ring_words[0] != (header | SERVED) || ring_words[1] != 16'(first)
        || ring_words[2] != (header | SERVED) || ring_words[3] != 16'(second)) begin
      fail($sformatf("two COMMAND packets came back as %0d words", ring_words.size()));
    end
    last_command_time = first_time;
    command_result(6, result);
    check_result(expect_code, result, first);
    if (result == 1) begin
      pass_command_time = first_time;
      pass_command_ring = longint'((first_time - ring_phase_ns) / ring_period_ns) + 1;
      pass_command_code = first;
    end
  endtask

  // ====================================================================
  // Commands on a predicted core edge
  // ====================================================================

  // The core edge that accepts an abort of an input pass is the last one
  // with s_axis_tready high. Its distance from the ring edge that takes the
  // COMMAND data word repeats while the clock phase stays and the handshake
  // is idle, so it predicts the accepting edge of later commands in the run.
  real command_latency_ns = -1.0;

  task automatic note_abort_latency(input real data_time);
    real latency;
    latency = ready_fall_edge - data_time;
    if (command_latency_ns < 0.0) begin
      command_latency_ns = latency;
      $display("command latency: an abort was accepted %0.3f ns after the ring edge of its data word", latency);
    end else if (!near(latency, command_latency_ns)) begin
      fail_loud($sformatf("an abort was accepted %0.3f ns after the ring edge of its data word, %0.3f ns before",
                          latency, command_latency_ns));
    end
  endtask

  task automatic mark_pass_start(input int code, input real data_time);
    last_command_time = data_time;
    pass_command_time = data_time;
    pass_command_ring = longint'((data_time - ring_phase_ns) / ring_period_ns) + 1;
    pass_command_code = code;
  endtask

  task automatic check_command_words(input int code, input int count);
    logic [15:0] header;
    header = header_of(1'b1, 1'b0, NODE, ADDRESS_COMMAND);
    if (ring_words.size() != 2 * count || ring_words[0] != (header | SERVED)
        || ring_words[2 * count - 1] != 16'(code)) begin
      fail_loud($sformatf("%0d COMMAND packets came back as %0d words", count, ring_words.size()));
    end
  endtask

  // The event of a pass that ended with a framing error or by an abort must
  // carry IRQ_STATUS[1], whatever starts after it
  task automatic abnormal_end_check(input string situation);
    logic [15:0] value;
    real         data_time;
    int          tries;
    value = 16'd0;
    for (tries = 0; tries < 40 && !value[0]; tries++) begin
      read_ready(ADDRESS_IRQ_STATUS, value);
    end
    if (!value[0]) begin
      fail_loud($sformatf("no pass-end event in IRQ_STATUS after %s", situation));
    end else if (value[1:0] != 2'b11) begin
      fail_loud($sformatf("IRQ_STATUS is 0x%04h after %s, 0x0003 expected", value, situation));
    end
    ring_write(ADDRESS_IRQ_STATUS, 16'h0003, data_time);
    wait_ring_cycles(3);
  endtask

  // Abort of Output accepted on the predicted edge A. m_axis_tready is held
  // low until it is sampled high from edge A + offset on, so the held beat
  // (position beat of its sector) and those behind it move from there.
  task automatic output_abort_at(input int offset, input int beat);
    logic [15:0] header;
    logic [15:0] header_back;
    logic [15:0] data_back;
    real         data_edge;
    real         accept_edge;
    real         release_edge;
    real         tlast_planned;
    real         data_time;
    int          got;
    int          result;
    header = header_of(1'b1, 1'b0, NODE, ADDRESS_COMMAND);
    if (command_latency_ns < 0.0) begin
      stop_run("no abort of an input pass has measured the command latency for a timed Output abort");
    end
    if (!output_held || output_mode != MODE_FULL) begin
      fail_loud("no output beat is held at full rate ahead of the timed Output abort");
    end

    @(negedge ring_clk);
    data_edge = $realtime + 1.5 * ring_period_ns;
    accept_edge = data_edge + command_latency_ns;
    release_edge = accept_edge + real'(offset) * period_ns;
    tlast_planned = release_edge + real'(BEATS - 1 - beat) * period_ns;
    $display("timed Output abort: accepting edge at %0.3f ns, m_axis_tready high from %0d edges after it, beat %0d held",
             accept_edge, offset, beat);
    fork
      begin
        #(release_edge - 0.4 * period_ns - $realtime);
        output_hold = 1'b0;
        output_held = 1'b0;
        tlast_edge = -1.0;
        tlast_watch = 1'b1;
        m_axis_tready = 1'b1;
      end
    join_none

    ring_words.delete();
    ring_times.delete();
    ring_packet(header, 16'h0007, 1'b1, got, header_back, data_back, data_time);
    check_command_words(7, 1);
    last_command_time = data_time;
    if (!near(data_time, data_edge)) begin
      fail_loud($sformatf("the abort's data word was taken at %0.3f ns, %0.3f ns planned", data_time, data_edge));
    end
    command_result(1, result);
    check_result(1, result, 7);
    if (!near(tlast_edge, tlast_planned)) begin
      fail_loud($sformatf("the held sector's TLAST was transferred at %0.3f ns, %0.3f ns planned", tlast_edge, tlast_planned));
    end
  endtask

  // Start written so that the core accepts it offset edges after the last
  // beat of the running pass. That beat is the first one behind the input
  // gate, or with from_output set the TLAST beat of an aborted Output, which
  // waits at position beat until m_axis_tready is released.
  task automatic timed_start(input int code, input int offset, input logic from_output, input int beat);
    logic [15:0] header;
    logic [15:0] header_back;
    logic [15:0] data_back;
    real         data_edge;
    real         accept_edge;
    real         beat_edge;
    real         open_time;
    real         data_time;
    int          extra;
    int          got;
    int          result;
    string       situation;
    header = header_of(1'b1, 1'b0, NODE, ADDRESS_COMMAND);
    if (command_latency_ns < 0.0) begin
      stop_run("no abort of an input pass has measured the command latency for a timed start");
    end
    if (from_output ? !output_held : !input_gate) begin
      fail_loud("no stream is held ahead of a timed start");
    end

    // The stream moves from the edge after open_time
    @(negedge ring_clk);
    extra = 0;
    forever begin
      data_edge = $realtime + (1.5 + real'(extra)) * ring_period_ns;
      accept_edge = data_edge + command_latency_ns;
      beat_edge = accept_edge - real'(offset) * period_ns;
      open_time = beat_edge - (from_output ? real'(BEATS - 1 - beat) + 0.4 : 1.6) * period_ns;
      if (open_time > $realtime + 0.1) begin
        break;
      end
      extra++;
    end
    fork
      begin
        #(open_time - $realtime);
        if (from_output) begin
          output_hold = 1'b0;
          output_held = 1'b0;
          tlast_edge = -1.0;
          tlast_watch = 1'b1;
          m_axis_tready = 1'b1;
        end else begin
          gate_beat_edge = -1.0;
          gate_watch = 1'b1;
          input_gate = 1'b0;
        end
      end
    join_none
    repeat (extra) @(negedge ring_clk);

    ring_words.delete();
    ring_times.delete();
    if (code == 1 || code == 4 || code == 5) begin
      input_pass_open = 1'b1;
    end
    ring_packet(header, 16'(code), 1'b1, got, header_back, data_back, data_time);
    check_command_words(code, 1);
    mark_pass_start(code, data_time);
    command_result(1, result);
    check_result(1, result, code);
    if (!near(from_output ? tlast_edge : gate_beat_edge, beat_edge)) begin
      fail_loud($sformatf("the last beat of the pass was transferred at %0.3f ns, %0.3f ns planned",
                          from_output ? tlast_edge : gate_beat_edge, beat_edge));
    end
    if (input_pass_open && !near(ready_rise_edge, accept_edge)) begin
      fail_loud($sformatf("pass %0d was accepted at %0.3f ns, %0.3f ns predicted", code, ready_rise_edge, accept_edge));
    end
    $display("timed start: pass %0d accepted %0d edges after the last beat of the pass before", code, offset);
    situation = from_output ? "an aborted Output" : "a framing error";
    abnormal_end_check($sformatf("%s and a start accepted %0d edges after its last beat", situation, offset));
  endtask

  // Abort of the running input pass, then a start whose data word follows
  // the abort's by gap ring cycles. The input gate opens after both.
  task automatic abort_then_start(input int code, input int gap);
    logic [15:0] header;
    real         header_time;
    real         abort_time;
    real         start_time;
    real         accept_edge;
    int          cycles;
    int          result;
    header = header_of(1'b1, 1'b0, NODE, ADDRESS_COMMAND);
    @(negedge ring_clk);
    ring_words.delete();
    ring_times.delete();
    ring_send(header, 16'h0007, 0, header_time, abort_time);
    repeat (gap - 2) @(negedge ring_clk);
    ring_send(header, 16'(code), 0, header_time, start_time);
    repeat (3) @(negedge ring_clk);
    check_command_words(code, 2);
    mark_pass_start(code, start_time);
    command_result(1, result);
    check_result(1, result, code);

    if (ready_fall_edge < abort_time) begin
      fail_loud("s_axis_tready did not fall under the abort of the input pass");
    end else begin
      note_abort_latency(abort_time);
    end
    accept_edge = start_time + command_latency_ns;
    if (!near(ready_rise_edge, accept_edge)) begin
      fail_loud($sformatf("pass %0d was accepted at %0.3f ns, %0.3f ns predicted", code, ready_rise_edge, accept_edge));
    end
    cycles = $rtoi((ready_rise_edge - ready_fall_edge) / period_ns + 0.5);
    $display("abort and start: pass %0d accepted %0d edges after the abort", code, cycles);
    input_gate = 1'b0;
    abnormal_end_check($sformatf("an abort and a start accepted %0d edges after it", cycles));
  endtask

  task automatic wait_pass(input logic [1:0] expected);
    longint      start;
    logic [15:0] value;
    real         data_time;
    start = cycle;
    while (!irq_previous) begin
      @(negedge ring_clk);
      if (cycle - start > 150000) begin
        stop_run("no pass-done interrupt");
      end
    end
    pass_end_time = irq_rise_time;
    input_pass_open = 1'b0;
    read_ready(ADDRESS_IRQ_STATUS, value);
    if (value[1:0] != expected || value[2]) begin
      fail($sformatf("IRQ_STATUS is 0x%04h at the end of the pass, 0x%04h expected", value, expected));
    end
    ring_write(ADDRESS_IRQ_STATUS, 16'h0003, data_time);
    wait_ring_cycles(3);
    if (irq) begin
      fail("irq stayed high after IRQ_STATUS was cleared");
    end
  endtask

  task automatic decode_check(input int erasures, input logic timing, input logic aborted);
    logic [15:0] cycles;
    logic [15:0] latency;
    real         port_time;
    read_ready(ADDRESS_DECODE_CYCLES, cycles);
    read_ready(ADDRESS_DECODE_LATENCY, latency);
    if (aborted) begin
      if (int'(cycles) >= 4096 / lanes) begin
        fail($sformatf("DECODE_CYCLES is %0d after an aborted Decode", cycles));
      end
    end else begin
      if (int'(cycles) != 4096 / lanes) begin
        fail($sformatf("DECODE_CYCLES is %0d, %0d expected at %0d lanes", cycles, 4096 / lanes, lanes));
      end
      decode_cycles_figure = int'(cycles);
    end
    if (timing) begin
      port_time = pass_end_time - pass_command_time;
      if (real'(cycles) * period_ns > port_time) begin
        fail($sformatf("DECODE_CYCLES %0d exceeds the %0.1f ns from the start command to the interrupt",
                       cycles, port_time));
      end
      if (port_time > (real'(cycles) + 1000.0) * period_ns) begin
        fail($sformatf("the interrupt came %0.1f ns after the start, far beyond DECODE_CYCLES %0d",
                       port_time, cycles));
      end
    end
    if (latency == 16'd0 || int'(latency) > LATENCY_LIMIT) begin
      fail($sformatf("DECODE_LATENCY is %0d", latency));
    end
    if (latency_value >= 0 && int'(latency) != latency_value) begin
      fail($sformatf("DECODE_LATENCY is %0d, earlier Decodes gave %0d", latency, latency_value));
    end
    latency_value = int'(latency);
    $display("decode: %0d cycles, latency %0d, start to interrupt %0.1f ns", cycles, latency,
             pass_end_time - pass_command_time);
    if (erasures <= 4) begin
      latency_figure[erasures] = int'(latency);
    end
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  // The stream ports must follow rst_n in the same instant
  task automatic assert_core_reset();
    rst_n = 1'b0;
    input_pass_open = 1'b0;
    input_flush = 1'b1;
    output_flush = 1'b1;
    output_hold = 1'b0;
    output_held = 1'b0;
    #0.01;
    if (s_axis_tready || m_axis_tvalid) begin
      fail("s_axis_tready or m_axis_tvalid did not fall at once with rst_n");
    end
  endtask

  // rst_n falls lead_ns before the ring edge that takes the read header
  task automatic reset_read(input logic [7:0] address, input real lead_ns);
    logic [15:0] header;
    logic [15:0] header_back;
    logic [15:0] data_back;
    logic [15:0] expected;
    real         header_edge;
    real         data_time;
    int          got;
    header = header_of(1'b0, 1'b0, NODE, address);
    expected = header | SERVED | NOT_READY;
    @(negedge ring_clk);
    header_edge = $realtime + 1.5 * ring_period_ns;
    fork
      begin
        #(header_edge - lead_ns - $realtime);
        assert_core_reset();
      end
    join_none
    @(negedge ring_clk);
    ring_words.delete();
    ring_times.delete();
    ring_packet(header, 16'hDEAD, 1'b1, got, header_back, data_back, data_time);
    if (got != 2 || header_back != expected || data_back != 16'd0) begin
      fail_loud($sformatf("read of 0x%02h with rst_n falling %0.1f ns before its header edge came back as %0d words 0x%04h 0x%04h, 0x%04h 0x0000 expected",
                          address, lead_ns, got, header_back, data_back, expected));
    end
  endtask

  // rst_n rises the given number of core cycles after it fell
  task automatic release_after(input int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(input int kind, input real delay_ns, input int pulse_cycles);
    case (kind)
      RESET_AFTER_COMMAND, RESET_PULSE_AFTER_COMMAND: begin
        // Armed here, fired by the next COMMAND write
        reset_armed = 1'b1;
        reset_delay_ns = delay_ns;
        reset_pulse_cycles = (kind == RESET_PULSE_AFTER_COMMAND) ? pulse_cycles : 0;
        return;
      end
      RESET_BEFORE_TRANSFER: begin
        // Find an edge that moved a beat and presents the next one
        forever begin
          @(posedge clk);
          #(period_ns * 0.25);
          if (input_transfer && s_axis_tvalid && s_axis_tready) begin
            break;
          end
        end
        #(period_ns * 0.75 - 0.05);
      end
      default: begin
        @(posedge clk);
        #(delay_ns);
      end
    endcase
    assert_core_reset();
    if (kind == RESET_PULSE) begin
      release_after(pulse_cycles);
    end
  endtask

  task automatic core_release(input int hold);
    wait (!rst_n);
    repeat (hold < 4 ? 4 : hold) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    #0.01;
    if (irq || ring_out_valid) begin
      fail("irq or ring_out_valid did not fall at once with ring_rst_n");
    end
  endtask

  // The node has taken the header and holds its copy in ring_out_data when
  // ring_rst_n falls, so that copy is lost and the data word meets the reset
  task automatic ring_reset_in_flight(input logic [15:0] header, input logic [15:0] data);
    @(negedge ring_clk);
    ring_words.delete();
    ring_times.delete();
    ring_window_start = $realtime;
    ring_window_end = $realtime;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge ring_clk);
    #1.0;
    if (!ring_out_valid || (ring_out_data & ~NOT_READY) != (header | SERVED)) begin
      fail($sformatf("the node had not taken header 0x%04h when ring_rst_n fell", header));
    end
    ring_rst_n = 1'b0;
    #0.01;
    if (ring_out_valid || irq) begin
      fail("ring_out_valid or irq did not fall at once with ring_rst_n while a word was in flight");
    end
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = ~data;
  endtask

  // Words at edges 1 to 3 after release are dropped, and edge 4 takes a header
  task automatic ring_release(input int hold, input logic probe);
    int          got;
    logic [15:0] header_back;
    logic [15:0] data_back;
    real         data_time;
    logic [15:0] header;
    repeat (hold) @(negedge ring_clk);
    if (!probe) begin
      #1.0;
      ring_rst_n = 1'b1;
      wait_ring_cycles(6);
      return;
    end
    ring_words.delete();
    ring_window_start = $realtime;
    ring_window_end = $realtime + 10.0 * ring_period_ns;
    ring_in_valid = 1'b1;
    ring_in_data = header_of(1'b1, 1'b0, NODE, ADDRESS_COMMAND);
    #1.0;
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_in_data = 16'h0001;
    @(negedge ring_clk);
    ring_in_data = header_of(1'b0, 1'b0, NODE, ADDRESS_COMMAND_STATUS);
    @(negedge ring_clk);
    header = header_of(1'b0, 1'b0, NODE, ADDRESS_ID);
    ring_packet(header, 16'h0000, 1'b1, got, header_back, data_back, data_time);
    if (got != 2 || header_back != (header | SERVED) || data_back != 16'h0CE1) begin
      fail($sformatf("after ring release: %0d words came back (0x%04h 0x%04h), only the read of ID expected",
                     got, header_back, data_back));
    end
  endtask

  // ====================================================================
  // Scenario
  // ====================================================================

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic poll(input logic [7:0] address, input logic [15:0] mask, input logic [15:0] value);
    logic        ready;
    logic [15:0] got;
    int          tries;
    for (tries = 0; tries < 300; tries++) begin
      ring_read(address, ready, got);
      if (ready && (got & mask) == value) begin
        return;
      end
    end
    fail($sformatf("register 0x%02h never read 0x%04h under mask 0x%04h, last 0x%04h", address, value, mask, got));
  endtask

  task automatic run_ring_read(input logic [63:0] word);
    logic [4:0]  node;
    logic [7:0]  address;
    int          kind;
    logic [15:0] mask;
    logic [15:0] value;
    logic [15:0] header;
    logic [15:0] header_back;
    logic [15:0] data_back;
    int          got;
    real         data_time;
    logic        ready;
    node = word[52:48];
    address = word[47:40];
    kind = int'(word[39:36]);
    mask = word[31:16];
    value = word[15:0];
    header = header_of(1'b0, word[53], node, address);
    case (kind)
      READ_DROPPED: begin
        ring_packet(header, 16'h0000, 1'b0, got, header_back, data_back, data_time);
        if (got != 0) begin
          fail($sformatf("ring node answered %0d words while ring_rst_n was low", got));
        end
      end
      READ_FORWARDED: begin
        ring_packet(header, value, 1'b0, got, header_back, data_back, data_time);
        if (got != 2 || header_back != header || data_back != value) begin
          fail($sformatf("packet 0x%04h 0x%04h came back as %0d words 0x%04h 0x%04h, unchanged expected",
                         header, value, got, header_back, data_back));
        end
      end
      default: begin
        ring_read(address, ready, data_back);
        if (kind == READ_NOT_READY && ready) begin
          fail($sformatf("read of 0x%02h answered ready while the core is in reset", address));
        end else if (kind == READ_VALUE && !ready) begin
          fail($sformatf("read of 0x%02h answered not ready", address));
        end else if (ready && kind != READ_NOT_READY && (data_back & mask) != value) begin
          fail($sformatf("register 0x%02h reads 0x%04h, 0x%04h expected under mask 0x%04h",
                         address, data_back, value, mask));
        end
      end
    endcase
  endtask

  task automatic run_ring_write(input logic [63:0] word);
    logic [15:0] header;
    logic [15:0] header_back;
    logic [15:0] data_back;
    int          got;
    real         data_time;
    header = header_of(1'b1, word[53], word[52:48], word[47:40]);
    ring_packet(header, word[15:0], 1'b0, got, header_back, data_back, data_time);
    case (int'(word[39:36]))
      WRITE_DROPPED: begin
        if (got != 0) begin
          fail($sformatf("ring node answered %0d words while ring_rst_n was low", got));
        end
      end
      WRITE_FORWARDED: begin
        if (got != 2 || header_back != header || data_back != word[15:0]) begin
          fail($sformatf("write packet 0x%04h came back as %0d words 0x%04h 0x%04h, unchanged expected",
                         header, got, header_back, data_back));
        end
      end
      default: begin
        if (got != 2 || header_back != (header | SERVED) || data_back != word[15:0]) begin
          fail($sformatf("write of 0x%04h to 0x%02h came back as %0d words 0x%04h 0x%04h",
                         word[15:0], word[47:40], got, header_back, data_back));
        end
      end
    endcase
  endtask

  function automatic send_t send_of(input logic [63:0] word, input logic [63:0] patch);
    send_t entry;
    entry = '0;
    entry.index        = word[55:48];
    entry.failed       = word[47];
    entry.image        = word[46:40];
    entry.fault        = word[39:36];
    entry.fault_beat   = word[35:27];
    entry.changed      = word[26:19];
    entry.junk         = word[18:13];
    entry.hold_enable  = word[12];
    entry.hold_beat    = word[8:0];
    entry.patch_start  = patch[31:0];
    entry.patch_count  = patch[63:32];
    return entry;
  endfunction

  task automatic finish_run();
    real  cycles_per_sector;
    $display("FIGURE lanes %0d", lanes);
    if (decode_cycles_figure >= 0) begin
      $display("FIGURE decode_pass_cycles %0d", decode_cycles_figure);
    end
    for (int count = 0; count <= 4; count++) begin
      if (latency_figure[count] >= 0) begin
        $display("FIGURE decode_latency_e%0d %0d", count, latency_figure[count]);
      end
    end
    if (input_per_sector > 0.0) begin
      $display("FIGURE stream_in_cycles_per_sector %0.1f", input_per_sector);
    end
    if (output_per_sector > 0.0) begin
      $display("FIGURE stream_out_cycles_per_sector %0.1f", output_per_sector);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  task automatic close_windows();
    real value;
    if (measure_input && input_sectors > 0) begin
      value = real'(input_last - input_first + 1) / real'(input_sectors);
      $display("input window: %0d sectors in %0d cycles", input_sectors, input_last - input_first + 1);
      if (value > input_per_sector) begin
        input_per_sector = value;
      end
      if (value > 512.0) begin
        fail($sformatf("the input took %0.1f cycles per sector at full rate", value));
      end
    end
    if (measure_output && output_sectors > 0) begin
      value = real'(output_last - output_first + 1) / real'(output_sectors);
      $display("output window: %0d sectors in %0d cycles", output_sectors, output_last - output_first + 1);
      if (value > output_per_sector) begin
        output_per_sector = value;
      end
      if (value > 512.0) begin
        fail($sformatf("the output took %0.1f cycles per sector at full rate", value));
      end
    end
    measure_input = 1'b0;
    measure_output = 1'b0;
  endtask

  task automatic run_program();
    int          pc;
    logic [63:0] word;
    logic [7:0]  op;
    logic [15:0] value;
    logic        ready;
    real         data_time;
    longint      start;
    send_t       entry;
    expect_t     expected;
    pc = 2;
    forever begin
      word = program_memory[pc];
      op = word[63:56];
      pc++;
      case (op)
        OP_END: begin
          wait_cycles(50);
          if (send_queue.size() != 0 || input_active) begin
            fail("input beats were left unsent at the end");
          end
          if (expect_queue.size() != 0) begin
            fail($sformatf("%0d expected output sectors never came", expect_queue.size()));
          end
          finish_run();
        end
        OP_STEP: begin
          step = int'(word[31:0]);
          $display("step %0d at %0.1f ns", step, $realtime);
        end
        OP_RING_WRITE: run_ring_write(word);
        OP_RING_READ: run_ring_read(word);
        OP_COMMAND: run_command(int'(word[47:40]), int'(word[39:36]), word[31:0]);
        OP_COMMAND_RESULT: begin
          int result;
          command_result(int'(word[39:36]), result);
          check_result(int'(word[39:36]), result, pass_command_code);
        end
        OP_COMMAND_PAIR: command_pair(int'(word[47:40]), int'(word[7:0]), int'(word[39:36]));
        OP_WAIT_PASS: wait_pass(word[1:0]);
        OP_SEND: begin
          entry = send_of(word, program_memory[pc]);
          pc++;
          send_queue.push_back(entry);
        end
        OP_FILLER: begin
          entry = '0;
          entry.filler = 1'b1;
          entry.image = word[46:40];
          entry.filler_start = word[24:16];
          entry.filler_count = word[15:0];
          send_queue.push_back(entry);
        end
        OP_EXPECT: begin
          expected.index = word[55:48];
          expected.image = word[46:40];
          expected.default_flags = word[39:32];
          expected.patch_start = program_memory[pc][31:0];
          expected.patch_count = program_memory[pc][63:32];
          pc++;
          expect_queue.push_back(expected);
        end
        OP_INPUT_MODE: begin
          input_mode = int'(word[3:0]);
          input_chance = int'(word[15:8]);
          input_random = word[47:16];
        end
        OP_OUTPUT_MODE: begin
          output_mode = int'(word[3:0]);
          output_chance = int'(word[15:8]);
          output_random = word[47:16];
        end
        OP_WAIT_INPUT: begin
          start = cycle;
          while (word[0] ? !input_held : (send_queue.size() != 0 || input_active)) begin
            @(posedge clk);
            if (cycle - start > 200000) begin
              stop_run("the input stream stopped taking beats");
            end
          end
        end
        OP_WAIT_OUTPUT: begin
          start = cycle;
          while (word[0] ? !output_held : (expect_queue.size() != 0)) begin
            @(posedge clk);
            if (cycle - start > 200000) begin
              stop_run($sformatf("%0d expected output sectors did not come", expect_queue.size()));
            end
          end
        end
        OP_DELAY: wait_cycles(longint'(word[31:0]));
        OP_CORE_RESET: core_reset(int'(word[3:0]), real'(word[47:16]) / 1000.0, int'(word[15:8]));
        OP_CORE_RELEASE: core_release(int'(word[31:0]));
        OP_RING_RESET: begin
          if (word[32]) begin
            ring_reset_in_flight(word[31:16], word[15:0]);
          end else begin
            ring_reset();
          end
        end
        OP_RING_RELEASE: ring_release(int'(word[31:0]), word[32]);
        OP_DECODE_CHECK: decode_check(int'(word[7:0]), word[8], word[9]);
        OP_MEASURE: begin
          if (word[0]) begin
            measure_input = word[1];
            measure_output = word[2];
            input_first = -1;
            input_sectors = 0;
            output_first = -1;
            output_sectors = 0;
          end else begin
            close_windows();
          end
        end
        OP_FLUSH: begin
          input_flush = 1'b1;
          @(posedge clk);
          @(posedge clk);
        end
        OP_OUTPUT_HOLD: begin
          sectors_checked = sectors_sent;
          output_hold_left = int'(word[31:0]);
          output_held = 1'b0;
          output_hold = 1'b1;
        end
        OP_OUTPUT_HELD: check_held_beat(word[7:0], int'(word[24:16]));
        OP_OUTPUT_ABORT: output_abort_at(int'(word[23:16]) - RELEASE_BIAS, int'(word[8:0]));
        OP_SECTORS_SENT: begin
          if (sectors_sent - sectors_checked != int'(word[7:0])) begin
            fail_loud($sformatf("the aborted Output sent %0d sectors, %0d expected", sectors_sent - sectors_checked, word[7:0]));
          end
          sectors_checked = sectors_sent;
        end
        OP_RESET_READ: reset_read(word[47:40], real'(word[31:0]) / 1000.0);
        OP_INPUT_GATE: input_gate = word[0];
        OP_TIMED_START: timed_start(int'(word[47:40]), int'(word[15:0]), word[32], int'(word[24:16]));
        OP_ABORT_START: abort_then_start(int'(word[47:40]), int'(word[15:0]));
        OP_OUTPUT_RELEASE: begin
          output_hold = 1'b0;
          output_held = 1'b0;
        end
        OP_QUIET: begin
          repeat (int'(word[31:0])) begin
            @(posedge clk);
            if (s_axis_tready || m_axis_tvalid) begin
              fail("a stream port was active while no pass should run");
              break;
            end
          end
        end
        OP_BEATS: begin
          if (word[32] ? (accepted_beats - beats_checked < longint'(word[31:0]))
                       : (accepted_beats - beats_checked != longint'(word[31:0]))) begin
            fail($sformatf("%0d input beats were taken, %s%0d expected", accepted_beats - beats_checked,
                           word[32] ? "at least " : "", word[31:0]));
          end
          beats_checked = accepted_beats;
        end
        OP_POLL: poll(word[47:40], word[31:16], word[15:0]);
        OP_IRQ: begin
          wait_ring_cycles(3);
          if (irq != word[0]) begin
            fail($sformatf("irq is %0b, %0b expected", irq, word[0]));
          end
        end
        OP_CAPABILITY: begin
          read_ready(ADDRESS_CAPABILITY, value);
          lanes = int'(value[2:0]);
          if (!(lanes == 1 || lanes == 2 || lanes == 4) || value[6:4] != 3'd6 || value[15:7] != '0 || value[3]) begin
            fail($sformatf("CAPABILITY reads 0x%04h", value));
            lanes = 2;
          end
        end
        default: stop_run($sformatf("unknown scenario word 0x%016h at %0d", word, pc - 1));
      endcase
    end
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  initial begin : main
    longint ring_period_ps;
    longint ring_phase_ps;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    for (int address = 0; address < PROGRAM_WORDS; address++) begin
      program_memory[address] = '0;
    end
    $readmemh("tests/cases/common/images.hex", image_memory);
    $readmemh({"tests/cases/", test_name, "/patches.hex"}, patch_memory);
    $readmemh({"tests/cases/", test_name, "/scenario.hex"}, program_memory);
    if (program_memory[0][63:56] != OP_HEADER || program_memory[1][63:56] != OP_WATCHDOG) begin
      $display("ERROR no scenario for test %s under tests/cases", test_name);
      $display("BENCH FAIL no scenario");
      $finish;
    end
    ring_period_ps = longint'(program_memory[0][47:24]);
    ring_phase_ps = longint'(program_memory[0][23:0]);
    ring_period_ns = real'(ring_period_ps) / 1000.0;
    ring_phase_ns = real'(ring_phase_ps) / 1000.0;
    watchdog_cycles = longint'(program_memory[1][39:0]);
    $display("test %s: clk %0.3f ns, ring_clk %0.3f ns at phase %0.3f ns", test_name, period_ns,
             ring_period_ns, ring_phase_ns);

    // Both resets asserted with an edge, held, then released in their own domains
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clocks_running = 1'b1;
    wait_cycles(3);
    reset_checks = 1'b1;
    wait_cycles(30);
    wait_ring_cycles(6);
    #1.0;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_ring_cycles(6);

    fork
      begin : watchdog
        wait_cycles(watchdog_cycles);
        stop_run("watchdog: the run took too long");
      end
    join_none

    run_program();
  end

endmodule
