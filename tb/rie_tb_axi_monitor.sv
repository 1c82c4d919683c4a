// AXI4 master protocol checks for the rie_top testbench
`timescale 1ns/1ps

module rie_tb_axi_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic [3:0]  awid,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        awvalid,
  input  logic        awready,

  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  input  logic        wready,

  input  logic        bready,

  input  logic [3:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic        arvalid,
  input  logic        arready,

  input  logic        rready,

  output int          errors,
  output int          aw_bursts,
  output int          w_beats,
  output int          ar_bursts,
  output int          open_bursts,
  output int          owed_beats,
  output int          reset_cycles
);

  // The reset synchronizer needs two edges to release, so the outputs must
  // still be low on the first three edges after the reset pin rises.
  localparam int RESET_GRACE = 3;
  localparam int PRINT_LIMIT = 10;

  typedef struct packed {
    logic [31:0] addr;
    logic [7:0]  len;
  } burst_t;

  burst_t aw_seen[$];
  int     w_beat;
  int     grace;

  logic        aw_wait;
  logic [48:0] aw_held;
  logic        w_wait;
  logic [72:0] w_held;
  logic        ar_wait;
  logic [48:0] ar_held;

  initial begin
    errors = 0;
    aw_bursts = 0;
    w_beats = 0;
    ar_bursts = 0;
    open_bursts = 0;
    owed_beats = 0;
    reset_cycles = 0;
    w_beat = 0;
    grace = 0;
    aw_wait = 1'b0;
    w_wait = 1'b0;
    ar_wait = 1'b0;
  end

  function automatic void fail(string what);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("BENCH FAIL axi: %s (at %0.3f ns)", what, $realtime);
  endfunction

  function automatic void check_address(string channel, logic [3:0] id,
                                        logic [31:0] addr, logic [7:0] len,
                                        logic [2:0] size, logic [1:0] burst,
                                        logic check_id);
    if (size != 3'd3)
      fail($sformatf("%s addr %08h: size %0d, expected 3", channel, addr, size));
    if (burst != 2'b01)
      fail($sformatf("%s addr %08h: burst type %0d, expected INCR", channel, addr, burst));
    if (len > 8'd3)
      fail($sformatf("%s addr %08h: length %0d beats, at most 4 allowed", channel, addr, len + 1));
    if (addr[2:0] != 3'd0)
      fail($sformatf("%s addr %08h: not aligned to 8 bytes", channel, addr));
    if ({20'd0, addr[11:0]} + (32'(len) + 32'd1) * 32'd8 > 32'd4096)
      fail($sformatf("%s addr %08h length %0d: crosses a 4 KB boundary", channel, addr, len + 1));
    if (check_id && id != 4'd0)
      fail($sformatf("%s addr %08h: AWID %0d, expected 0", channel, addr, id));
  endfunction

  always @(posedge clk) begin
    if (!enable) begin
      aw_seen.delete();
      w_beat = 0;
    end else if (!rst_n || grace > 0) begin
      // Fabric reset: every valid and ready held low
      if (!rst_n)
        grace = RESET_GRACE;
      else
        grace--;
      reset_cycles++;
      if (awvalid || wvalid || arvalid || bready || rready)
        fail($sformatf("fabric reset: outputs not low (awvalid %b wvalid %b arvalid %b bready %b rready %b)",
                       awvalid, wvalid, arvalid, bready, rready));
      aw_seen.delete();
      w_beat = 0;
      aw_wait = 1'b0;
      w_wait = 1'b0;
      ar_wait = 1'b0;
    end else begin
      // Write address
      if (awvalid) begin
        if (aw_wait) begin
          if ({awid, awaddr, awlen, awsize, awburst} != aw_held)
            fail($sformatf("AW payload changed while waiting for AWREADY (addr %08h, was %08h)",
                           awaddr, aw_held[44:13]));
        end else begin
          check_address("AW", awid, awaddr, awlen, awsize, awburst, 1'b1);
          aw_seen.push_back('{addr: awaddr, len: awlen});
        end
        aw_held = {awid, awaddr, awlen, awsize, awburst};
        aw_wait = !awready;
        if (awready)
          aw_bursts++;
      end else if (aw_wait) begin
        fail($sformatf("AWVALID dropped before AWREADY (addr %08h)", aw_held[44:13]));
        aw_wait = 1'b0;
      end

      // Write data, after its address has appeared
      if (wvalid) begin
        if (aw_seen.size() == 0)
          fail($sformatf("W beat (data %016h, wlast %b) presented before its burst's AWVALID",
                         wdata, wlast));
        if (w_wait && {wdata, wstrb, wlast} != w_held)
          fail($sformatf("W payload changed while waiting for WREADY (data %016h, was %016h)",
                         wdata, w_held[72:9]));
        w_held = {wdata, wstrb, wlast};
        w_wait = !wready;
        if (wready) begin
          w_beats++;
          if (aw_seen.size() != 0) begin
            if (wlast != (w_beat == int'(aw_seen[0].len)))
              fail($sformatf("burst at %08h, AWLEN %0d: WLAST %b on beat %0d",
                             aw_seen[0].addr, aw_seen[0].len, wlast, w_beat));
            if (wlast || w_beat == int'(aw_seen[0].len)) begin
              void'(aw_seen.pop_front());
              w_beat = 0;
            end else begin
              w_beat++;
            end
          end
        end
      end else if (w_wait) begin
        fail($sformatf("WVALID dropped before WREADY (data %016h)", w_held[72:9]));
        w_wait = 1'b0;
      end

      // Read address
      if (arvalid) begin
        if (ar_wait) begin
          if ({arid, araddr, arlen, arsize, arburst} != ar_held)
            fail($sformatf("AR payload changed while waiting for ARREADY (addr %08h, was %08h)",
                           araddr, ar_held[44:13]));
        end else begin
          check_address("AR", arid, araddr, arlen, arsize, arburst, 1'b0);
        end
        ar_held = {arid, araddr, arlen, arsize, arburst};
        ar_wait = !arready;
        if (arready)
          ar_bursts++;
      end else if (ar_wait) begin
        fail($sformatf("ARVALID dropped before ARREADY (addr %08h)", ar_held[44:13]));
        ar_wait = 1'b0;
      end
    end

    open_bursts = aw_seen.size();
    owed_beats = -w_beat;
    foreach (aw_seen[i])
      owed_beats += int'(aw_seen[i].len) + 1;
  end

endmodule
