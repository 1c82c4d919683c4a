// Self-checking top-level testbench for rie_top
`timescale 1ns/1ps

module rie_tb;

  // Merge sources of rie_top as built
  localparam int MERGE_SOURCES = 3;

  // Case sizes
  localparam int STREAM_MAX = 1 << 20;
  localparam int DRAM_MAX   = 1 << 20;
  localparam int SHEET_MAX  = 1 << 20;
  localparam int META_MAX   = 127;
  localparam int META_USED  = 10;

  localparam real FABRIC_PERIOD_NS = 6.666;
  localparam real FABRIC_PHASE_NS  = 1.2345;

  // Inputs change this long after the edge that decides them, so that a
  // zero-delay netlist with a buffered clock tree still samples the old value.
  localparam real HOLD_NS = 1.0;

  localparam int RESET_CYCLES   = 20;
  localparam int IDLE_LIMIT     = 20000;
  localparam int DRAIN_CYCLES   = 1000;
  localparam int DEFAULT_LIMIT  = 200000;
  localparam int PRINT_LIMIT    = 10;
  localparam int STOP_ERRORS    = 1000;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Stall patterns
  localparam int STALL_NONE   = 0;
  localparam int STALL_RANDOM = 1;
  localparam int STALL_LONG   = 2;
  localparam int STALL_AFTER_VALID = 3;

  // WREADY stays low this many fabric cycles after a core reset is released
  localparam int W_HOLD_AFTER_RESET = 200;

  // With a fill bound in meta.hex, WREADY is released once the band input
  // has refused a beat for this many core cycles running
  localparam int FILL_SETTLE = 1000;

  // Clocks
  real  period_ns = 8.474;
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  bit   clocks_stopped = 1'b0;

  // The run ends by stopping both clocks, so that no simulator message
  // follows the verdict line.
  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    while (!clocks_stopped)
      #(period_ns / 2.0) clk_core = ~clk_core;
  end
  /* verilator lint_on ZERODLY */

  initial begin
    #(FABRIC_PHASE_NS);
    while (!clocks_stopped)
      #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  // Device under test
  logic        rst_core_n = 1'b1;
  logic        rst_fabric_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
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
  logic        m_sheet_tready;

  logic [3:0]  m_axi_awid;
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic        m_axi_awvalid;
  logic        m_axi_awready;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready;
  logic [3:0]  m_axi_bid;
  logic [1:0]  m_axi_bresp;
  logic        m_axi_bvalid;
  logic        m_axi_bready;
  logic [3:0]  m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [3:0]  m_axi_rid;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic        m_axi_rvalid;
  logic        m_axi_rready;

  rie_top dut (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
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
    .m_sheet_tready (m_sheet_tready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready)
  );

  // Failure reporting, with a print limit for each group of checks named by
  // the first word of the message
  int    errors = 0;
  string first_failure = "";
  int    printed [string];

  function automatic void fail(string what);
    string group = what;
    for (int i = 0; i < what.len(); i++)
      if (what[i] == " " || what[i] == ":") begin
        group = what.substr(0, i - 1);
        break;
      end
    errors++;
    if (errors == 1)
      first_failure = what;
    if (!printed.exists(group))
      printed[group] = 0;
    printed[group]++;
    if (printed[group] <= PRINT_LIMIT)
      $display("BENCH FAIL %s (at %0.3f ns)", what, $realtime);
  endfunction

  // Case files
  string test_name = "";
  string case_dir = "";

  logic [95:0]  stream_mem [0:STREAM_MAX];
  logic [127:0] dram_mem   [0:DRAM_MAX];
  logic [95:0]  sheet_mem  [0:SHEET_MAX];
  logic [63:0]  meta_mem   [0:META_MAX];

  int stream_count;
  int dram_count;
  int sheet_count;
  int meta [0:META_MAX];

  function automatic logic [63:0] beat_data(int index);
    return stream_mem[index][63:0];
  endfunction

  function automatic logic [7:0] beat_keep(int index);
    return stream_mem[index][71:64];
  endfunction

  function automatic logic beat_last(int index);
    return stream_mem[index][72];
  endfunction

  function automatic logic beat_user(int index);
    return stream_mem[index][73];
  endfunction

  // A missing file leaves element 0 at all ones, and a short or malformed
  // file leaves an entry whose pad bits are set.
  task automatic load_cases();
    string root;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<case> given");
      return;
    end
    if (!$value$plusargs("cases=%s", root))
      root = "tests/cases";
    case_dir = {root, "/", test_name};

    foreach (stream_mem[i]) stream_mem[i] = '1;
    foreach (dram_mem[i]) dram_mem[i] = '1;
    foreach (sheet_mem[i]) sheet_mem[i] = '1;
    foreach (meta_mem[i]) meta_mem[i] = '1;

    $readmemh({case_dir, "/stream.hex"}, stream_mem);
    $readmemh({case_dir, "/dram.hex"}, dram_mem);
    $readmemh({case_dir, "/sheet.hex"}, sheet_mem);
    $readmemh({case_dir, "/meta.hex"}, meta_mem);

    stream_count = check_count("stream.hex", 128'(stream_mem[0]), STREAM_MAX);
    dram_count = check_count("dram.hex", dram_mem[0], DRAM_MAX);
    sheet_count = check_count("sheet.hex", 128'(sheet_mem[0]), SHEET_MAX);
    begin
      int count = check_count("meta.hex", 128'(meta_mem[0]), META_MAX);
      if (count < META_USED)
        fail($sformatf("meta.hex: %0d entries, at least %0d needed", count, META_USED));
      foreach (meta[i]) meta[i] = 0;
      for (int i = 1; i <= count; i++) begin
        if (meta_mem[i][63:32] != 32'd0)
          fail($sformatf("meta.hex: entry %0d missing or malformed", i));
        meta[i] = int'(meta_mem[i][31:0]);
      end
    end

    for (int i = 1; i <= stream_count; i++)
      if (stream_mem[i][95:74] != '0) begin
        fail($sformatf("stream.hex: entry %0d missing or malformed", i));
        break;
      end
    for (int i = 1; i <= sheet_count; i++)
      if (sheet_mem[i][95:73] != '0) begin
        fail($sformatf("sheet.hex: entry %0d missing or malformed", i));
        break;
      end
    for (int i = 1; i <= dram_count; i++)
      if (dram_mem[i][127:96] != '0 || dram_mem[i][66:64] != 3'd0) begin
        fail($sformatf("dram.hex: entry %0d missing, malformed or not 8-byte aligned", i));
        break;
      end
  endtask

  function automatic int check_count(string file, logic [127:0] value, int limit);
    if (value > 128'(limit)) begin
      fail($sformatf("%s: not found or entry count %0h unusable", file, value));
      return 0;
    end
    return int'(value);
  endfunction

  // Expected memory, status addresses and rotation jobs
  logic [63:0] expected_word [logic [31:0]];
  bit          status_address [logic [31:0]];
  bit          rotation_status [logic [31:0]];
  int          job_first_beat [int];
  int          job_last_beat [int];
  longint      job_pixels [int];
  int          job_total = 0;

  function automatic void parse_cases();
    int index = 1;

    for (int i = 1; i <= dram_count; i++) begin
      logic [31:0] addr = dram_mem[i][95:64];
      if (expected_word.exists(addr))
        fail($sformatf("dram.hex: address %08h listed twice", addr));
      expected_word[addr] = dram_mem[i][63:0];
    end

    while (index <= stream_count) begin
      int first = index;
      int beats = 0;
      bit closed = 1'b0;
      logic [63:0] head;

      if (!beat_user(index)) begin
        index++;
        continue;
      end

      while (index <= stream_count && beat_user(index) && !closed) begin
        closed = beat_last(index);
        beats++;
        index++;
      end
      if (!closed)
        continue;
      head = beat_data(first);

      // Tile packet and its band data
      if (head[7:0] == 8'd1 && beats == 4) begin
        logic [31:0] addr = beat_data(first + 2)[63:32];
        status_address[addr] = 1'b1;
        rotation_status[addr] = 1'b1;
        if (index <= stream_count && !beat_user(index)) begin
          int last = index;
          while (last < stream_count && !beat_last(last) && !beat_user(last + 1))
            last++;
          job_first_beat[index] = job_total;
          job_last_beat[last] = job_total;
          job_pixels[job_total] = (longint'(head[42:32]) + 1) * (longint'(head[59:48]) + 1);
          job_total++;
        end
      end

      // Merge packet of a valid length
      if (head[7:0] == 8'd2 && head[18:16] >= 3'd1 && head[18:16] <= 3'(MERGE_SOURCES) &&
          beats == 3 + 3 * int'(head[18:16]))
        status_address[beat_data(first + 2)[63:32]] = 1'b1;
    end
  endfunction

  // Run options from the case name and meta.hex
  int  seed = 1;
  int  stall_mode = STALL_RANDOM;
  int  wready_mode = STALL_RANDOM;
  int  sheet_ready_mode = STALL_RANDOM;
  bit  write_at_response = 1'b0;
  bit  w_hold_at_reset = 1'b0;
  bit  w_fill = 1'b0;
  int  fill_beats = 0;
  bit  stray_check = 1'b1;
  bit  figure_on = 1'b0;
  bit  error_range_on = 1'b0;
  logic [31:0] error_first = '0;
  logic [31:0] error_last = '0;
  int  reset_beat = 0;
  int  reset_kind = 0;
  int  reset_length = 0;
  int  restart_beat = 0;
  int  cycle_limit = DEFAULT_LIMIT;

  function automatic void set_options();
    int hash = 17;
    for (int i = 0; i < test_name.len(); i++)
      hash = hash * 31 + int'(test_name[i]);
    seed = hash;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", cycle_limit));

    if (test_name == "workload") begin
      stall_mode = STALL_NONE;
      wready_mode = STALL_NONE;
      sheet_ready_mode = STALL_NONE;
    end
    if (test_name == "wstall") begin
      wready_mode = STALL_LONG;
      sheet_ready_mode = STALL_LONG;
    end
    if (test_name == "multipass")
      write_at_response = 1'b1;
    if (test_name == "narrow" || test_name == "packbits" || test_name == "random")
      wready_mode = STALL_AFTER_VALID;
    if (test_name == "reset_core")
      w_hold_at_reset = 1'b1;

    // Beat numbers in meta.hex count from 0, stream entries from 1
    restart_beat = meta[1] + 1;
    stray_check = meta[2] == 0;
    figure_on = meta[4] != 0;
    error_first = 32'(meta[5]);
    error_last = 32'(meta[6]);
    error_range_on = meta[6] != 0 && error_last >= error_first;
    reset_beat = meta[7] + 1;
    reset_kind = meta[8];
    reset_length = meta[9];
    fill_beats = meta[10];
    w_fill = fill_beats != 0;
    if (w_fill && (fill_beats < 1 || fill_beats > stream_count))
      fail($sformatf("meta.hex: fill bound %0d outside the stream", fill_beats));
    w_hold = w_fill;
    if (reset_kind != 0 && (reset_kind > 2 || reset_length < 1 ||
                            reset_beat < 1 || reset_beat > stream_count))
      fail($sformatf("meta.hex: reset kind %0d, beat %0d, length %0d unusable",
                     reset_kind, meta[7], reset_length));
    if (reset_kind == 1 && (restart_beat < 1 || restart_beat > stream_count))
      fail($sformatf("meta.hex: restart beat %0d outside the stream", meta[1]));
  endfunction

  // Seeded stall patterns (xorshift32)
  typedef struct {
    int unsigned state;
    int          left;
    bit          level;
  } stall_t;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void stall_init(ref stall_t stall, input int salt);
    stall.state = int'(seed) * 32'h9e3779b1 + salt * 32'h85ebca6b + 1;
    if (stall.state == 0)
      stall.state = 1;
    stall.left = 0;
    stall.level = 1'b1;
  endfunction

  function automatic bit stall_draw(ref stall_t stall, input int mode);
    int unsigned value;
    if (mode == STALL_NONE)
      return 1'b1;
    value = next_random(stall.state);
    if (mode == STALL_RANDOM || mode == STALL_AFTER_VALID)
      return value[2:0] < 3'd6;
    if (stall.left == 0) begin
      stall.level = !stall.level;
      stall.left = stall.level ? 20 + int'(value % 200) : 200 + int'(value % 500);
    end
    stall.left--;
    return stall.level;
  endfunction

  stall_t sheet_stall;
  stall_t aw_stall;
  stall_t w_stall;
  stall_t ar_stall;
  stall_t b_stall;
  stall_t r_stall;
  stall_t delay_random;
  stall_t latency_random;

  // Run state shared by the processes below
  bit     running = 1'b0;
  bit     finished = 1'b0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  longint last_activity = 0;
  int     fabric_transfers = 0;
  int     seen_fabric_transfers = 0;
  int     band_accepted = 0;
  int     band_next = 1;
  bit     band_done = 1'b0;
  int     resets_applied = 0;
  bit     core_reset_window = 1'b0;
  int     core_reset_checks = 0;
  int     axi_errors;
  int     axi_aw_bursts;
  int     axi_w_beats;
  int     axi_ar_bursts;
  int     axi_open;
  int     axi_owed;
  int     axi_reset_cycles;
  bit     reset_armed = 1'b0;
  bit     w_hold = 1'b0;
  longint w_hold_end = -1;
  int     reset_owed_beats = 0;
  int     reset_filler_beats = 0;
  int     reset_data_beats = 0;
  int     last_band_beat = -1;
  real    last_band_ns = 0.0;
  real    last_sheet_ns = 0.0;
  real    last_write_ns = 0.0;
  real    last_read_ns = 0.0;
  logic [31:0] last_write_addr = '0;
  logic [31:0] last_read_addr = '0;
  longint window_start [int];
  longint window_cycles = 0;
  longint window_pixels = 0;
  int     windows_measured = 0;

  // Reset events
  localparam int RESET_CORE   = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BOTH   = 3;

  localparam int TRIGGER_BEAT          = 0;
  localparam int TRIGGER_W_OWED        = 1;
  localparam int TRIGGER_SHEET_WAITING = 2;
  localparam int TRIGGER_SHEET_TAKEN   = 3;
  localparam int TRIGGER_READ_TAKEN    = 4;

  // meta.hex entry 11 counts the events after the first, whose fields follow.
  // Two optional entries after the last event give the read latency, lowest
  // and highest in fabric cycles, that the slave applies from the release of
  // a read-triggered reset until the next reset is armed.
  localparam int EVENT_BASE   = 11;
  localparam int EVENT_FIELDS = 7;

  // A reset crosses to the other domain through a synchronizer. The ports of
  // that domain must show it from these edges after the assertion on.
  localparam int FOLLOW_CORE_EDGES   = 8;
  localparam int FOLLOW_FABRIC_EDGES = 4;

  // RVALID stays low this many fabric cycles into a core reset, so that reads
  // are still owed when the fabric side sees it
  localparam int R_HOLD_CYCLES = 20;

  int     events_total = 0;
  int     events_extra = 0;
  int     event_next = 0;
  int     event_kind = 0;
  int     event_beat = 0;
  int     event_length = 0;
  int     event_trigger = TRIGGER_BEAT;
  int     event_restart = 0;
  int     event_fire = 0;
  int     event_resume = 0;
  int     applied_kind = 0;
  int     applied_trigger = TRIGGER_BEAT;
  int     applied_resume = 0;
  int     applied_fire = 0;
  int     reads_owed_at_reset = 0;
  longint fabric_at_reset = 0;
  int     fabric_edges_in_reset = 0;
  int     core_edges_in_reset = 0;
  int     tready_low_edge = 0;
  bit     ar_waiting_before = 1'b0;
  bit     aw_waiting_before = 1'b0;
  int     late_addresses = 0;
  int     fabric_window_checks = 0;
  int     pass_reads = 0;
  int     read_latency_low = 0;
  int     read_latency_high = 0;
  bit     record_due = 1'b0;
  longint fabric_at_release = 0;
  int     early_reads = 0;
  string  event_notes [$];

  logic        sheet_ready_q = 1'b0;
  bit          sheet_hold = 1'b0;
  bit          r_hold = 1'b0;
  bit          sheet_leftover = 1'b0;
  int          sheet_leftovers = 0;
  int          sheet_lines_closed = 0;
  bit          sheet_last_taken = 1'b1;
  int          sheet_skipped = 0;
  int          leftover_mark = 0;
  bit          sheet_offered = 1'b0;
  bit          sheet_waited = 1'b0;
  logic [72:0] sheet_offered_beat;
  bit          sheet_withdrawn = 1'b0;
  logic [72:0] sheet_withdrawn_beat;
  int          sheet_withdrawals = 0;
  int          sheet_returned = 0;

  assign m_sheet_tready = sheet_ready_q && !sheet_hold;

  function automatic void load_reset_events();
    event_kind = reset_kind;
    event_beat = reset_beat;
    event_length = reset_length;
    event_restart = restart_beat;
    event_trigger = reset_kind == RESET_CORE && w_hold_at_reset ? TRIGGER_W_OWED : TRIGGER_BEAT;
    events_total = reset_kind != 0 ? 1 : 0;
    events_extra = meta[EVENT_BASE];
    if (events_extra < 0 || EVENT_BASE + 2 + EVENT_FIELDS * events_extra > META_MAX) begin
      fail($sformatf("meta.hex: %0d further reset events unusable", events_extra));
      events_extra = 0;
    end
    for (int e = 0; e < events_extra; e++) begin
      int base = EVENT_BASE + 1 + EVENT_FIELDS * e;
      if (meta[base] >= stream_count || meta[base + 1] < RESET_CORE ||
          meta[base + 1] > RESET_BOTH || meta[base + 2] < 1 || meta[base + 3] > TRIGGER_READ_TAKEN ||
          meta[base + 4] >= stream_count || meta[base + 6] > sheet_count)
        fail($sformatf("meta.hex: reset event %0d unusable", e + 1));
    end
    events_total += events_extra;
    read_latency_low = meta[EVENT_BASE + 1 + EVENT_FIELDS * events_extra];
    read_latency_high = meta[EVENT_BASE + 2 + EVENT_FIELDS * events_extra];
    if (read_latency_low < 0 || read_latency_high < read_latency_low)
      fail($sformatf("meta.hex: read latency %0d to %0d unusable", read_latency_low,
                     read_latency_high));
    if (reset_kind == 0)
      void'(next_reset_event());
  endfunction

  function automatic bit next_reset_event();
    int base = EVENT_BASE + 1 + EVENT_FIELDS * event_next;
    if (event_next >= events_extra) begin
      event_kind = 0;
      return 1'b0;
    end
    event_beat = meta[base] + 1;
    event_kind = meta[base + 1];
    event_length = meta[base + 2];
    event_trigger = meta[base + 3];
    event_restart = meta[base + 4] + 1;
    event_fire = meta[base + 5];
    event_resume = meta[base + 6];
    event_next++;
    return 1'b1;
  endfunction

  function automatic bit in_merge(int trigger);
    return trigger == TRIGGER_SHEET_WAITING || trigger == TRIGGER_SHEET_TAKEN ||
           trigger == TRIGGER_READ_TAKEN;
  endfunction

  function automatic string trigger_name(int trigger, int fire);
    if (trigger == TRIGGER_SHEET_WAITING)
      return "sheet beat waiting";
    if (trigger == TRIGGER_SHEET_TAKEN)
      return "sheet beat just taken";
    if (trigger == TRIGGER_READ_TAKEN)
      return $sformatf("read address %0d of the pass just taken", fire);
    return "sheet beat not held";
  endfunction

  function automatic string kind_name(int kind);
    if (kind == RESET_CORE)
      return "core reset";
    if (kind == RESET_FABRIC)
      return "fabric reset";
    return "core and fabric resets";
  endfunction

  // Called at the assertion. A sheet beat that waits at the reset keeps
  // waiting, because the sink holds m_sheet_tready low until the release.
  function automatic void reset_asserted();
    applied_kind = event_kind;
    applied_trigger = event_trigger;
    applied_resume = event_resume;
    applied_fire = event_fire;
    reads_owed_at_reset = r_queue.size();
    fabric_at_reset = fabric_cycle;
    fabric_edges_in_reset = 0;
    core_edges_in_reset = 0;
    tready_low_edge = 0;
    ar_waiting_before = m_axi_arvalid;
    aw_waiting_before = m_axi_awvalid;
    late_addresses = 0;
    if (!in_merge(event_trigger))
      return;
    sheet_hold = event_trigger == TRIGGER_SHEET_WAITING;
    if (event_kind == RESET_CORE) begin
      r_hold = 1'b1;
      sheet_skipped += event_resume - sheet_received;
      sheet_received = event_resume;
    end else begin
      sheet_leftover = 1'b1;
    end
  endfunction

  function automatic void reset_released();
    sheet_hold = 1'b0;
    leftover_mark = band_accepted;
    event_notes.push_back($sformatf("%s after band beat %0d: %0d read beats owed at the assertion, %0s",
                                    kind_name(applied_kind), last_band_beat, reads_owed_at_reset,
                                    trigger_name(applied_trigger, applied_fire)));
    if (applied_kind == RESET_FABRIC) begin
      event_notes.push_back($sformatf("fabric reset: s_band_tready low from core edge %0d after the assertion",
                                      tready_low_edge));
      record_due = 1'b1;
      fabric_at_release = fabric_cycle;
      early_reads = 0;
    end
  endfunction

  // Core reset during a merge pass: every read answered and nothing open
  // before the band input opens again
  function automatic void check_event_recovery();
    r_hold = 1'b0;
    if (!in_merge(applied_trigger))
      return;
    if (reads_owed_at_reset == 0)
      fail("core reset: no read beat owed when the reset was asserted");
    if (axi_open != 0 || b_queue.size() != 0 || r_queue.size() != 0)
      fail($sformatf("core reset: s_band_tready rose with %0d write bursts open, %0d write and %0d read responses owed",
                     axi_open, b_queue.size(), r_queue.size()));
    event_notes.push_back($sformatf("core reset recovery: s_band_tready rose %0d fabric cycles after the assertion, reads answered, %0d new addresses after the reset",
                                    fabric_cycle - fabric_at_reset, late_addresses));
  endfunction

  // A reset triggered in a merge pass must fire inside it
  always @(posedge clk_core) begin
    if (running && reset_armed && in_merge(event_trigger) &&
        sheet_received >= event_resume) begin
      fail("reset: the merge pass ended before the reset was due");
      reset_armed = 1'b0;
    end
  end

  // Fabric reset alone: s_band_tready low once the core side has seen it
  always @(posedge clk_core) begin
    if (running && !finished && !rst_fabric_n && rst_core_n) begin
      core_edges_in_reset++;
      if (!s_band_tready && tready_low_edge == 0)
        tready_low_edge = core_edges_in_reset;
      if (core_edges_in_reset >= FOLLOW_CORE_EDGES) begin
        fabric_window_checks++;
        if (s_band_tready)
          fail($sformatf("fabric reset: s_band_tready high %0d core edges after the assertion",
                         core_edges_in_reset));
      end
    end
  end

  // Sheet beats of a pass aborted by a fabric reset may still leave until the
  // next packet is taken, and are not compared. The last of them must close
  // the cut line with m_sheet_tlast.
  always @(posedge clk_core) begin
    if (sheet_leftover && rst_fabric_n && band_accepted > leftover_mark) begin
      sheet_leftover = 1'b0;
      if (sheet_last_taken)
        sheet_lines_closed++;
      else
        fail("sheet: the line cut by a fabric reset ended without m_sheet_tlast");
      sheet_skipped += applied_resume - sheet_received;
      sheet_received = applied_resume;
    end
  end

  // A sheet beat still waiting from the last edge. A beat that is new at an
  // edge has just left the beat assembly, which then holds few bytes.
  always @(posedge clk_core)
    sheet_waited <= m_sheet_tvalid && !m_sheet_tready;

  // A withdrawn sheet beat must come back unchanged
  always @(posedge clk_core) begin
    if (running && !finished) begin
      if (!rst_core_n) begin
        sheet_withdrawn = 1'b0;
      end else if (m_sheet_tvalid && sheet_withdrawn) begin
        sheet_withdrawn = 1'b0;
        if ({m_sheet_tlast, m_sheet_tkeep, m_sheet_tdata} != sheet_withdrawn_beat)
          fail($sformatf("sheet: withdrawn beat offered again changed (data %016h keep %02h last %b, was %016h keep %02h last %b)",
                         m_sheet_tdata, m_sheet_tkeep, m_sheet_tlast, sheet_withdrawn_beat[63:0],
                         sheet_withdrawn_beat[71:64], sheet_withdrawn_beat[72]));
        else
          sheet_returned++;
      end else if (!m_sheet_tvalid && sheet_offered) begin
        sheet_withdrawn = 1'b1;
        sheet_withdrawn_beat = sheet_offered_beat;
        sheet_withdrawals++;
      end
      sheet_offered = rst_core_n && m_sheet_tvalid && !m_sheet_tready;
      sheet_offered_beat = {m_sheet_tlast, m_sheet_tkeep, m_sheet_tdata};
    end
  end

  // Core reset alone: RVALID held for a while, and no new address once the
  // fabric side has seen the reset
  always @(posedge clk_fabric) begin
    if (running && core_reset_window && rst_fabric_n) begin
      fabric_edges_in_reset++;
      if (r_hold && fabric_edges_in_reset >= R_HOLD_CYCLES)
        r_hold <= #(HOLD_NS) 1'b0;
      if (fabric_edges_in_reset > FOLLOW_FABRIC_EDGES) begin
        if (m_axi_arvalid && !ar_waiting_before) begin
          late_addresses++;
          fail($sformatf("core reset: new read address %08h presented %0d fabric edges after the assertion",
                         m_axi_araddr, fabric_edges_in_reset));
        end
        if (m_axi_awvalid && !aw_waiting_before) begin
          late_addresses++;
          fail($sformatf("core reset: new write address %08h presented %0d fabric edges after the assertion",
                         m_axi_awaddr, fabric_edges_in_reset));
        end
      end
      ar_waiting_before = m_axi_arvalid && !m_axi_arready;
      aw_waiting_before = m_axi_awvalid && !m_axi_awready;
    end
  end

  function automatic void report_reset_events();
    foreach (event_notes[i])
      $display("CHECK reset event: %s", event_notes[i]);
    if (events_extra != 0)
      $display("CHECK reset sheet: %0d beats of reset passes skipped, %0d left over after a fabric reset, %0d cut lines closed by m_sheet_tlast, %0d withdrawn, %0d offered again unchanged; %0d core cycles checked for s_band_tready low in a fabric reset",
               sheet_skipped, sheet_leftovers, sheet_lines_closed, sheet_withdrawals, sheet_returned,
               fabric_window_checks);
  endfunction

  // Reset and band input
  initial begin : band_driver
    bit pending_reset;
    bit release_pending;
    bit reset_now;

    load_cases();
    if (errors == 0) begin
      parse_cases();
      set_options();
      stall_init(aw_stall, 1);
      stall_init(w_stall, 2);
      stall_init(ar_stall, 3);
      stall_init(b_stall, 4);
      stall_init(r_stall, 5);
      stall_init(delay_random, 6);
      stall_init(sheet_stall, 7);
      stall_init(latency_random, 8);
      load_reset_events();
    end
    if (errors != 0) begin
      finish_run();
    end else begin
      $display("BENCH case %s: %0d stream beats, %0d DRAM words, %0d sheet beats, %0d status records, seed %0d",
               case_dir, stream_count, dram_count, sheet_count, meta[3], seed);

      // Start-up reset, released in the core domain last
      #(0.5);
      rst_core_n = 1'b0;
      rst_fabric_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_core);
      @(posedge clk_fabric);
      #(HOLD_NS);
      rst_fabric_n = 1'b1;
      repeat (3) @(posedge clk_core);
      #(HOLD_NS);
      rst_core_n = 1'b1;
      running = 1'b1;

      pending_reset = event_kind != 0;
      release_pending = 1'b0;
      while (band_next <= stream_count) begin
        automatic int index = band_next;
        if (!release_pending)
          #(HOLD_NS);
        release_pending = 1'b0;
        s_band_tdata = beat_data(index);
        s_band_tkeep = beat_keep(index);
        s_band_tlast = beat_last(index);
        s_band_tuser = beat_user(index);
        s_band_tvalid = 1'b1;

        do @(posedge clk_core); while (!s_band_tready && !reset_due());
        reset_now = 1'b0;
        if (s_band_tready) begin
          band_accepted++;
          last_activity = core_cycle;
          last_band_ns = $realtime;
          last_band_beat = index - 1;
          note_band_beat(index);
          band_next = index + 1;

          // With the W hold, the reset waits until a W beat is stuck at
          // the pins and more are owed
          if (pending_reset && index == event_beat) begin
            if (event_trigger == TRIGGER_W_OWED) begin
              reset_armed = 1'b1;
              w_hold = 1'b1;
            end else if (in_merge(event_trigger)) begin
              reset_armed = 1'b1;
              pass_reads = 0;
            end else begin
              reset_now = 1'b1;
            end
          end
        end
        if (reset_due())
          reset_now = 1'b1;

        if (reset_now) begin
          pending_reset = 1'b0;
          reset_armed = 1'b0;
          resets_applied++;
          #(HOLD_NS);
          s_band_tvalid = 1'b0;
          reset_asserted();
          if (event_kind != RESET_FABRIC) begin
            rst_core_n = 1'b0;
            core_reset_window = 1'b1;
            if (event_trigger == TRIGGER_W_OWED)
              reset_owed_beats = axi_owed;
            band_next = event_restart;
          end
          if (event_kind != RESET_CORE) begin
            rst_fabric_n = 1'b0;
            w_hold = 1'b0;
          end
          $display("BENCH %0s asserted after beat %0d for %0d core cycles, %0d W beats owed on %0d bursts, %0d read beats owed, m_sheet_tvalid %b",
                   kind_name(event_kind), last_band_beat, event_length, axi_owed, axi_open,
                   r_queue.size(), m_sheet_tvalid);
          repeat (event_length) @(posedge clk_core);
          #(HOLD_NS);
          rst_core_n = 1'b1;
          rst_fabric_n = 1'b1;
          release_pending = 1'b1;
          if (w_hold)
            w_hold_end = fabric_cycle + longint'(W_HOLD_AFTER_RESET);
          reset_released();
          pending_reset = next_reset_event();
        end
      end
      if (!release_pending)
        #(HOLD_NS);
      s_band_tvalid = 1'b0;
      band_done = 1'b1;
    end
  end

  // Owed beats and a beat waiting at the pins, or in a merge pass with reads
  // outstanding, a sheet beat that has just been loaded and waits, or one just
  // taken, or a given number of read addresses taken
  function automatic bit reset_due();
    if (event_trigger == TRIGGER_READ_TAKEN)
      return read_trigger_met();
    if (event_trigger == TRIGGER_SHEET_WAITING)
      return reset_armed && sheet_received >= event_fire && m_sheet_tvalid && !m_sheet_tready &&
             !sheet_waited && r_queue.size() != 0;
    if (event_trigger == TRIGGER_SHEET_TAKEN)
      return reset_armed && sheet_received >= event_fire && m_sheet_tvalid && m_sheet_tready &&
             r_queue.size() != 0;
    return reset_armed && axi_owed >= 2 && m_axi_wvalid;
  endfunction

  // Row-data windows of the rotation jobs
  function automatic void note_band_beat(int index);
    if (job_first_beat.exists(index))
      window_start[job_first_beat[index]] = core_cycle;
    if (job_last_beat.exists(index) && window_start.exists(job_last_beat[index])) begin
      int job = job_last_beat[index];
      window_cycles += core_cycle - window_start[job] + 1;
      window_pixels += job_pixels[job];
      windows_measured++;
      window_start.delete(job);
    end
  endfunction

  // Core reset: no input taken and no sheet beat offered until the block is ready
  always @(posedge clk_core) begin
    if (core_reset_window) begin
      core_reset_checks++;
      if (!rst_core_n && s_band_tready)
        fail("core reset: s_band_tready high while rst_core_n is low");
      if (m_sheet_tvalid)
        fail($sformatf("core reset: m_sheet_tvalid high before s_band_tready rose (rst_core_n %b)",
                       rst_core_n));
      if (rst_core_n && s_band_tready) begin
        core_reset_window = 1'b0;
        if (w_hold_at_reset && applied_kind == RESET_CORE && applied_trigger == TRIGGER_W_OWED)
          check_core_recovery();
        else
          check_event_recovery();
      end
    end
  end

  // Write buffer fill: with WREADY low from the start, the block must take
  // the stream up to the bound from meta.hex before it refuses a beat for good
  int  fill_refused = 0;
  int  fill_taken = -1;

  always @(posedge clk_core) begin
    if (running && w_fill && w_hold) begin
      if (s_band_tvalid && !s_band_tready)
        fill_refused++;
      else
        fill_refused = 0;
      if (fill_refused >= FILL_SETTLE) begin
        fill_taken = band_accepted;
        if (fill_taken < fill_beats)
          fail($sformatf("fill: band input stalled after %0d beats with WREADY low, at least %0d expected",
                         fill_taken, fill_beats));
        w_hold = 1'b0;
      end
    end
  end

  // Sheet output
  int          sheet_received = 0;
  int          sheet_mismatches = 0;
  bit          sheet_wait = 1'b0;
  logic [72:0] sheet_held;

  always @(posedge clk_core) begin
    core_cycle++;
    if (running && !finished) begin
      if (!rst_core_n) begin
        sheet_wait = 1'b0;
      end else if (m_sheet_tvalid) begin
        if (sheet_wait && {m_sheet_tlast, m_sheet_tkeep, m_sheet_tdata} != sheet_held)
          fail($sformatf("sheet: payload changed while waiting for tready (data %016h, was %016h)",
                         m_sheet_tdata, sheet_held[63:0]));
        sheet_held = {m_sheet_tlast, m_sheet_tkeep, m_sheet_tdata};
        sheet_wait = !m_sheet_tready;
        if (m_sheet_tready)
          check_sheet_beat();
      end else if (sheet_wait) begin
        fail("sheet: m_sheet_tvalid dropped before m_sheet_tready");
        sheet_wait = 1'b0;
      end
      sheet_ready_q <= #(HOLD_NS) stall_draw(sheet_stall, sheet_ready_mode);
    end
  end

  function automatic void check_sheet_beat();
    logic [63:0] mask;
    logic [95:0] entry;
    last_activity = core_cycle;
    last_sheet_ns = $realtime;
    sheet_last_taken = m_sheet_tlast;
    if (sheet_leftover) begin
      sheet_leftovers++;
      return;
    end
    sheet_received++;
    if (sheet_received > sheet_count) begin
      sheet_mismatches++;
      fail($sformatf("sheet beat %0d: unexpected, only %0d expected (data %016h keep %02h last %b)",
                     sheet_received - 1, sheet_count, m_sheet_tdata, m_sheet_tkeep, m_sheet_tlast));
      return;
    end
    entry = sheet_mem[sheet_received];
    for (int i = 0; i < 8; i++)
      mask[8 * i +: 8] = {8{entry[64 + i]}};
    if (m_sheet_tkeep != entry[71:64] || m_sheet_tlast != entry[72] ||
        (m_sheet_tdata & mask) != (entry[63:0] & mask)) begin
      sheet_mismatches++;
      fail($sformatf("sheet beat %0d of %0d: expected data %016h keep %02h last %b, seen data %016h keep %02h last %b",
                     sheet_received - 1, sheet_count, entry[63:0], entry[71:64], entry[72],
                     m_sheet_tdata, m_sheet_tkeep, m_sheet_tlast));
    end
  endfunction

  // DRAM model on clk_fabric
  typedef struct packed {
    logic [31:0] addr;
    logic [7:0]  len;
    logic [3:0]  id;
  } address_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  strb;
  } beat_t;

  typedef struct packed {
    logic [3:0]       id;
    logic [1:0]       resp;
    longint           due;
    int               beats;
    logic [3:0][31:0] addr;
    logic [3:0][63:0] data;
    logic [3:0][7:0]  strb;
  } response_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [63:0] data;
    logic [1:0]  resp;
    logic        last;
    longint      due;
  } read_beat_t;

  logic [63:0] memory [logic [31:0]];
  bit          written [logic [31:0]];

  address_t   aw_queue[$];
  beat_t      w_queue[$];
  response_t  b_queue[$];
  read_beat_t r_queue[$];
  response_t  burst;
  int         burst_beat = 0;

  int  writes_applied = 0;
  int  writes_refused = 0;
  int  stray_writes = 0;
  int  status_written = 0;
  int  read_beats = 0;
  int  write_bursts = 0;
  bit  dram_idle = 1'b1;
  int  fabric_cycles_run = 0;
  int  wready_low_cycles = 0;
  int  wready_low_run = 0;
  int  wready_low_longest = 0;
  int  aw_accepted = 0;
  int  b_answered = 0;
  int  status_ordered = 0;
  bit  aw_waiting = 1'b0;

  logic awready_q = 1'b0;
  logic wready_q = 1'b0;
  logic arready_q = 1'b0;
  logic bvalid_q = 1'b0;
  logic rvalid_q = 1'b0;
  logic [3:0]  bid_q = '0;
  logic [1:0]  bresp_q = '0;
  read_beat_t  r_q = '0;

  // The slave drops its valid and ready at once when the fabric reset is
  // asserted, as a real interconnect in the same reset domain would.
  assign m_axi_awready = awready_q && rst_fabric_n;
  assign m_axi_wready  = wready_q && rst_fabric_n;
  assign m_axi_arready = arready_q && rst_fabric_n;
  assign m_axi_bvalid  = bvalid_q && rst_fabric_n;
  assign m_axi_bid     = bid_q;
  assign m_axi_bresp   = bresp_q;
  assign m_axi_rvalid  = rvalid_q && rst_fabric_n;
  assign m_axi_rid     = r_q.id;
  assign m_axi_rdata   = r_q.data;
  assign m_axi_rresp   = r_q.resp;
  assign m_axi_rlast   = r_q.last;

  function automatic bit read_trigger_met();
    return reset_armed && event_trigger == TRIGGER_READ_TAKEN && pass_reads >= event_fire;
  endfunction

  function automatic bit in_error_range(logic [31:0] addr);
    return error_range_on && addr >= error_first && addr <= error_last;
  endfunction

  function automatic void apply_write(logic [31:0] addr, logic [63:0] data, logic [7:0] strb);
    logic [63:0] word;
    if (strb == 8'd0)
      return;
    if (status_address.exists(addr))
      status_written++;
    if (in_error_range(addr)) begin
      writes_refused++;
      return;
    end
    if (!expected_word.exists(addr)) begin
      stray_writes++;
      if (stray_check)
        fail($sformatf("stray write: address %08h data %016h strobes %02h is not in dram.hex",
                       addr, data, strb));
    end
    word = memory.exists(addr) ? memory[addr] : 64'd0;
    for (int i = 0; i < 8; i++)
      if (strb[i])
        word[8 * i +: 8] = data[8 * i +: 8];
    memory[addr] = word;
    written[addr] = 1'b1;
    writes_applied++;
  endfunction

  task automatic clear_slave();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    r_queue.delete();
    burst_beat = 0;
    aw_accepted = 0;
    b_answered = 0;
    aw_waiting = 1'b0;
    awready_q <= #(HOLD_NS) 1'b0;
    wready_q <= #(HOLD_NS) 1'b0;
    arready_q <= #(HOLD_NS) 1'b0;
    bvalid_q <= #(HOLD_NS) 1'b0;
    rvalid_q <= #(HOLD_NS) 1'b0;
  endtask

  always @(posedge clk_fabric) begin
    fabric_cycle++;
    if (!rst_fabric_n) begin
      clear_slave();
    end else if (running) begin
      fabric_cycles_run++;
      if (!m_axi_wready) begin
        wready_low_cycles++;
        wready_low_run++;
        if (wready_low_run > wready_low_longest)
          wready_low_longest = wready_low_run;
      end else begin
        wready_low_run = 0;
      end

      if (w_hold && w_hold_end >= 0 && fabric_cycle >= w_hold_end)
        w_hold = 1'b0;

      // A status record reports the responses of its job, so its address
      // comes only after every earlier write has been answered
      if (m_axi_awvalid && !aw_waiting && status_address.exists(m_axi_awaddr)) begin
        if (aw_accepted != b_answered)
          fail($sformatf("status: record at %08h presented with %0d write responses outstanding",
                         m_axi_awaddr, aw_accepted - b_answered));
        else
          status_ordered++;
      end
      aw_waiting = m_axi_awvalid && !m_axi_awready;

      // Write response, applied to memory here in the multipass run
      if (m_axi_bvalid && m_axi_bready) begin
        automatic response_t done = b_queue.pop_front();
        b_answered++;
        fabric_transfers++;
        if (write_at_response)
          for (int i = 0; i < done.beats; i++)
            apply_write(done.addr[i], done.data[i], done.strb[i]);
      end

      if (m_axi_awvalid && m_axi_awready) begin
        aw_queue.push_back('{addr: m_axi_awaddr, len: m_axi_awlen, id: m_axi_awid});
        aw_accepted++;
        fabric_transfers++;
        last_write_ns = $realtime;
        last_write_addr = m_axi_awaddr;
      end

      // Data beats may arrive ahead of their address
      if (m_axi_wvalid && m_axi_wready) begin
        w_queue.push_back('{data: m_axi_wdata, strb: m_axi_wstrb});
        fabric_transfers++;
        if (core_reset_window) begin
          if (m_axi_wstrb == 8'd0)
            reset_filler_beats++;
          else
            reset_data_beats++;
        end
      end

      // No read address from a fabric release until the aborted job's failed
      // record, its last write. A case must place every fabric reset inside a
      // job, or the window stays open into the next one.
      if (m_axi_arvalid && m_axi_arready && record_due) begin
        early_reads++;
        fail($sformatf("fabric reset: read address %08h (ARID %0d, ARLEN %0d) taken %0d fabric cycles after the release, before the failed status record",
                       m_axi_araddr, m_axi_arid, m_axi_arlen, fabric_cycle - fabric_at_release));
      end
      if (m_axi_awvalid && m_axi_awready && record_due && status_address.exists(m_axi_awaddr)) begin
        record_due = 1'b0;
        event_notes.push_back($sformatf("fabric reset: status record address %08h taken %0d fabric cycles after the release, %0d read addresses before it",
                                        m_axi_awaddr, fabric_cycle - fabric_at_release, early_reads));
      end

      // Reads see memory as it is when the address is taken. After a
      // read-triggered reset they may be answered late until the next one is
      // armed.
      if (m_axi_arvalid && m_axi_arready) begin
        automatic longint due = fabric_cycle;
        if (read_latency_high != 0 && applied_trigger == TRIGGER_READ_TAKEN && !reset_armed) begin
          automatic int unsigned value = next_random(latency_random.state);
          due += longint'(read_latency_low) +
                 longint'(value % 32'(read_latency_high - read_latency_low + 1));
        end
        for (int i = 0; i <= int'(m_axi_arlen); i++) begin
          automatic logic [31:0] addr = m_axi_araddr + 32'(8 * i);
          read_beat_t beat;
          beat.id = m_axi_arid;
          beat.data = memory.exists(addr) ? memory[addr] : 64'd0;
          beat.resp = in_error_range(addr) ? RESP_SLVERR : RESP_OKAY;
          beat.last = i == int'(m_axi_arlen);
          beat.due = due;
          r_queue.push_back(beat);
        end
        pass_reads++;
        fabric_transfers++;
        last_read_ns = $realtime;
        last_read_addr = m_axi_araddr;
      end

      if (m_axi_rvalid && m_axi_rready) begin
        void'(r_queue.pop_front());
        read_beats++;
        fabric_transfers++;
      end

      // One data beat joins its address each cycle
      if (aw_queue.size() != 0 && w_queue.size() != 0) begin
        automatic address_t head = aw_queue[0];
        automatic beat_t beat = w_queue.pop_front();
        automatic logic [31:0] addr = head.addr + 32'(8 * burst_beat);
        if (burst_beat == 0) begin
          burst = '0;
          burst.id = head.id;
          burst.resp = RESP_OKAY;
        end
        if (in_error_range(addr))
          burst.resp = RESP_SLVERR;
        if (burst_beat < 4) begin
          burst.addr[burst_beat] = addr;
          burst.data[burst_beat] = beat.data;
          burst.strb[burst_beat] = beat.strb;
          burst.beats = burst_beat + 1;
        end
        if (!write_at_response)
          apply_write(addr, beat.data, beat.strb);
        if (burst_beat >= int'(head.len)) begin
          automatic int unsigned value = next_random(delay_random.state);
          if (write_at_response)
            burst.due = fabric_cycle + 8 + longint'(int'(value % 32'd48));
          else if (stall_mode == STALL_NONE)
            burst.due = fabric_cycle;
          else
            burst.due = fabric_cycle + longint'(int'(value % 32'd4));
          b_queue.push_back(burst);
          void'(aw_queue.pop_front());
          write_bursts++;
          burst_beat = 0;
        end else begin
          burst_beat++;
        end
      end

      // Next outputs, driven after the hold delay
      begin
        automatic logic       bvalid_next = bvalid_q && !m_axi_bready;
        automatic logic       rvalid_next = rvalid_q && !m_axi_rready;
        automatic logic [3:0] bid_next = bid_q;
        automatic logic [1:0] bresp_next = bresp_q;
        automatic read_beat_t r_next = r_q;

        if (!bvalid_next) begin
          bvalid_next = b_queue.size() != 0 && b_queue[0].due <= fabric_cycle &&
                        stall_draw(b_stall, stall_mode);
          if (bvalid_next) begin
            bid_next = b_queue[0].id;
            bresp_next = b_queue[0].resp;
          end
        end
        if (!rvalid_next) begin
          rvalid_next = r_queue.size() != 0 && r_queue[0].due <= fabric_cycle && !r_hold &&
                        stall_draw(r_stall, stall_mode);
          if (rvalid_next)
            r_next = r_queue[0];
        end

        bvalid_q <= #(HOLD_NS) bvalid_next;
        bid_q <= #(HOLD_NS) bid_next;
        bresp_q <= #(HOLD_NS) bresp_next;
        rvalid_q <= #(HOLD_NS) rvalid_next;
        r_q <= #(HOLD_NS) r_next;
        awready_q <= #(HOLD_NS) aw_queue.size() < 4 && stall_draw(aw_stall, stall_mode);
        // In the after-valid pattern WREADY only answers a WVALID seen at
        // this edge, as a slave that waits for the data would
        wready_q <= #(HOLD_NS) w_queue.size() < 8 && !w_hold &&
                    (wready_mode != STALL_AFTER_VALID || m_axi_wvalid) &&
                    stall_draw(w_stall, wready_mode);
        // ARREADY stays low once the reads that arm a reset have been taken,
        // so that the reset on the next core edge follows the last of them
        arready_q <= #(HOLD_NS) r_queue.size() < 16 && !read_trigger_met() &&
                     stall_draw(ar_stall, stall_mode);
      end
    end

    dram_idle = aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0 &&
                r_queue.size() == 0 && !m_axi_awvalid && !m_axi_wvalid && !m_axi_arvalid &&
                axi_open == 0;
  end

  // Core reset recovery, judged when s_band_tready rises again. WREADY was
  // low from before the reset, so only the beat at the pins can carry data
  // and every other owed beat must come with WSTRB 0.
  function automatic void check_core_recovery();
    if (reset_owed_beats < 2)
      fail($sformatf("core reset: only %0d W beats owed when the reset was asserted", reset_owed_beats));
    if (axi_open != 0 || b_queue.size() != 0 || r_queue.size() != 0)
      fail($sformatf("core reset: s_band_tready rose with %0d write bursts open, %0d write and %0d read responses owed",
                     axi_open, b_queue.size(), r_queue.size()));
    if (reset_data_beats > 1)
      fail($sformatf("core reset: %0d W beats with strobes set after the reset, at most the beat at the pins may carry data",
                     reset_data_beats));
  endfunction

  // AXI4 protocol checks
  rie_tb_axi_monitor u_axi_monitor (
    .clk          (clk_fabric),
    .rst_n        (rst_fabric_n),
    .enable       (running),
    .awid         (m_axi_awid),
    .awaddr       (m_axi_awaddr),
    .awlen        (m_axi_awlen),
    .awsize       (m_axi_awsize),
    .awburst      (m_axi_awburst),
    .awvalid      (m_axi_awvalid),
    .awready      (m_axi_awready),
    .wdata        (m_axi_wdata),
    .wstrb        (m_axi_wstrb),
    .wlast        (m_axi_wlast),
    .wvalid       (m_axi_wvalid),
    .wready       (m_axi_wready),
    .bready       (m_axi_bready),
    .arid         (m_axi_arid),
    .araddr       (m_axi_araddr),
    .arlen        (m_axi_arlen),
    .arsize       (m_axi_arsize),
    .arburst      (m_axi_arburst),
    .arvalid      (m_axi_arvalid),
    .arready      (m_axi_arready),
    .rready       (m_axi_rready),
    .errors       (axi_errors),
    .aw_bursts    (axi_aw_bursts),
    .w_beats      (axi_w_beats),
    .ar_bursts    (axi_ar_bursts),
    .open_bursts  (axi_open),
    .owed_beats   (axi_owed),
    .reset_cycles (axi_reset_cycles)
  );

  // End of run and watchdog
  int quiet = 0;

  always @(posedge clk_core) begin
    if (running && !finished) begin
      if (fabric_transfers != seen_fabric_transfers) begin
        seen_fabric_transfers = fabric_transfers;
        last_activity = core_cycle;
      end

      if (band_done && sheet_received >= sheet_count && status_written >= meta[3] &&
          dram_idle && !m_sheet_tvalid)
        quiet++;
      else
        quiet = 0;

      if (quiet >= DRAIN_CYCLES) begin
        finish_run();
      end else if (core_cycle - last_activity >= longint'(IDLE_LIMIT)) begin
        fail($sformatf("watchdog: no transfer on any port for %0d core cycles (%0d of %0d beats in, %0d of %0d sheet beats, %0d of %0d status records, %0d bursts open)",
                       IDLE_LIMIT, band_accepted, stream_count, sheet_received, sheet_count,
                       status_written, meta[3], axi_open));
        $display("BENCH last band beat %0d at %0.3f ns, sheet beats %0d (last at %0.3f ns), last AW %08h at %0.3f ns, last AR %08h at %0.3f ns",
                 last_band_beat, last_band_ns, sheet_received, last_sheet_ns,
                 last_write_addr, last_write_ns, last_read_addr, last_read_ns);
        $display("BENCH now s_band_tready %b m_sheet_tvalid %b awvalid %b wvalid %b arvalid %b bready %b rready %b",
                 s_band_tready, m_sheet_tvalid, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid,
                 m_axi_bready, m_axi_rready);
        finish_run();
      end else if (core_cycle >= longint'(cycle_limit)) begin
        fail($sformatf("watchdog: run exceeds %0d core cycles", cycle_limit));
        finish_run();
      end else if (errors + axi_errors >= STOP_ERRORS) begin
        $display("BENCH run stopped after %0d failures, the end-of-run checks below are incomplete",
                 errors + axi_errors);
        finish_run();
      end
    end
  end

  // Final checks and verdict
  task automatic finish_run();
    int mismatches = 0;
    int unwritten = 0;
    int status_records = 0;
    int read_bound_records = 0;
    int read_bound_max = 0;
    real figure = 0.0;

    finished = 1'b1;
    if (stream_count != 0 || dram_count != 0 || sheet_count != 0) begin
      if (!band_done)
        fail($sformatf("stream: %0d beats accepted, beat %0d (counted from 0) of %0d not taken",
                       band_accepted, band_next - 1, stream_count));
      if (sheet_received != sheet_count)
        fail($sformatf("sheet: %0d beats received, %0d expected", sheet_received, sheet_count));

      // Every listed word, rotation status records with the read bound masked
      foreach (expected_word[addr]) begin
        logic [63:0] seen = memory.exists(addr) ? memory[addr] : 64'd0;
        logic [63:0] want = expected_word[addr];
        logic [63:0] mask = '1;
        if (rotation_status.exists(addr)) begin
          status_records++;
          mask[26:24] = 3'd0;
          if (written.exists(addr) && !seen[20]) begin
            read_bound_records++;
            if (int'(seen[26:24]) > read_bound_max)
              read_bound_max = int'(seen[26:24]);
          end
          if (written.exists(addr) && (seen[26:24] < 3'd1 || seen[26:24] > 3'd4)) begin
            if (!(want[20] && seen[26:24] == 3'd0)) begin
              mismatches++;
              fail($sformatf("dram %08h: rotation status read bound %0d, expected 1 to 4 (record %016h)",
                             addr, seen[26:24], seen));
            end
          end
        end
        if (!written.exists(addr)) begin
          unwritten++;
          fail($sformatf("dram %08h: never written, expected %016h", addr, want));
        end else if ((seen & mask) != (want & mask)) begin
          mismatches++;
          fail($sformatf("dram %08h: expected %016h, seen %016h", addr, want, seen));
        end
      end

      if (status_written != meta[3])
        fail($sformatf("status: %0d records written, %0d expected", status_written, meta[3]));
      if (axi_open != 0)
        fail($sformatf("axi: %0d write bursts without all their W beats", axi_open));
      if (reset_kind != 0 && resets_applied == 0)
        fail("reset: the reset beat was never reached");
      else if (resets_applied < events_total)
        fail($sformatf("reset: %0d of %0d resets applied", resets_applied, events_total));
      if (w_fill && fill_taken < 0)
        fail("fill: the band input never stalled while WREADY was low");
    end

    if (figure_on) begin
      if (window_cycles == 0) begin
        fail("figure: no rotation job window measured");
      end else begin
        figure = real'(window_pixels) / real'(window_cycles);
        if (figure < 8.0)
          fail($sformatf("figure: rotate_pixels_per_clock %0.4f below 8.0", figure));
      end
    end

    $display("CHECK stream: %0d beats accepted of %0d in the stream, %0d of %0d resets applied",
             band_accepted, stream_count, resets_applied, events_total);
    $display("CHECK sheet: %0d of %0d beats received and compared, %0d mismatches",
             sheet_received, sheet_count, sheet_mismatches);
    $display("CHECK dram: %0d words compared, %0d rotation status records, %0d mismatches, %0d never written",
             dram_count, status_records, mismatches, unwritten);
    $display("CHECK writes: %0d applied, %0d refused in the error range, %0d outside dram.hex (stray check %0s)",
             writes_applied, writes_refused, stray_writes, stray_check ? "on" : "off");
    $display("CHECK status: %0d records written, %0d expected, %0d presented with no write response outstanding",
             status_written, meta[3], status_ordered);
    $display("CHECK axi: %0d AW bursts, %0d W beats, %0d AR bursts, %0d R beats, %0d protocol errors",
             axi_aw_bursts, axi_w_beats, axi_ar_bursts, read_beats, axi_errors);
    $display("CHECK stalls: WREADY low on %0d of %0d fabric cycles, longest stretch %0d cycles",
             wready_low_cycles, fabric_cycles_run, wready_low_longest);
    if (reset_kind == 1)
      $display("CHECK reset: %0d core cycles checked for tready and tvalid low, %0d W beats owed at the reset, %0d sent with WSTRB 0 and %0d with data",
               core_reset_checks, reset_owed_beats, reset_filler_beats, reset_data_beats);
    if (reset_kind == 2)
      $display("CHECK reset: %0d fabric cycles checked for AXI4 valid and ready low", axi_reset_cycles);
    if (w_fill)
      $display("CHECK fill: %0d beats taken with WREADY low, at least %0d expected",
               fill_taken, fill_beats);
    report_reset_events();
    if (figure_on)
      $display("CHECK figure: %0d rotation windows, %0d pixels in %0d core cycles",
               windows_measured, window_pixels, window_cycles);
    $display("CHECK read bound: longest staging read %0d core cycles in %0d rotation status records",
             read_bound_max, read_bound_records);
    $display("BENCH run: %0d core cycles, %0.1f us simulated", core_cycle, $realtime / 1000.0);
    if (figure_on && window_cycles != 0)
      $display("FIGURE rotate_pixels_per_clock %0.6f", figure);
    if (read_bound_records != 0)
      $display("FIGURE staging_read_cycles %0d", read_bound_max);

    clocks_stopped = 1'b1;
    if (errors + axi_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      if (first_failure == "")
        first_failure = "AXI4 protocol error, see above";
      $display("BENCH FAIL %0d checks failed, first: %s", errors + axi_errors, first_failure);
      $error("BENCH FAIL");
    end
  endtask

endmodule
