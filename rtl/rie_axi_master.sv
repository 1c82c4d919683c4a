// AXI4 master with the AW, W, AR, B and R clock-crossing FIFOs.
// The core side pushes addresses and write beats and takes responses, and the
// fabric side moves FIFO words between the FIFOs and the channel registers at
// the pins. Each domain leaves reset with its up flag low and raises it only
// after the other domain has acknowledged, so the FIFOs are used only once
// both sides have seen every reset, however short. After a core reset the
// fabric side completes every write burst that has left the AW FIFO, sending
// the beats it does not hold with WSTRB 0, and collects every response before
// it acknowledges.
module rie_axi_master (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  // Test mode needs nothing here, since the reset synchronizers already
  // hand the reset pins to every flop
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        scan_en,

  output logic        fifo_enable,
  output logic        fabric_lost,

  // Core side, writes
  input  logic        aw_valid,
  output logic        aw_ready,
  input  logic [31:0] aw_addr,
  input  logic [7:0]  aw_len,
  input  logic        w_valid,
  output logic        w_ready,
  input  logic [63:0] w_data,
  input  logic [7:0]  w_strb,
  input  logic        w_last,
  output logic        b_valid,
  output logic [1:0]  b_resp,

  // Core side, reads
  input  logic        ar_valid,
  output logic        ar_ready,
  input  logic [31:0] ar_addr,
  input  logic [7:0]  ar_len,
  input  logic [3:0]  ar_id,
  output logic        r_valid,
  output logic [63:0] r_data,
  output logic [1:0]  r_resp,
  output logic        r_last,
  output logic [3:0]  r_id,

  // AXI4 write address
  output logic [3:0]  m_axi_awid,
  output logic [31:0] m_axi_awaddr,
  output logic [7:0]  m_axi_awlen,
  output logic [2:0]  m_axi_awsize,
  output logic [1:0]  m_axi_awburst,
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,

  // AXI4 write data
  output logic [63:0] m_axi_wdata,
  output logic [7:0]  m_axi_wstrb,
  output logic        m_axi_wlast,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,

  // AXI4 write response
  // Every write uses ID 0, so BID carries nothing
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  m_axi_bid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]  m_axi_bresp,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,

  // AXI4 read address
  output logic [3:0]  m_axi_arid,
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,

  // AXI4 read data
  input  logic [3:0]  m_axi_rid,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready
);

  assign m_axi_awid    = 4'd0;
  assign m_axi_awsize  = 3'd3;
  assign m_axi_awburst = 2'b01;
  assign m_axi_arsize  = 3'd3;
  assign m_axi_arburst = 2'b01;

  // Link flags. Every flag resets to 0, so each one leaves its flop with no
  // inverter on the way to the synchronizer.
  logic core_up;
  logic core_ack;
  logic fabric_up;
  logic fabric_ack;
  logic core_up_seen;
  logic core_ack_seen;
  logic fabric_up_seen;
  logic fabric_ack_seen;

  rie_sync u_core_up_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (core_up),
    .q     (core_up_seen)
  );

  rie_sync u_core_ack_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (core_ack),
    .q     (core_ack_seen)
  );

  rie_sync u_fabric_up_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (fabric_up),
    .q     (fabric_up_seen)
  );

  rie_sync u_fabric_ack_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (fabric_ack),
    .q     (fabric_ack_seen)
  );

  // Core link state. After a core reset core_up stays low until the fabric
  // side has finished its recovery and acknowledged. The core acknowledges a
  // fabric reset by following the inverse of fabric_up, and its own halves
  // are held clear from the first cycle it sees fabric_up low.
  logic core_live;
  logic core_clear;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up     <= 1'b0;
      core_ack    <= 1'b0;
      fifo_enable <= 1'b0;
      fabric_lost <= 1'b0;
    end else begin
      core_up     <= core_up || fabric_ack_seen;
      core_ack    <= !fabric_up_seen;
      fifo_enable <= core_up && !core_ack && fabric_up_seen && !fabric_ack_seen;
      fabric_lost <= fifo_enable && !fabric_up_seen;
    end
  end

  assign core_live  = fifo_enable && fabric_up_seen;
  assign core_clear = !core_live;

  // Fabric link state. After a fabric reset fabric_up stays low until the
  // core side has acknowledged. A core reset is acknowledged only when the
  // recovery has nothing left on any channel.
  logic fabric_live;
  logic fabric_clear;
  logic recovering;
  logic recovery_done;
  logic fabric_up_next;
  logic fabric_ack_next;
  logic fabric_open;

  assign fabric_up_next  = fabric_up || core_ack_seen;
  assign fabric_ack_next = fabric_up && !core_up_seen && (fabric_ack || recovery_done);

  // fabric_open is fabric_up && !fabric_ack held in its own flop, so the
  // acknowledge flop drives no wide decode into the beat counters.
  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_up   <= 1'b0;
      fabric_ack  <= 1'b0;
      fabric_open <= 1'b0;
    end else begin
      fabric_up   <= fabric_up_next;
      fabric_ack  <= fabric_ack_next;
      fabric_open <= fabric_up_next && !fabric_ack_next;
    end
  end

  assign fabric_live  = fabric_open && core_up_seen && !core_ack_seen;
  assign recovering   = fabric_open && !core_up_seen;
  assign fabric_clear = !fabric_live;

  // Response capture at the pins. BREADY and RREADY are registers, so each
  // FIFO keeps room for the beat held here plus one more.
  logic        b_take;
  logic        b_held;
  logic [1:0]  b_held_resp;
  logic        r_take;
  logic        r_held;
  logic [70:0] r_held_beat;
  logic        r_held_clk;

  assign b_take = m_axi_bvalid && m_axi_bready;
  assign r_take = m_axi_rvalid && m_axi_rready;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      b_held <= 1'b0;
      r_held <= 1'b0;
    end else begin
      b_held <= b_take;
      r_held <= r_take;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (b_take) begin
      b_held_resp <= m_axi_bresp;
    end
  end

  rie_clock_gate u_r_held_gate (
    .clk     (clk_fabric),
    .enable  (r_take),
    .scan_en (scan_en),
    .gclk    (r_held_clk)
  );

  always_ff @(posedge r_held_clk) begin
    r_held_beat <= {m_axi_rid, m_axi_rlast, m_axi_rresp, m_axi_rdata};
  end

  // FIFO words
  logic        aw_full;
  logic        aw_empty;
  logic [39:0] aw_word;
  logic        w_full;
  logic        w_empty;
  logic [71:0] w_word;
  logic        ar_full;
  logic        ar_empty;
  logic [43:0] ar_word;
  logic        b_spare_next;
  logic        b_empty;
  logic [1:0]  b_word;
  logic        r_spare_next;
  logic        r_empty;
  logic [70:0] r_word;

  logic        aw_pop;
  logic        aw_fetch;
  logic        w_pop;
  logic        ar_pop;
  logic        ar_fetch;
  logic        b_push;
  logic        r_push;
  logic        b_pop;
  logic        r_pop;

  rie_async_fifo #(
    .WIDTH (40),
    .DEPTH (4)
  ) u_aw_fifo (
    .scan_en       (scan_en),
    .wr_clk        (clk_core),
    .wr_rst_n      (core_rst_n),
    .wr_clear      (core_clear),
    .wr_push       (aw_valid && aw_ready),
    .wr_data       ({aw_addr, aw_len}),
    .wr_full       (aw_full),
    .wr_spare_next (),
    .rd_clk        (clk_fabric),
    .rd_rst_n      (fabric_rst_n),
    .rd_clear      (fabric_clear),
    .rd_pop        (aw_fetch),
    .rd_empty      (aw_empty),
    .rd_data       (aw_word)
  );

  rie_async_fifo #(
    .WIDTH (72),
    .DEPTH (8)
  ) u_w_fifo (
    .scan_en       (scan_en),
    .wr_clk        (clk_core),
    .wr_rst_n      (core_rst_n),
    .wr_clear      (core_clear),
    .wr_push       (w_valid && w_ready),
    .wr_data       ({w_data, w_strb}),
    .wr_full       (w_full),
    .wr_spare_next (),
    .rd_clk        (clk_fabric),
    .rd_rst_n      (fabric_rst_n),
    .rd_clear      (fabric_clear),
    .rd_pop        (w_pop),
    .rd_empty      (w_empty),
    .rd_data       (w_word)
  );

  rie_async_fifo #(
    .WIDTH (44),
    .DEPTH (4)
  ) u_ar_fifo (
    .scan_en       (scan_en),
    .wr_clk        (clk_core),
    .wr_rst_n      (core_rst_n),
    .wr_clear      (core_clear),
    .wr_push       (ar_valid && ar_ready),
    .wr_data       ({ar_id, ar_addr, ar_len}),
    .wr_full       (ar_full),
    .wr_spare_next (),
    .rd_clk        (clk_fabric),
    .rd_rst_n      (fabric_rst_n),
    .rd_clear      (fabric_clear),
    .rd_pop        (ar_fetch),
    .rd_empty      (ar_empty),
    .rd_data       (ar_word)
  );

  rie_async_fifo #(
    .WIDTH (2),
    .DEPTH (4)
  ) u_b_fifo (
    .scan_en       (scan_en),
    .wr_clk        (clk_fabric),
    .wr_rst_n      (fabric_rst_n),
    .wr_clear      (fabric_clear),
    .wr_push       (b_push),
    .wr_data       (b_held_resp),
    .wr_full       (),
    .wr_spare_next (b_spare_next),
    .rd_clk        (clk_core),
    .rd_rst_n      (core_rst_n),
    .rd_clear      (core_clear),
    .rd_pop        (b_pop),
    .rd_empty      (b_empty),
    .rd_data       (b_word)
  );

  rie_async_fifo #(
    .WIDTH (71),
    .DEPTH (8)
  ) u_r_fifo (
    .scan_en       (scan_en),
    .wr_clk        (clk_fabric),
    .wr_rst_n      (fabric_rst_n),
    .wr_clear      (fabric_clear),
    .wr_push       (r_push),
    .wr_data       (r_held_beat),
    .wr_full       (),
    .wr_spare_next (r_spare_next),
    .rd_clk        (clk_core),
    .rd_rst_n      (core_rst_n),
    .rd_clear      (core_clear),
    .rd_pop        (r_pop),
    .rd_empty      (r_empty),
    .rd_data       (r_word)
  );

  // Core side pushes
  assign aw_ready = core_live && !aw_full;
  assign w_ready  = core_live && !w_full;
  assign ar_ready = core_live && !ar_full;

  // Core side responses, always taken
  logic r_clk;

  assign b_pop = core_live && !b_empty;
  assign r_pop = core_live && !r_empty;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      b_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      b_valid <= b_pop;
      r_valid <= r_pop;
    end
  end

  always_ff @(posedge clk_core) begin
    if (b_pop) begin
      b_resp <= b_word;
    end
  end

  rie_clock_gate u_r_gate (
    .clk     (clk_core),
    .enable  (r_pop),
    .scan_en (scan_en),
    .gclk    (r_clk)
  );

  always_ff @(posedge r_clk) begin
    {r_id, r_last, r_resp, r_data} <= r_word;
  end

  // Address loads, counted one edge later to keep the ready pins off the
  // counters and the burst queue
  logic aw_loaded;
  logic ar_loaded;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      aw_loaded <= 1'b0;
      ar_loaded <= 1'b0;
    end else begin
      aw_loaded <= aw_pop;
      ar_loaded <= ar_pop;
    end
  end

  // Outstanding transfers on the fabric side
  logic [4:0] writes_owed;
  logic [4:0] reads_owed;
  logic       r_end;

  assign r_end = r_held && r_held_beat[66];

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      writes_owed <= '0;
      reads_owed  <= '0;
    end else begin
      writes_owed <= writes_owed + 5'(aw_loaded) - 5'(b_held);
      reads_owed  <= reads_owed + 5'(ar_loaded) - 5'(r_end);
    end
  end

  // Bursts whose address is in the AW register or accepted and whose beats
  // have not all been loaded. The W channel only serves the head of this
  // queue, so no beat reaches the pins before its address.
  logic [7:0] burst_len [4];
  logic [1:0] burst_head;
  logic [1:0] burst_tail;
  logic [2:0] burst_count;
  logic       burst_room;
  logic [7:0] beat_count;
  logic [7:0] beat_next;
  logic       beat_last;
  logic       w_load;
  logic       burst_done;

  assign burst_room = (burst_count < 3'd3) || ((burst_count == 3'd3) && !aw_loaded);
  assign beat_last  = (beat_count == burst_len[burst_head]);
  assign burst_done = w_load && beat_last;
  assign beat_next  = beat_last ? 8'd0 : beat_count + 8'd1;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      burst_head  <= '0;
      burst_tail  <= '0;
      burst_count <= '0;
      beat_count  <= '0;
    end else begin
      burst_tail  <= burst_tail + 2'(aw_loaded);
      burst_head  <= burst_head + 2'(burst_done);
      burst_count <= burst_count + 3'(aw_loaded) - 3'(burst_done);
      if (w_load) begin
        beat_count <= beat_next;
      end
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (aw_loaded) begin
      burst_len[burst_tail] <= m_axi_awlen;
    end
  end

  // Write address channel. As on the read address channel, the FIFO pops
  // into a skid register whenever that register is free, so AWREADY never
  // reaches the FIFO read pointer. The AW register takes its enable in the
  // data path rather than through a clock gate, so that AWREADY ends at
  // register inputs and not at a gate enable, whose check comes at the
  // ungated clock.
  logic        aw_free;
  logic        aw_skid_full;
  logic [39:0] aw_skid_word;
  logic        aw_skid_clk;

  assign aw_fetch = fabric_live && !aw_empty && !aw_skid_full;
  assign aw_free  = !m_axi_awvalid || m_axi_awready;
  assign aw_pop   = fabric_live && (aw_skid_full || !aw_empty) && aw_free && burst_room
                 && (writes_owed < 5'd30);

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      aw_skid_full <= 1'b0;
    end else begin
      aw_skid_full <= fabric_live && (aw_skid_full || aw_fetch) && !aw_pop;
    end
  end

  rie_clock_gate u_aw_skid_gate (
    .clk     (clk_fabric),
    .enable  (aw_fetch),
    .scan_en (scan_en),
    .gclk    (aw_skid_clk)
  );

  always_ff @(posedge aw_skid_clk) begin
    aw_skid_word <= aw_word;
  end

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      m_axi_awvalid <= 1'b0;
    end else if (aw_free) begin
      m_axi_awvalid <= aw_pop;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (aw_pop) begin
      {m_axi_awaddr, m_axi_awlen} <= aw_skid_full ? aw_skid_word : aw_word;
    end
  end

  // Write data channel. Beats are fetched into a two-entry stage whenever it
  // holds at most one, and the output register takes the oldest when it is
  // free, so WREADY steers only the output register and the stage pointers,
  // never the FIFO pointer or the beat counters. During recovery the owed
  // beats are made up at the stage with WSTRB 0, because the W FIFO words can
  // no longer be trusted. Beats already in the stage then leave with WSTRB 0
  // too, so that only the beat at the pins carries data after a core reset.
  logic        w_free;
  logic        beat_slot;
  logic        w_fill;
  logic        w_move;
  logic [1:0]  stage_count;
  logic        stage_write;
  logic        stage_read;
  logic [72:0] stage_beat [2];
  logic [72:0] stage_head;
  logic        w_clk;

  assign beat_slot = (burst_count != 3'd0) && (stage_count != 2'd2);
  assign w_pop     = fabric_live && !w_empty && beat_slot;
  assign w_fill    = recovering && beat_slot;
  assign w_load    = w_pop || w_fill;

  for (genvar e = 0; e < 2; e++) begin : g_stage
    logic        stage_clk;
    logic [72:0] stored;

    rie_clock_gate u_stage_gate (
      .clk     (clk_fabric),
      .enable  (w_load && stage_write == 1'(e)),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stored <= {beat_last, w_word[7:0], w_word[71:8]};
    end

    assign stage_beat[e] = stored;
  end

  assign stage_head = stage_read ? stage_beat[1] : stage_beat[0];
  assign w_free     = !m_axi_wvalid || m_axi_wready;
  assign w_move     = w_free && (stage_count != 2'd0);

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      stage_count  <= 2'd0;
      stage_write  <= 1'b0;
      stage_read   <= 1'b0;
      m_axi_wvalid <= 1'b0;
    end else begin
      stage_count <= stage_count + 2'(w_load) - 2'(w_move);
      if (w_load) begin
        stage_write <= !stage_write;
      end
      if (w_move) begin
        stage_read <= !stage_read;
      end
      if (w_free) begin
        m_axi_wvalid <= stage_count != 2'd0;
      end
    end
  end

  rie_clock_gate u_w_gate (
    .clk     (clk_fabric),
    .enable  (w_move),
    .scan_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    m_axi_wlast <= stage_head[72];
    m_axi_wstrb <= recovering ? 8'h00 : stage_head[71:64];
    m_axi_wdata <= stage_head[63:0];
  end

  // Write response channel
  assign b_push = b_held && fabric_live;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      m_axi_bready <= 1'b0;
    end else begin
      m_axi_bready <= (fabric_live && b_spare_next) || recovering;
    end
  end

  // Read address channel. The FIFO pops into a skid register whenever that
  // register is free, so ARREADY reaches only the skid flag and the AR
  // register and never the FIFO read pointer. The address is issued when
  // ar_pop, which loads the AR register from the skid or straight from the
  // FIFO.
  logic        ar_free;
  logic        ar_clk;
  logic        ar_skid_full;
  logic [43:0] ar_skid_word;
  logic        ar_skid_clk;

  assign ar_fetch = fabric_live && !ar_empty && !ar_skid_full;
  assign ar_free  = !m_axi_arvalid || m_axi_arready;
  assign ar_pop   = fabric_live && (ar_skid_full || !ar_empty) && ar_free && (reads_owed < 5'd30);

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      ar_skid_full <= 1'b0;
    end else begin
      ar_skid_full <= fabric_live && (ar_skid_full || ar_fetch) && !ar_pop;
    end
  end

  rie_clock_gate u_ar_skid_gate (
    .clk     (clk_fabric),
    .enable  (ar_fetch),
    .scan_en (scan_en),
    .gclk    (ar_skid_clk)
  );

  always_ff @(posedge ar_skid_clk) begin
    ar_skid_word <= ar_word;
  end

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (ar_free) begin
      m_axi_arvalid <= ar_pop;
    end
  end

  rie_clock_gate u_ar_gate (
    .clk     (clk_fabric),
    .enable  (ar_pop),
    .scan_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    {m_axi_arid, m_axi_araddr, m_axi_arlen} <= ar_skid_full ? ar_skid_word : ar_word;
  end

  // Read data channel
  assign r_push = r_held && fabric_live;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= (fabric_live && r_spare_next) || recovering;
    end
  end

  // Recovery ends when nothing is left on any channel
  assign recovery_done = (writes_owed == 5'd0) && (reads_owed == 5'd0) && (burst_count == 3'd0)
                      && (stage_count == 2'd0) && !aw_loaded && !ar_loaded && !b_held && !r_held
                      && !m_axi_awvalid && !m_axi_wvalid && !m_axi_arvalid;

`ifndef SYNTHESIS
  // The drain's w_last must agree with the beat count of its address
  int unsigned core_burst_len [$];
  int unsigned core_beat;

  always @(posedge clk_core) begin
    if (core_clear) begin
      core_burst_len.delete();
      core_beat <= 0;
    end else begin
      if (aw_valid && aw_ready) begin
        core_burst_len.push_back(int'(aw_len));
      end
      if (w_valid && w_ready) begin
        assert (core_burst_len.size() != 0)
          else $error("rie_axi_master: write beat pushed ahead of its address");
        if (core_burst_len.size() != 0) begin
          assert (w_last == (core_beat == core_burst_len[0]))
            else $error("rie_axi_master: w_last disagrees with aw_len");
          if (core_beat == core_burst_len[0]) begin
            void'(core_burst_len.pop_front());
            core_beat <= 0;
          end else begin
            core_beat <= core_beat + 1;
          end
        end
      end
    end
  end

  // AXI4 stability, lifted while the fabric side is in reset
  // verilator lint_off SYNCASYNCNET
  wvalid_held : assert property (
    @(posedge clk_fabric) disable iff (!fabric_rst_n)
    m_axi_wvalid && !m_axi_wready |=> m_axi_wvalid && $stable(m_axi_wdata) && $stable(m_axi_wstrb)
  ) else $error("rie_axi_master: W changed before WREADY");

  awvalid_held : assert property (
    @(posedge clk_fabric) disable iff (!fabric_rst_n)
    m_axi_awvalid && !m_axi_awready |=> m_axi_awvalid && $stable(m_axi_awaddr)
  ) else $error("rie_axi_master: AW changed before AWREADY");

  arvalid_held : assert property (
    @(posedge clk_fabric) disable iff (!fabric_rst_n)
    m_axi_arvalid && !m_axi_arready |=> m_axi_arvalid && $stable(m_axi_araddr)
  ) else $error("rie_axi_master: AR changed before ARREADY");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
