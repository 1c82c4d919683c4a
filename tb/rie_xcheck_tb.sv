// Four-state check of the rie_top control outputs on the synthesis netlist
`timescale 1ns/1ps

module rie_xcheck_tb;

  localparam real CORE_PERIOD_NS   = 8.474;
  localparam real FABRIC_PERIOD_NS = 6.666;
  localparam real FABRIC_PHASE_NS  = 1.2345;
  localparam real HOLD_NS          = 1.0;

  localparam int STREAM_MAX    = 1 << 16;
  localparam int RESET_CYCLES  = 20;
  localparam int ACTED_CYCLES  = 4;
  localparam int PRINT_LIMIT   = 10;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  initial forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  // Device under test
  logic        rst_core_n = 1'b1;
  logic        rst_fabric_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  logic [63:0] s_band_tdata = '0;
  logic [7:0]  s_band_tkeep = '0;
  logic        s_band_tuser = 1'b0;
  logic        s_band_tlast = 1'b0;
  logic        s_band_tvalid = 1'b0;
  wire         s_band_tready;

  wire  [63:0] m_sheet_tdata;
  wire  [7:0]  m_sheet_tkeep;
  wire         m_sheet_tlast;
  wire         m_sheet_tvalid;
  logic        m_sheet_tready = 1'b0;

  wire  [3:0]  m_axi_awid;
  wire  [31:0] m_axi_awaddr;
  wire  [7:0]  m_axi_awlen;
  wire  [2:0]  m_axi_awsize;
  wire  [1:0]  m_axi_awburst;
  wire         m_axi_awvalid;
  logic        m_axi_awready = 1'b0;
  wire  [63:0] m_axi_wdata;
  wire  [7:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_wvalid;
  logic        m_axi_wready = 1'b0;
  logic [3:0]  m_axi_bid = '0;
  logic [1:0]  m_axi_bresp = '0;
  logic        m_axi_bvalid = 1'b0;
  wire         m_axi_bready;
  wire  [3:0]  m_axi_arid;
  wire  [31:0] m_axi_araddr;
  wire  [7:0]  m_axi_arlen;
  wire  [2:0]  m_axi_arsize;
  wire  [1:0]  m_axi_arburst;
  wire         m_axi_arvalid;
  logic        m_axi_arready = 1'b0;
  logic [3:0]  m_axi_rid = '0;
  logic [63:0] m_axi_rdata = '0;
  logic [1:0]  m_axi_rresp = '0;
  logic        m_axi_rlast = 1'b0;
  logic        m_axi_rvalid = 1'b0;
  wire         m_axi_rready;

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

  // Run settings
  string stream_file;
  int    check_cycles = 600;
  bit    setup_error = 1'b0;

  reg [95:0] stream_mem [0:STREAM_MAX];
  int        stream_count = 0;

  initial begin
    if (!$value$plusargs("stream=%s", stream_file)) begin
      $display("XCHECK FAIL no +stream=FILE given");
      setup_error = 1'b1;
    end else begin
      stream_mem[0] = {96{1'b1}};
      $readmemh(stream_file, stream_mem);
      if (^stream_mem[0] === 1'bx || stream_mem[0] > STREAM_MAX || stream_mem[0] == 0) begin
        $display("XCHECK FAIL %s: missing or without an entry count", stream_file);
        setup_error = 1'b1;
      end else begin
        stream_count = int'(stream_mem[0]);
      end
    end
    void'($value$plusargs("cycles=%d", check_cycles));
  end

  // Seeded ready patterns (xorshift32), three cycles in four
  int unsigned random_state = 32'h1234_5678;

  function automatic bit draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[1:0] != 2'd0;
  endfunction

  // Reset, then the band input from the stream file
  bit     acted = 1'b0;
  bit     released = 1'b0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  longint release_cycle = 0;
  int     band_beats = 0;

  initial begin : band_driver
    int index;

    #(0.5);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (ACTED_CYCLES) @(posedge clk_core);
    acted = 1'b1;
    repeat (RESET_CYCLES - ACTED_CYCLES) @(posedge clk_core);
    @(posedge clk_fabric);
    #(HOLD_NS);
    rst_fabric_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #(HOLD_NS);
    rst_core_n = 1'b1;
    released = 1'b1;
    release_cycle = core_cycle;

    index = 1;
    while (!setup_error && index <= stream_count) begin
      s_band_tdata = stream_mem[index][63:0];
      s_band_tkeep = stream_mem[index][71:64];
      s_band_tlast = stream_mem[index][72];
      s_band_tuser = stream_mem[index][73];
      s_band_tvalid = 1'b1;
      do @(posedge clk_core); while (s_band_tready !== 1'b1);
      band_beats++;
      index++;
      #(HOLD_NS);
    end
    s_band_tvalid = 1'b0;
  end

  // Sheet sink
  int sheet_beats = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (released && m_sheet_tvalid === 1'b1 && m_sheet_tready)
      sheet_beats++;
    m_sheet_tready <= #(HOLD_NS) released && draw();
  end

  // DRAM model over the first MiB, where the case files place their data.
  // Reads return what was written there, or zero.
  localparam int MEMORY_WORDS = 1 << 17;

  logic [63:0] memory [0:MEMORY_WORDS-1];
  logic [43:0] aw_queue [$];
  logic [43:0] ar_queue [$];
  logic [3:0]  b_queue [$];
  logic [31:0] write_addr;
  logic [31:0] read_addr;
  int          w_beat = 0;
  int          r_beat = 0;
  int          aw_bursts = 0;
  int          w_beats = 0;
  int          b_responses = 0;
  int          ar_bursts = 0;
  int          r_beats = 0;

  initial
    for (int i = 0; i < MEMORY_WORDS; i++)
      memory[i] = 64'd0;

  function automatic logic [31:0] request_addr(logic [43:0] request);
    return request[43:12];
  endfunction

  function automatic int request_len(logic [43:0] request);
    return int'(request[11:4]);
  endfunction

  function automatic logic [3:0] request_id(logic [43:0] request);
    return request[3:0];
  endfunction

  always @(posedge clk_fabric) begin
    fabric_cycle++;
    if (!rst_fabric_n) begin
      aw_queue.delete();
      ar_queue.delete();
      b_queue.delete();
      w_beat = 0;
      r_beat = 0;
      m_axi_awready <= #(HOLD_NS) 1'b0;
      m_axi_wready <= #(HOLD_NS) 1'b0;
      m_axi_arready <= #(HOLD_NS) 1'b0;
      m_axi_bvalid <= #(HOLD_NS) 1'b0;
      m_axi_rvalid <= #(HOLD_NS) 1'b0;
    end else begin
      if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
        aw_queue.push_back({m_axi_awaddr, m_axi_awlen, m_axi_awid});
        aw_bursts++;
      end

      // W beats are taken only behind an accepted address
      if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
        if (aw_queue.size() != 0) begin
          write_addr = request_addr(aw_queue[0]) + 32'(8 * w_beat);
          if (write_addr < 32'(8 * MEMORY_WORDS))
            memory[write_addr[19:3]] = m_axi_wdata;
          if (w_beat == request_len(aw_queue[0])) begin
            b_queue.push_back(request_id(aw_queue[0]));
            void'(aw_queue.pop_front());
            w_beat = 0;
          end else begin
            w_beat++;
          end
        end
        w_beats++;
      end

      if (m_axi_bvalid && m_axi_bready === 1'b1) begin
        void'(b_queue.pop_front());
        b_responses++;
      end

      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        ar_queue.push_back({m_axi_araddr, m_axi_arlen, m_axi_arid});
        ar_bursts++;
      end

      if (m_axi_rvalid && m_axi_rready === 1'b1) begin
        if (r_beat == request_len(ar_queue[0])) begin
          void'(ar_queue.pop_front());
          r_beat = 0;
        end else begin
          r_beat++;
        end
        r_beats++;
      end

      m_axi_awready <= #(HOLD_NS) aw_queue.size() < 4 && draw();
      m_axi_wready <= #(HOLD_NS) aw_queue.size() != 0 && draw();
      m_axi_arready <= #(HOLD_NS) ar_queue.size() < 4 && draw();

      if (!(m_axi_bvalid && m_axi_bready !== 1'b1)) begin
        if (b_queue.size() != 0 && draw()) begin
          m_axi_bid <= #(HOLD_NS) b_queue[0];
          m_axi_bresp <= #(HOLD_NS) 2'b00;
          m_axi_bvalid <= #(HOLD_NS) 1'b1;
        end else begin
          m_axi_bvalid <= #(HOLD_NS) 1'b0;
        end
      end

      if (!(m_axi_rvalid && m_axi_rready !== 1'b1)) begin
        if (ar_queue.size() != 0 && draw()) begin
          read_addr = request_addr(ar_queue[0]) + 32'(8 * r_beat);
          m_axi_rid <= #(HOLD_NS) request_id(ar_queue[0]);
          m_axi_rdata <= #(HOLD_NS) read_addr < 32'(8 * MEMORY_WORDS) ? memory[read_addr[19:3]] : 64'd0;
          m_axi_rresp <= #(HOLD_NS) 2'b00;
          m_axi_rlast <= #(HOLD_NS) r_beat == request_len(ar_queue[0]);
          m_axi_rvalid <= #(HOLD_NS) 1'b1;
        end else begin
          m_axi_rvalid <= #(HOLD_NS) 1'b0;
        end
      end
    end
  end

  // Unknown control outputs, sampled at both clocks from the time the
  // resets have acted. Q changes 100 ps after an edge, so the sample at the
  // edge sees the settled values of the cycle before.
  int unknown_samples = 0;
  int core_checks = 0;
  int fabric_checks = 0;

  task automatic judge(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= PRINT_LIMIT)
        $display("XCHECK unknown %s = %0b at %0.3f ns (%0s)", name, value, $realtime,
                 released ? "after the reset release" : "in reset");
    end
  endtask

  task automatic judge_outputs();
    judge("scan_out", 32'(scan_out));
    judge("s_band_tready", 32'(s_band_tready));
    judge("m_sheet_tvalid", 32'(m_sheet_tvalid));
    judge("m_axi_awvalid", 32'(m_axi_awvalid));
    judge("m_axi_wvalid", 32'(m_axi_wvalid));
    judge("m_axi_bready", 32'(m_axi_bready));
    judge("m_axi_arvalid", 32'(m_axi_arvalid));
    judge("m_axi_rready", 32'(m_axi_rready));
    judge("m_axi_awsize", 32'(m_axi_awsize));
    judge("m_axi_awburst", 32'(m_axi_awburst));
    judge("m_axi_arsize", 32'(m_axi_arsize));
    judge("m_axi_arburst", 32'(m_axi_arburst));
    if (m_axi_awvalid === 1'b1) begin
      judge("m_axi_awid", 32'(m_axi_awid));
      judge("m_axi_awlen", 32'(m_axi_awlen));
    end
    if (m_axi_wvalid === 1'b1) begin
      judge("m_axi_wlast", 32'(m_axi_wlast));
      judge("m_axi_wstrb", 32'(m_axi_wstrb));
    end
    if (m_axi_arvalid === 1'b1) begin
      judge("m_axi_arid", 32'(m_axi_arid));
      judge("m_axi_arlen", 32'(m_axi_arlen));
    end
    if (m_sheet_tvalid === 1'b1) begin
      judge("m_sheet_tlast", 32'(m_sheet_tlast));
      judge("m_sheet_tkeep", 32'(m_sheet_tkeep));
    end
  endtask

  always @(posedge clk_core)
    if (acted) begin
      judge_outputs();
      core_checks++;
    end

  always @(posedge clk_fabric)
    if (acted) begin
      judge_outputs();
      fabric_checks++;
    end

  // Verdict
  initial begin
    wait (released);
    while (!setup_error && core_cycle - release_cycle < longint'(check_cycles))
      @(posedge clk_core);
    #(0.5);
    $display("XCHECK %0d core and %0d fabric cycles judged, %0d core cycles after the release",
             core_checks, fabric_checks, core_cycle - release_cycle);
    $display("XCHECK traffic: %0d of %0d band beats, %0d sheet beats, %0d AW, %0d W, %0d B, %0d AR, %0d R",
             band_beats, stream_count, sheet_beats, aw_bursts, w_beats, b_responses, ar_bursts,
             r_beats);
    if (setup_error)
      $display("XCHECK FAIL setup, see above");
    else if (unknown_samples != 0)
      $display("XCHECK FAIL %0d unknown control output samples", unknown_samples);
    else if (band_beats == 0 || aw_bursts == 0 || w_beats == 0 || b_responses == 0 ||
             ar_bursts == 0 || r_beats == 0 || sheet_beats == 0)
      $display("XCHECK FAIL some port saw no transfer, so the check is incomplete");
    else
      $display("XCHECK PASS");
    $finish;
  end
endmodule
