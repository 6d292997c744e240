// ======================================================================
// reset_split_tb.sv        Core reset fall split across ring node flops
// ======================================================================

`timescale 1ns/1ps

module reset_split_tb;

  // ====================================================================
  // Timing
  // ====================================================================

  localparam real CLK_PERIOD  = 1.0;
  localparam real RING_PHASE  = 3.3;

  // The ring period is 10 ns unless +ring_period_ns gives another
  real ring_period = 10.0;

  initial begin
    if ($value$plusargs("ring_period_ns=%f", ring_period)) begin
      $display("ring_clk period %0.2f ns", ring_period);
    end
  end

  // Ring edges fall at x.3 ns and clk edges at x.0 and x.5, so a fall of
  // rst_n 0.1 ns before a ring edge and a deposit 0.01 ns after it meet
  // no clk edge. Releases come 1.4 ns after a falling ring edge.
  localparam real FALL_AHEAD_NS = 0.1;
  localparam real DEPOSIT_NS    = 0.01;
  localparam real RELEASE_NS    = 1.4;

  // Hold of rst_n around the split in clk cycles, the limit on a command
  // result in ring cycles, and the search for the split edge in ring edges
  localparam int  START_HOLD    = 6;
  localparam int  SPLIT_HOLD    = 40;
  localparam int  RESULT_LIMIT  = 16;
  localparam int  SEARCH_EDGES  = 40;
  localparam int  READY_TRIES   = 12;
  localparam real WATCHDOG_NS   = 60000.0;

  // ====================================================================
  // Ring
  // ====================================================================

  localparam logic [4:0]  NODE                   = 5'h0C;
  localparam logic [7:0]  ADDRESS_COMMAND        = 8'h02;
  localparam logic [7:0]  ADDRESS_SECTOR_COUNT   = 8'h03;
  localparam logic [7:0]  ADDRESS_COMMAND_STATUS = 8'h04;
  localparam logic [7:0]  ADDRESS_STATUS         = 8'h05;
  localparam logic [15:0] SERVED                 = 16'h4000;
  localparam logic [15:0] NOT_READY              = 16'h2000;

  localparam logic [1:0]  PHASE_IDLE    = 2'd0;
  localparam logic [1:0]  PHASE_REQUEST = 2'd1;

  localparam int CODE_NONE        = 0;
  localparam int CODE_INGEST      = 1;
  localparam int RESULT_BAD       = 4;
  localparam int RESULT_NOT_READY = 5;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic        clk            = 1'b0;
  logic        ring_clk       = 1'b0;
  logic        rst_n          = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic        s_axis_tvalid  = 1'b0;
  logic [63:0] s_axis_tdata   = '0;
  logic [23:0] s_axis_tuser   = '0;
  logic        s_axis_tlast   = 1'b0;
  logic        m_axis_tready  = 1'b1;
  logic        ring_in_valid  = 1'b0;
  logic [15:0] ring_in_data   = '0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = '0;

  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire  [63:0] m_axis_tdata;
  wire  [23:0] m_axis_tuser;
  wire         m_axis_tlast;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  wire         irq;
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
  // Clocks and edge counts
  // ====================================================================

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(RING_PHASE);
    forever #(ring_period / 2) ring_clk = !ring_clk;
  end

  // Rising ring edges, and those in a row at which rst_n is high
  int ring_edge  = 0;
  int high_edges = 0;

  always @(posedge ring_clk) begin
    ring_edge++;
    if (rst_n) begin
      high_edges++;
    end else begin
      high_edges = 0;
    end
  end

  // ====================================================================
  // Request check on every ring edge
  // ====================================================================

  // A request left high with nothing pending is never taken by the core
  // again, so it is the state that a split leaves behind.
  int request_faults = 0;

  always @(posedge ring_clk) begin
    if (dut.u_ring_node.ring_control_tree_n === 1'b1 &&
        dut.u_ring_node.command_pending === 1'b0 &&
        dut.u_ring_node.command_phase === PHASE_IDLE &&
        dut.u_ring_node.command_request !== 1'b0) begin
      if (request_faults < 3) begin
        $display("request %b with nothing pending in the idle phase at %0.3f ns",
                 dut.u_ring_node.command_request, $realtime);
      end
      request_faults++;
    end
  end

  // ====================================================================
  // Verdicts
  // ====================================================================

  string test;
  int    protocol_faults = 0;

  task automatic verdict(input logic passed, input string check, input string detail);
    if (passed) begin
      $display("PASS %s: %s", test, check);
    end else begin
      $display("FAIL %s: %s (%s)", test, check, detail);
    end
  endtask

  task automatic finish_run();
    verdict(request_faults == 0, "request low whenever idle with nothing pending",
            $sformatf("%0d ring edges", request_faults));
    verdict(protocol_faults == 0, "ring packets served and returned",
            $sformatf("%0d packets", protocol_faults));
    $display("END %s at %0.1f ns", test, $realtime);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL %s: watchdog at %0.1f ns", test, $realtime);
    $finish;
  end

  // ====================================================================
  // Ring packets
  // ====================================================================

  function automatic logic [15:0] header_of(input logic write, input logic [7:0] address);
    return {write, 1'b0, 1'b0, NODE, address};
  endfunction

  // Both words from the current falling edge, the header taken at the
  // next rising edge and the data word at the one after. Returns at the
  // falling edge after the data word, with data_edge the edge that took it.
  task automatic ring_words(input logic [15:0] header, input logic [15:0] data,
                            output logic [15:0] header_back, output logic [15:0] data_back,
                            output int data_edge);
    logic complete;
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(negedge ring_clk);
    complete     = ring_out_valid === 1'b1;
    header_back  = ring_out_data;
    ring_in_data = data;
    @(negedge ring_clk);
    complete      = complete && ring_out_valid === 1'b1;
    data_back     = ring_out_data;
    data_edge     = ring_edge;
    ring_in_valid = 1'b0;
    ring_in_data  = ~data;
    if (!complete) begin
      $display("packet 0x%04h 0x%04h: a word did not come back", header, data);
      protocol_faults++;
    end
  endtask

  task automatic ring_packet(input logic [15:0] header, input logic [15:0] data,
                             output logic [15:0] header_back, output logic [15:0] data_back,
                             output int data_edge);
    @(negedge ring_clk);
    ring_words(header, data, header_back, data_back, data_edge);
  endtask

  task automatic check_write(input logic [7:0] address, input logic [15:0] value,
                             input logic [15:0] header_back, input logic [15:0] data_back);
    if (header_back !== (header_of(1'b1, address) | SERVED) || data_back !== value) begin
      $display("write of 0x%04h to 0x%02h came back as 0x%04h 0x%04h", value, address, header_back, data_back);
      protocol_faults++;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value, output int data_edge);
    logic [15:0] header_back;
    logic [15:0] data_back;
    ring_packet(header_of(1'b1, address), value, header_back, data_back, data_edge);
    check_write(address, value, header_back, data_back);
  endtask

  task automatic read_register(input logic [7:0] address, output logic ready, output logic [15:0] value,
                               output int data_edge);
    logic [15:0] header;
    logic [15:0] header_back;
    header = header_of(1'b0, address);
    ring_packet(header, 16'hDEAD, header_back, value, data_edge);
    ready = header_back === (header | SERVED);
    if (!ready && (header_back !== (header | SERVED | NOT_READY) || value !== 16'd0)) begin
      $display("read of 0x%02h came back as 0x%04h 0x%04h", address, header_back, value);
      protocol_faults++;
    end
  endtask

  // ====================================================================
  // Start
  // ====================================================================

  // Both resets low from time 0 and released together, then reads of
  // STATUS until the first snapshot makes it ready
  task automatic start_up();
    logic        ready;
    logic [15:0] value;
    int          data_edge;
    int          tries;
    repeat (START_HOLD) @(negedge ring_clk);
    #(RELEASE_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    ready = 1'b0;
    tries = 0;
    while (!ready && tries < READY_TRIES) begin
      read_register(ADDRESS_STATUS, ready, value, data_edge);
      tries++;
    end
    if (!ready) begin
      verdict(1'b0, "core registers ready after the first release", "STATUS still not ready");
      finish_run();
    end
  endtask

  // From a falling ring edge to FALL_AHEAD_NS before the next rising one
  task automatic before_edge();
    #(ring_period / 2 - FALL_AHEAD_NS);
  endtask

  // ====================================================================
  // Command splits
  // ====================================================================

  // The command is written and rst_n falls just before edge e1, with the
  // command in the idle phase (e1 right after the write) or in the
  // request phase before the acknowledge. After e1 either command_request
  // takes the value that a still-high copy of the core reset gives, or
  // the clocked copy is put back high as if it had missed the fall.
  task automatic command_split(input logic request_phase, input logic clocked_miss);
    logic [15:0] header_back;
    logic [15:0] data_back;
    logic [15:0] value;
    logic        ready;
    logic        found;
    logic        high_request;
    logic        edge_gave;
    logic        ended;
    int          write_edge;
    int          split_edge;
    int          data_edge;
    int          release_edge;
    int          result;
    int          searched;
    real         fall_time;
    real         release_time;
    string       phase_name;

    // Command and split edge
    phase_name = "idle";
    if (request_phase) begin
      phase_name = "request";
    end
    write_register(ADDRESS_COMMAND, 16'(CODE_NONE), write_edge);
    found    = 1'b0;
    searched = 0;
    while (!found && searched < (request_phase ? 4 : 1)) begin
      before_edge();
      if (request_phase) begin
        found = dut.u_ring_node.command_phase === PHASE_REQUEST && dut.u_ring_node.command_ack_ring === 1'b0;
      end else begin
        found = dut.u_ring_node.command_phase === PHASE_IDLE && dut.u_ring_node.command_pending === 1'b1;
      end
      searched++;
      if (!found) begin
        @(negedge ring_clk);
      end
    end
    if (!found) begin
      verdict(1'b0, "split edge found", $sformatf("no %s phase without the acknowledge after the write at edge %0d",
              phase_name, write_edge));
      finish_run();
    end

    // Idle with a command pending, a high copy raises the request, and in
    // the request phase without the acknowledge it keeps it
    high_request = request_phase ? dut.u_ring_node.command_request : 1'b1;
    rst_n        = 1'b0;
    fall_time    = $realtime;
    @(posedge ring_clk);
    #(DEPOSIT_NS);
    split_edge = ring_edge;
    if (clocked_miss) begin
      edge_gave = dut.u_ring_node.core_reset_clocked_n;
      dut.u_ring_node.core_reset_clocked_n = 1'b1;
      $display("split at edge %0d (%0.2f ns), command written at edge %0d, %s phase: clocked copy took %b, set to 1",
               split_edge, $realtime, write_edge, phase_name, edge_gave);
    end else begin
      edge_gave = dut.u_ring_node.command_request;
      dut.u_ring_node.command_request = high_request;
      $display("split at edge %0d (%0.2f ns), command written at edge %0d, %s phase: command_request took %b, set to %b",
               split_edge, $realtime, write_edge, phase_name, edge_gave, high_request);
    end

    // The split command ends as not ready on the edge after the clocked
    // copy falls, which a missed fall delays by one edge. In the request
    // phase an acknowledge that reaches the node first stores the core's
    // result instead.
    @(negedge ring_clk);
    if (clocked_miss) begin
      @(negedge ring_clk);
    end
    read_register(ADDRESS_COMMAND_STATUS, ready, value, data_edge);
    result = int'(value[3:1]);
    $display("split command: COMMAND_STATUS 0x%04h before edge %0d", value, data_edge);
    ended  = !value[0] && (result == RESULT_NOT_READY || (request_phase && result == RESULT_BAD));
    verdict(ended, "split command ended in reset",
            $sformatf("COMMAND_STATUS 0x%04h before edge %0d", value, data_edge));

    // Release after the hold, with a COMMAND write whose header is taken on
    // the second edge at which rst_n is high and its data on the third, the
    // first edge on which the clocked copy lets a write run
    while ($realtime < fall_time + SPLIT_HOLD * CLK_PERIOD) begin
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
    fork
      begin
        #(RELEASE_NS);
        rst_n        = 1'b1;
        release_time = $realtime;
      end
    join_none
    @(negedge ring_clk);
    ring_words(header_of(1'b1, ADDRESS_COMMAND), 16'(CODE_NONE), header_back, data_back, release_edge);
    check_write(ADDRESS_COMMAND, 16'(CODE_NONE), header_back, data_back);
    $display("rst_n low for %0.2f ns, command %0d taken at edge %0d, high edge %0d",
             release_time - fall_time, CODE_NONE, release_edge, high_edges);
    if (high_edges != 3) begin
      verdict(1'b0, "command written on the third edge with rst_n high",
              $sformatf("written on high edge %0d", high_edges));
    end

    // Result after the release. A read returns the value before its data
    // edge, so a result stored on the 16th edge after the write shows at
    // the 17th.
    ended = 1'b0;
    data_edge = release_edge;
    while (!ended && data_edge <= release_edge + RESULT_LIMIT) begin
      read_register(ADDRESS_COMMAND_STATUS, ready, value, data_edge);
      ended = data_edge <= release_edge + RESULT_LIMIT + 1 && !value[0] && int'(value[3:1]) == RESULT_BAD;
    end
    verdict(ended, "command after the release ends with result 4 within 16 ring cycles",
            $sformatf("COMMAND_STATUS 0x%04h before edge %0d, %0d edges after the write",
                      value, data_edge, data_edge - release_edge));
    if (ended) begin
      $display("command after the release: COMMAND_STATUS 0x%04h before edge %0d", value, data_edge);
    end
  endtask

  // ====================================================================
  // Snapshot split
  // ====================================================================

  // A STATUS read is judged ready at its header, an Ingest start changes
  // STATUS, and rst_n falls just before the edge that takes the next
  // snapshot with a high copy. About half the bits of the mirrored STATUS
  // word then take the new snapshot. The data word must carry one whole
  // snapshot, old or new (Tunny-OCE Interface Specification, section 3.2).
  task automatic snapshot_split();
    logic [15:0] header;
    logic [15:0] header_back;
    logic [15:0] data_back;
    logic [15:0] old_word;
    logic [15:0] new_word;
    logic [15:0] edge_word;
    logic [15:0] differ;
    logic [15:0] mask;
    logic [15:0] mixed;
    logic        found;
    logic        alternate;
    string       verdict_word;
    int          data_edge;
    int          header_edge;
    int          write_edge;
    int          split_edge;
    int          searched;

    write_register(ADDRESS_SECTOR_COUNT, 16'd1, data_edge);
    write_register(ADDRESS_COMMAND, 16'(CODE_INGEST), write_edge);

    // Header right after the start, then idle cycles
    header = header_of(1'b0, ADDRESS_STATUS);
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = ~header;
    header_back   = ring_out_data;
    header_edge   = ring_edge;
    if (ring_out_valid !== 1'b1 || header_back !== (header | SERVED)) begin
      verdict(1'b0, "STATUS header judged ready before the split",
              $sformatf("header came back as 0x%04h", header_back));
      finish_run();
    end

    // Edge at which a high copy takes a snapshot with a new STATUS word
    found    = 1'b0;
    searched = 0;
    while (!found && searched < SEARCH_EDGES) begin
      before_edge();
      found = dut.u_ring_node.snapshot_request_ring === 1'b1 &&
              dut.u_ring_node.snapshot_ack === 1'b0 &&
              dut.u_ring_node.snapshot_data[15:0] !== dut.u_ring_node.mirror[0];
      searched++;
      if (!found) begin
        @(negedge ring_clk);
      end
    end
    if (!found) begin
      verdict(1'b0, "snapshot with a changed STATUS word",
              $sformatf("no snapshot take with a changed STATUS word within %0d edges, so no mix can be seen",
                        SEARCH_EDGES));
      finish_run();
    end
    old_word = dut.u_ring_node.mirror[0];
    new_word = dut.u_ring_node.snapshot_data[15:0];
    differ   = old_word ^ new_word;

    // Even bits that agree, and every other bit that differs
    mask      = 16'h5555 & ~differ;
    alternate = 1'b1;
    for (int b = 0; b < 16; b++) begin
      if (differ[b]) begin
        mask[b]   = alternate;
        alternate = !alternate;
      end
    end
    if ((differ & mask) == 16'd0 || (differ & ~mask) == 16'd0) begin
      verdict(1'b0, "snapshot with a changed STATUS word",
              $sformatf("old 0x%04h and new 0x%04h differ in one bit only, so no mix can be seen",
                        old_word, new_word));
      finish_run();
    end

    rst_n = 1'b0;
    @(posedge ring_clk);
    #(DEPOSIT_NS);
    split_edge = ring_edge;
    edge_word = dut.u_ring_node.mirror[0];
    mixed     = (edge_word & ~mask) | (new_word & mask);
    dut.u_ring_node.mirror[0] = mixed;
    $display("split at edge %0d (%0.2f ns), STATUS header taken ready at edge %0d: old 0x%04h, new 0x%04h, edge gave 0x%04h, set to 0x%04h (mask 0x%04h)",
             split_edge, $realtime, header_edge, old_word, new_word, edge_word, mixed, mask);

    // Data word on the edge after the split
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = 16'hDEAD;
    @(negedge ring_clk);
    data_back     = ring_out_data;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h2152;
    if (ring_out_valid !== 1'b1) begin
      $display("STATUS data word did not come back");
      protocol_faults++;
    end
    verdict_word = "neither snapshot";
    if (data_back === new_word) begin
      verdict_word = "new snapshot";
    end else if (data_back === old_word) begin
      verdict_word = "old snapshot";
    end
    $display("STATUS data word 0x%04h taken at edge %0d, %s", data_back, ring_edge, verdict_word);
    verdict(data_back === old_word || data_back === new_word, "read returns one whole snapshot",
            $sformatf("data word 0x%04h mixes old 0x%04h and new 0x%04h", data_back, old_word, new_word));

    repeat (SPLIT_HOLD) @(negedge clk);
    @(negedge ring_clk);
    #(RELEASE_NS);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // ====================================================================
  // Snapshot hold
  // ====================================================================

  // A request that the core raised before its reset can still be taken
  // on the first ring edge after rst_n falls. With ring_clk well below
  // 100 MHz, a short core reset ends well before that edge, and the core
  // must not load its snapshot data again before the edge. So every take
  // must find the data loaded at least one ring cycle earlier, as the
  // request's path through the synchronizer gives in the handshake
  // without a reset.
  localparam int HOLD_RESETS = 40;

  real last_load    = -1000.0;
  int  takes        = 0;
  int  takes_after  = 0;
  int  early_takes  = 0;

  always @(posedge clk) begin
    if (|dut.u_ring_node.snapshot_load === 1'b1) begin
      last_load = $realtime;
    end
  end

  always @(posedge ring_clk) begin
    if (dut.u_ring_node.snapshot_take === 1'b1 && dut.u_ring_node.ring_control_tree_n === 1'b1) begin
      takes++;
      if (dut.u_ring_node.core_reset_ring_n === 1'b0) begin
        takes_after++;
      end
      if ($realtime - last_load < ring_period) begin
        if (early_takes < 3) begin
          $display("snapshot taken at %0.3f ns, %0.3f ns after the core loaded its data", $realtime,
                   $realtime - last_load);
        end
        early_takes++;
      end
    end
  end

  task automatic snapshot_hold();
    real offset;
    int  cycles;
    for (int number = 0; number < HOLD_RESETS; number++) begin
      // Falls spread over the handshake, which repeats every six ring cycles
      offset = 1.0 + ((number * 37.3) - 235.0 * $floor(number * 37.3 / 235.0));
      cycles = 4 + number % 3;
      @(negedge ring_clk);
      #(offset);
      rst_n = 1'b0;
      repeat (cycles) @(posedge clk);
      #(0.3 * CLK_PERIOD);
      rst_n = 1'b1;
      repeat (12) @(posedge ring_clk);
    end
    $display("snapshot hold: %0d resets, %0d takes, %0d on the first ring edge after a fall",
             HOLD_RESETS, takes, takes_after);
    verdict(takes_after > 0, "a snapshot taken on the first ring edge after a fall",
            "no take on such an edge, so the hold was not exercised");
    verdict(early_takes == 0, "snapshot data loaded a ring cycle or more before every take",
            $sformatf("%0d takes found newer data", early_takes));
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "idle_split";
    end
    $display("test %s", test);
    start_up();
    if (test == "idle_split") begin
      command_split(1'b0, 1'b0);
    end else if (test == "request_split") begin
      command_split(1'b1, 1'b0);
    end else if (test == "clocked_idle") begin
      command_split(1'b0, 1'b1);
    end else if (test == "clocked_request") begin
      command_split(1'b1, 1'b1);
    end else if (test == "snapshot_split") begin
      snapshot_split();
    end else if (test == "snapshot_hold") begin
      snapshot_hold();
    end else begin
      $display("FAIL %s: no such test", test);
      $finish;
    end
    finish_run();
  end

endmodule
