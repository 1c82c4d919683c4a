// Dual-clock FIFO with Gray-coded pointers and clock-gated storage.
// The storage sits in the write domain and is read through a multiplexer in
// the read domain, qualified by the empty flag. Each half has a synchronous
// clear so that a surviving domain can empty its own half while the other
// domain is in reset.
module rie_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_spare_next,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_pop,
  output logic             rd_empty,
  output logic [WIDTH-1:0] rd_data
);

  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [AW:0] rd_bin;
  logic [AW:0] rd_gray;

  // Write pointer
  logic [AW:0] wr_bin;
  logic [AW:0] wr_gray;
  logic [AW:0] wr_bin_inc;
  logic [AW:0] wr_bin_next;
  logic [AW:0] wr_gray_next;
  logic [AW:0] rd_gray_at_wr;
  logic [AW:0] full_pattern;
  logic        full_if_push;
  logic        full_if_hold;
  logic        wr_full_next;

  assign wr_bin_inc   = wr_bin + 1'b1;
  assign full_pattern = {~rd_gray_at_wr[AW:AW-1], rd_gray_at_wr[AW-2:0]};
  assign full_if_push = !wr_clear && (to_gray(wr_bin_inc) == full_pattern);
  assign full_if_hold = !wr_clear && (wr_gray == full_pattern);

  always_comb begin
    if (wr_clear) begin
      wr_bin_next  = '0;
      wr_gray_next = '0;
    end else if (wr_push) begin
      wr_bin_next  = wr_bin_inc;
      wr_gray_next = to_gray(wr_bin_inc);
    end else begin
      wr_bin_next  = wr_bin;
      wr_gray_next = wr_gray;
    end
  end

  assign wr_full_next = wr_push ? full_if_push : full_if_hold;

  // At least two entries free after this edge, for a writer whose ready is
  // itself a register and so runs one beat behind
  logic [AW:0] wr_bin_after;

  assign wr_bin_after  = wr_bin_next + 1'b1;
  assign wr_spare_next = !wr_full_next && (to_gray(wr_bin_after) != full_pattern);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_full <= wr_full_next;
    end
  end

  rie_sync #(
    .WIDTH (AW + 1)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // Storage, one clock gate for each entry
  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic             entry_load;
    logic [WIDTH-1:0] stored;

    assign entry_load = wr_push && (wr_bin[AW-1:0] == AW'(i));

    rie_clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (entry_load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= wr_data;
    end

    assign entries[i] = stored;
  end

  // Read pointer. The pop only steers the pointer registers and the empty
  // flag is compared from registers, so a late pop (from a ready pin on the
  // fabric side) stays a couple of gates from its flops. A one-hot copy of the
  // read index drives the data multiplexer, so no index decoder sits between
  // the pointer flops and the wide read port.
  logic [AW:0] rd_bin_inc;
  logic [AW:0] rd_bin_next;
  logic [AW:0] rd_gray_next;
  logic [AW:0] wr_gray_at_rd;
  logic [AW:0] wr_gray_seen;

  assign rd_bin_inc = rd_bin + 1'b1;

  always_comb begin
    if (rd_clear) begin
      rd_bin_next  = '0;
      rd_gray_next = '0;
    end else if (rd_pop) begin
      rd_bin_next  = rd_bin_inc;
      rd_gray_next = to_gray(rd_bin_inc);
    end else begin
      rd_bin_next  = rd_bin;
      rd_gray_next = rd_gray;
    end
  end

  logic [DEPTH-1:0] rd_select;
  logic [DEPTH-1:0] rd_select_next;

  always_comb begin
    if (rd_clear) begin
      rd_select_next = DEPTH'(1);
    end else if (rd_pop) begin
      rd_select_next = {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
    end else begin
      rd_select_next = rd_select;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin    <= '0;
      rd_gray   <= '0;
      rd_select <= DEPTH'(1);
    end else begin
      rd_bin    <= rd_bin_next;
      rd_gray   <= rd_gray_next;
      rd_select <= rd_select_next;
    end
  end

  rie_sync #(
    .WIDTH (AW + 1)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  // The write pointer is used one edge after it leaves the synchronizer, so
  // a pointer that jumps when the write domain is reset is seen no earlier
  // than the reset flag of that domain, which passes a plain synchronizer.
  // The reader gates its pops with that flag and stops in time.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_seen <= '0;
    end else begin
      wr_gray_seen <= wr_gray_at_rd;
    end
  end

  assign rd_empty = (rd_gray == wr_gray_seen);

  always_comb begin
    rd_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rd_data = rd_data | ({WIDTH{rd_select[i]}} & entries[i]);
    end
  end

`ifndef SYNTHESIS
  initial begin
    assert (DEPTH >= 4 && (1 << AW) == DEPTH)
      else $error("rie_async_fifo: DEPTH must be a power of two, at least 4");
  end

  push_room : assert property (
    @(posedge wr_clk)
    wr_push && !wr_clear |-> !wr_full
  ) else $error("rie_async_fifo: push while full");

  pop_data : assert property (
    @(posedge rd_clk)
    rd_pop && !rd_clear |-> !rd_empty
  ) else $error("rie_async_fifo: pop while empty");
`endif

endmodule
