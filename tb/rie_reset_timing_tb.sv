// Reset timings of rie_top at its pins, measured on the RTL
`timescale 1ps/1ps

module rie_reset_timing_tb;

  localparam longint CORE_PERIOD_PS   = 8474;
  localparam longint FABRIC_PERIOD_PS = 6666;
  localparam longint CORE_FIRST_PS    = CORE_PERIOD_PS / 2;

  // Reset edges are kept this far from every rising clock edge, so that the
  // order of a reset edge and a clock edge never rests on the scheduler
  localparam longint EDGE_CLEARANCE_PS = 50;

  // Bench inputs change this long after the edge that decides them
  localparam longint HOLD_PS = 1000;

  localparam int START_CYCLES     = 20;
  localparam int RESET_CYCLES     = 40;
  localparam int FABRIC_SHORT     = 5;
  localparam int SETTLE_CYCLES    = 30;
  localparam int REOPEN_LIMIT     = 400;
  localparam int JOB_LIMIT        = 20000;
  localparam int REWRITE_WINDOW   = 400;
  localparam int RECORD_CYCLES_AT_MOST = 24;

  localparam logic [31:0] SEGMENT_BASE   = 32'h0001_0000;
  localparam logic [31:0] SEGMENT_STRIDE = 32'h0000_0100;
  localparam logic [31:0] DIRECTORY_ADDR = 32'h0002_0000;
  localparam logic [31:0] STATUS_ADDR    = 32'h0003_0000;
  localparam logic [7:0]  JOB_ID         = 8'h5a;
  localparam logic [11:0] BAND_INDEX     = 12'h2c7;

  // Sweep settings
  longint fabric_phase_ps = 0;
  int     offsets = 8;
  int     record_steps = 16;
  int     b_latency = 1;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD_PS / 2) clk_core = 1'b1;
      #(CORE_PERIOD_PS / 2) clk_core = 1'b0;
    end
  end

  // The fabric clock's first rising edge comes at fabric_phase_ps
  initial begin
    void'($value$plusargs("fabric_phase_ps=%d", fabric_phase_ps));
    if (fabric_phase_ps < 1 || fabric_phase_ps > FABRIC_PERIOD_PS)
      stop($sformatf("fabric phase %0d ps outside 1 to %0d ps", fabric_phase_ps, FABRIC_PERIOD_PS));
    #(fabric_phase_ps);
    forever begin
      clk_fabric = 1'b1;
      #(FABRIC_PERIOD_PS / 2) clk_fabric = 1'b0;
      #(FABRIC_PERIOD_PS / 2);
    end
  end

  // Device under test
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic [7:0]  scan_out;

  logic [63:0] s_band_tdata = '0;
  logic [7:0]  s_band_tkeep = '0;
  logic        s_band_tuser = 1'b0;
  logic        s_band_tlast = 1'b0;
  logic        s_band_tvalid = 1'b0;
  logic        s_band_tready;

  logic [63:0] m_sheet_tdata;
  logic [7:0]  m_sheet_tkeep;
  logic        m_sheet_tlast;
  logic        m_sheet_tvalid;

  logic [3:0]  m_axi_awid;
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic        m_axi_awvalid;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_bvalid = 1'b0;
  logic        m_axi_bready;
  logic [3:0]  m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic        m_axi_arvalid;
  logic        m_axi_rready;

  rie_top dut (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .s_band_tdata   (s_band_tdata),
    .s_band_tkeep   (s_band_tkeep),
    .s_band_tuser   (s_band_tuser),
    .s_band_tlast   (s_band_tlast),
    .s_band_tvalid  (s_band_tvalid),
    .s_band_tready  (s_band_tready),
    .m_sheet_tdata  (m_sheet_tdata),
    .m_sheet_tkeep  (m_sheet_tkeep),
    .m_sheet_tlast  (m_sheet_tlast),
    .m_sheet_tvalid (m_sheet_tvalid),
    .m_sheet_tready (1'b1),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_bid      (4'd0),
    .m_axi_bresp    (2'b00),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_rid      (4'd0),
    .m_axi_rdata    (64'd0),
    .m_axi_rresp    (2'b00),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready)
  );

  // Measurement failure, non-zero exit
  function automatic void stop(string what);
    $display("RESET_TIMING ERROR %s (at %0d ps, fabric phase %0d ps)", what, $time, fabric_phase_ps);
    $fatal(1, "rie_reset_timing_tb: %s", what);
  endfunction

  // Watchdog for every awaited event
  string  awaited = "";
  longint awaited_by_ps = 0;

  task automatic expect_within(string what, int core_cycles);
    awaited = what;
    awaited_by_ps = $time + longint'(core_cycles) * CORE_PERIOD_PS;
  endtask

  task automatic arrived();
    awaited = "";
  endtask

  always @(posedge clk_core) begin
    if (awaited != "" && $time > awaited_by_ps)
      stop($sformatf("%s never came", awaited));
  end

  // Edge counts. Sampled between edges, each gives the edges so far.
  longint core_edges = 0;
  longint fabric_edges = 0;

  always @(posedge clk_core) core_edges <= core_edges + 1;
  always @(posedge clk_fabric) fabric_edges <= fabric_edges + 1;

  // Pin monitors. Each records the edge at which a pin is first seen high
  // (or low) after being seen otherwise at the edge before.
  logic   tready_seen = 1'b0;
  longint tready_high_edge = 0;
  longint tready_high_fabric = 0;
  longint tready_low_edge = 0;

  always @(posedge clk_core) begin
    tready_seen <= s_band_tready;
    if (s_band_tready && !tready_seen) begin
      tready_high_edge <= core_edges + 1;
      tready_high_fabric <= fabric_edges;
    end
    if (!s_band_tready && tready_seen)
      tready_low_edge <= core_edges + 1;
  end

  logic [4:0] axi_outputs;
  logic       axi_seen = 1'b0;
  longint     axi_high_edge = 0;
  logic [4:0] axi_high_outputs = '0;
  logic       awvalid_seen = 1'b0;
  longint     awvalid_high_edge = 0;
  longint     awvalid_high_core = 0;

  assign axi_outputs = {m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready};

  always @(posedge clk_fabric) begin
    axi_seen <= |axi_outputs;
    if (|axi_outputs && !axi_seen) begin
      axi_high_edge <= fabric_edges + 1;
      axi_high_outputs <= axi_outputs;
    end
    awvalid_seen <= m_axi_awvalid;
    if (m_axi_awvalid && !awvalid_seen) begin
      awvalid_high_edge <= fabric_edges + 1;
      awvalid_high_core <= core_edges;
    end
  end

  function automatic string output_names(logic [4:0] outputs);
    string names = "";
    string all_names [5] = '{"awvalid", "wvalid", "bready", "arvalid", "rready"};
    for (int i = 0; i < 5; i++)
      if (outputs[4 - i])
        names = names == "" ? all_names[i] : {names, ",", all_names[i]};
    return names;
  endfunction

  // Band input handshakes
  longint beats_taken = 0;

  always @(posedge clk_core) begin
    if (s_band_tvalid && s_band_tready)
      beats_taken <= beats_taken + 1;
  end

  // AXI4 slave: AW and W always ready, B one fabric cycle (b_latency) after
  // the last W beat, reset with rst_fabric_n
  logic [31:0] write_addresses [$];
  logic [31:0] response_addresses [$];
  longint      response_due [$];
  longint      status_addresses = 0;
  longint      status_responses = 0;
  longint      other_writes = 0;
  longint      status_response_ps = 0;
  logic [63:0] status_data = '0;
  logic [63:0] beats_waiting [$];
  logic        beats_last [$];

  always @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      write_addresses.delete();
      response_addresses.delete();
      response_due.delete();
      beats_waiting.delete();
      beats_last.delete();
      m_axi_bvalid <= 1'b0;
    end else begin
      automatic longint this_edge = fabric_edges + 1;
      automatic logic   bvalid_next;

      if (m_axi_bvalid && m_axi_bready) begin
        if (response_addresses.size() == 0)
          stop("B handshake with no write waiting for it");
        if (response_addresses[0] == STATUS_ADDR) begin
          status_responses++;
          status_response_ps = $time;
        end
        void'(response_addresses.pop_front());
        void'(response_due.pop_front());
      end

      if (m_axi_awvalid) begin
        write_addresses.push_back(m_axi_awaddr);
        if (m_axi_awaddr == STATUS_ADDR) begin
          if (m_axi_awlen != 8'd0)
            stop($sformatf("status record burst of %0d beats", int'(m_axi_awlen) + 1));
          status_addresses++;
        end else begin
          other_writes++;
        end
      end

      // Beats join the address of their burst
      if (m_axi_wvalid) begin
        beats_waiting.push_back(m_axi_wdata);
        beats_last.push_back(m_axi_wlast);
      end
      while (beats_waiting.size() != 0 && write_addresses.size() != 0) begin
        if (write_addresses[0] == STATUS_ADDR)
          status_data = beats_waiting[0];
        if (beats_last[0]) begin
          response_addresses.push_back(write_addresses.pop_front());
          response_due.push_back(this_edge + longint'(b_latency));
        end
        void'(beats_waiting.pop_front());
        void'(beats_last.pop_front());
      end

      bvalid_next = response_due.size() != 0 && response_due[0] <= this_edge + 1;
      m_axi_bvalid <= #(HOLD_PS) bvalid_next;
    end
  end

  // Time helpers
  function automatic longint edge_distance(longint time_ps, longint first_ps, longint period_ps);
    longint phase = (time_ps - first_ps) % period_ps;
    if (phase < 0)
      phase += period_ps;
    return phase < period_ps - phase ? phase : period_ps - phase;
  endfunction

  function automatic longint clear_of_edges(longint time_ps);
    for (int step = 0; step < 100; step++) begin
      if (edge_distance(time_ps, CORE_FIRST_PS, CORE_PERIOD_PS) >= EDGE_CLEARANCE_PS &&
          edge_distance(time_ps, fabric_phase_ps, FABRIC_PERIOD_PS) >= EDGE_CLEARANCE_PS)
        return time_ps;
      time_ps += EDGE_CLEARANCE_PS / 2;
    end
    stop($sformatf("no time clear of the clock edges near %0d ps", time_ps));
    return time_ps;
  endfunction

  function automatic longint next_edge(longint time_ps, longint first_ps, longint period_ps);
    longint count = time_ps < first_ps ? 0 : (time_ps - first_ps) / period_ps + 1;
    return first_ps + count * period_ps;
  endfunction

  function automatic longint since_edge(longint time_ps, longint first_ps, longint period_ps);
    longint phase = (time_ps - first_ps) % period_ps;
    return phase < 0 ? phase + period_ps : phase;
  endfunction

  task automatic wait_until(longint time_ps);
    if (time_ps <= $time)
      stop($sformatf("event planned at %0d ps is already past", time_ps));
    #(time_ps - $time);
  endtask

  task automatic after_core_edge();
    @(posedge clk_core);
    #(HOLD_PS);
  endtask

  // Band input
  task automatic send_beat(logic [63:0] data, logic [7:0] keep, logic user, logic last);
    longint taken_before = beats_taken;
    after_core_edge();
    s_band_tdata = data;
    s_band_tkeep = keep;
    s_band_tuser = user;
    s_band_tlast = last;
    s_band_tvalid = 1'b1;
    expect_within("s_band_tready for a band beat", JOB_LIMIT);
    wait (beats_taken != taken_before);
    arrived();
    #(HOLD_PS);
    s_band_tvalid = 1'b0;
    s_band_tuser = 1'b0;
    s_band_tlast = 1'b0;
  endtask

  // Tile of one column and one row, coded as one run-length token
  task automatic send_job();
    logic [63:0] beat = '0;
    beat[7:0] = 8'd1;
    beat[15:8] = JOB_ID;
    beat[16] = 1'b1;
    send_beat(beat, 8'hff, 1'b1, 1'b0);
    send_beat({SEGMENT_STRIDE, SEGMENT_BASE}, 8'hff, 1'b1, 1'b0);
    send_beat({STATUS_ADDR, DIRECTORY_ADDR}, 8'hff, 1'b1, 1'b0);
    send_beat({52'd0, BAND_INDEX}, 8'hff, 1'b1, 1'b1);
    send_beat(64'h0000_0000_0000_00c0, 8'h01, 1'b0, 1'b1);
  endtask

  // Idle: port open, no AXI4 transfer pending, a few cycles of quiet
  task automatic wait_idle(string where);
    expect_within($sformatf("s_band_tready %s", where), REOPEN_LIMIT);
    wait (s_band_tready);
    arrived();
    repeat (SETTLE_CYCLES) after_core_edge();
    if (!s_band_tready || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bvalid ||
        response_due.size() != 0 || write_addresses.size() != 0)
      stop($sformatf("block not idle %s", where));
  endtask

  // 1. Core reset reopening
  task automatic core_reset(int index);
    longint core_offset = (longint'(index) * 2 + 1) * CORE_PERIOD_PS / (2 * offsets);
    longint assert_ps = clear_of_edges(next_edge($time, CORE_FIRST_PS, CORE_PERIOD_PS) + core_offset);
    longint release_ps = clear_of_edges(assert_ps + RESET_CYCLES * CORE_PERIOD_PS);
    longint core_base;
    longint fabric_base;

    wait_until(assert_ps);
    rst_core_n = 1'b0;
    wait_until(release_ps);
    rst_core_n = 1'b1;
    core_base = core_edges;
    fabric_base = fabric_edges;

    expect_within("s_band_tready after a core reset", REOPEN_LIMIT);
    wait (tready_high_edge > core_base);
    arrived();
    $display("RESET_TIMING core release_ps=%0d core_offset_ps=%0d fabric_offset_ps=%0d tready_core_edges=%0d tready_fabric_edges=%0d",
             release_ps, since_edge(release_ps, CORE_FIRST_PS, CORE_PERIOD_PS),
             since_edge(release_ps, fabric_phase_ps, FABRIC_PERIOD_PS),
             tready_high_edge - core_base, tready_high_fabric - fabric_base);
    wait_idle("after a core reset");
  endtask

  // 2. Fabric reset reopening
  task automatic fabric_reset(int index, string hold_name, longint hold_ps);
    longint fabric_offset = (longint'(index) * 2 + 1) * FABRIC_PERIOD_PS / (2 * offsets);
    longint release_ps = clear_of_edges(next_edge($time + hold_ps + CORE_PERIOD_PS, fabric_phase_ps, FABRIC_PERIOD_PS)
                                        + fabric_offset);
    longint assert_ps = clear_of_edges(release_ps - hold_ps);
    longint assert_base;
    longint core_base;
    longint fabric_base;

    wait_until(assert_ps);
    rst_fabric_n = 1'b0;
    assert_base = core_edges;
    wait_until(release_ps);
    rst_fabric_n = 1'b1;
    core_base = core_edges;
    fabric_base = fabric_edges;

    expect_within("s_band_tready low after a fabric reset", REOPEN_LIMIT);
    wait (tready_low_edge > assert_base);
    arrived();
    expect_within("s_band_tready after a fabric reset", REOPEN_LIMIT);
    wait (tready_high_edge > core_base && tready_high_edge > tready_low_edge);
    arrived();
    expect_within("an AXI4 valid or ready output after a fabric reset", REOPEN_LIMIT);
    wait (axi_high_edge > fabric_base);
    arrived();
    $display("RESET_TIMING fabric hold=%s release_ps=%0d core_offset_ps=%0d fabric_offset_ps=%0d tready_fall_core_edges=%0d tready_core_edges=%0d axi_low_fabric_edges=%0d axi_first=%s",
             hold_name, release_ps, since_edge(release_ps, CORE_FIRST_PS, CORE_PERIOD_PS),
             since_edge(release_ps, fabric_phase_ps, FABRIC_PERIOD_PS), tready_low_edge - assert_base,
             tready_high_edge - core_base, axi_high_edge - fabric_base - 1, output_names(axi_high_outputs));
    wait_idle("after a fabric reset");
  endtask

  // 3. Status record rewrite, fabric reset delay_ps after the record's B
  // handshake; returns whether the record was written again
  task automatic record_reset(longint delay_ps, output bit rewritten);
    longint records_before = status_addresses;
    longint responses_before = status_responses;
    longint others_before;
    longint response_ps;
    longint assert_ps;
    longint release_ps;
    longint core_base;
    longint fabric_base;
    logic [63:0] expected;

    send_job();
    expect_within("B handshake of the status record", JOB_LIMIT);
    wait (status_responses == responses_before + 1);
    arrived();
    response_ps = status_response_ps;
    if (status_addresses != records_before + 1 || status_data[20] || status_data[16] != 1'b1 ||
        status_data[15:0] != {JOB_ID, 8'd1} || status_data[39:28] != BAND_INDEX)
      stop($sformatf("first status record %016h unexpected", status_data));

    assert_ps = clear_of_edges(response_ps + delay_ps);
    release_ps = clear_of_edges(assert_ps + FABRIC_SHORT * FABRIC_PERIOD_PS);
    wait_until(assert_ps);
    rst_fabric_n = 1'b0;
    wait_until(release_ps);
    rst_fabric_n = 1'b1;
    core_base = core_edges;
    fabric_base = fabric_edges;
    others_before = other_writes;

    repeat (REWRITE_WINDOW) after_core_edge();
    if (other_writes != others_before)
      stop("a write other than the status record after the fabric reset");
    rewritten = status_addresses != records_before + 1;

    if (rewritten) begin
      expected = '0;
      expected[7:0] = 8'd1;
      expected[15:8] = JOB_ID;
      expected[16] = 1'b1;
      expected[20] = 1'b1;
      expected[39:28] = BAND_INDEX;
      if (status_addresses != records_before + 2)
        stop($sformatf("%0d status records after one fabric reset", status_addresses - records_before));
      if (status_responses != responses_before + 2)
        stop("rewritten status record not answered");
      if (status_data != expected)
        stop($sformatf("rewritten status record %016h, expected %016h", status_data, expected));
      if (awvalid_high_edge <= fabric_base)
        stop("rewritten status record without an AWVALID rise after the release");
    end

    $display("RESET_TIMING record delay_ps=%0d response_core_offset_ps=%0d core_offset_ps=%0d rewritten=%0d aw_fabric_edges=%0d aw_core_edges=%0d axi_low_fabric_edges=%0d axi_first=%s",
             assert_ps - response_ps, since_edge(response_ps, CORE_FIRST_PS, CORE_PERIOD_PS),
             since_edge(assert_ps, CORE_FIRST_PS, CORE_PERIOD_PS), rewritten,
             rewritten ? awvalid_high_edge - fabric_base : 0, rewritten ? awvalid_high_core - core_base : 0,
             axi_high_edge > fabric_base ? axi_high_edge - fabric_base - 1 : -1, output_names(axi_high_outputs));
    wait_idle("after a status record reset");
  endtask

  // Sequence
  initial begin
    bit     rewritten;
    bit     seen_rewrite = 1'b0;
    longint last_rewrite = -1;
    longint step_ps;
    longint delay_ps;

    void'($value$plusargs("offsets=%d", offsets));
    void'($value$plusargs("record_steps=%d", record_steps));
    void'($value$plusargs("b_latency=%d", b_latency));
    if (offsets < 1 || record_steps < 1 || b_latency < 1)
      stop("offsets, record_steps and b_latency must be at least 1");
    step_ps = FABRIC_PERIOD_PS / record_steps;

    // Start-up
    #(START_CYCLES * CORE_PERIOD_PS);
    wait_until(clear_of_edges($time + CORE_PERIOD_PS / 3));
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    wait_idle("after start-up");

    for (int i = 0; i < offsets; i++)
      core_reset(i);

    for (int i = 0; i < offsets; i++)
      fabric_reset(i, "40c", RESET_CYCLES * CORE_PERIOD_PS);
    for (int i = 0; i < offsets; i++)
      fabric_reset(i, "5f", FABRIC_SHORT * FABRIC_PERIOD_PS);

    // The delay grid runs until three whole fabric cycles pass with no rewrite
    delay_ps = EDGE_CLEARANCE_PS;
    while (!seen_rewrite || delay_ps <= last_rewrite + 3 * FABRIC_PERIOD_PS) begin
      if (!seen_rewrite && delay_ps > 3 * FABRIC_PERIOD_PS)
        stop("status record never rewritten, even right after its response");
      if (delay_ps > RECORD_CYCLES_AT_MOST * FABRIC_PERIOD_PS)
        stop($sformatf("status record still rewritten %0d fabric cycles after its response", RECORD_CYCLES_AT_MOST));
      record_reset(delay_ps, rewritten);
      if (rewritten) begin
        seen_rewrite = 1'b1;
        last_rewrite = delay_ps;
      end
      delay_ps += step_ps;
    end

    $display("RESET_TIMING DONE fabric_phase_ps=%0d", fabric_phase_ps);
    $finish;
  end

endmodule

// Clock gate cell. The kit's model clocks its latch through the delayed nets
// of its timing checks, which Verilator leaves undriven, so the bench brings
// its own: a latch open while the clock is low, and an AND.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  always_latch if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
