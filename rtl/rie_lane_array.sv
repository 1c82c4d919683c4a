// Column update pipeline with the four accumulator macros and eight lanes.
// The transport register drives the macro pins, the read lands in the capture
// register, the lanes update the state and the write register puts it back on
// port B five edges after the decoder's register. We forward the three
// youngest write-backs into the update stage and drop a read that meets a
// write to the same row, because the macros have no conflict handling.
module rie_lane_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pw_valid,
  input  logic [1:0]   pw_kind,
  input  logic [7:0]   pw_group,
  input  logic [15:0]  pw_pixels,
  input  logic [7:0]   pw_mask,
  input  logic         pw_first,
  input  logic         pw_last,
  output logic         lc_valid,
  output logic [1:0]   lc_kind,
  output logic [7:0]   lc_group,
  output logic         lc_first,
  output logic         lc_last,
  output logic [127:0] lc_codes,
  output logic [7:0]   lc_code_valid
);

  localparam logic [1:0] KIND_CLOSE = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;

  // Stage valids
  logic transport_valid;
  logic fetch_valid;
  logic update_valid;
  logic write_valid;
  logic write_store;

  // Side-band registers
  logic [1:0]  transport_kind;
  logic [7:0]  transport_group;
  logic [15:0] transport_pixels;
  logic [7:0]  transport_mask;
  logic        transport_first;
  logic        transport_last;

  logic [1:0]  fetch_kind;
  logic [7:0]  fetch_group;
  logic [15:0] fetch_pixels;
  logic [7:0]  fetch_mask;
  logic        fetch_first;
  logic        fetch_last;

  logic [1:0]  update_kind;
  logic [7:0]  update_group;
  logic [15:0] update_pixels;
  logic [7:0]  update_mask;
  logic        update_first;
  logic        update_last;
  logic        update_emits;

  logic [1:0]  write_kind;
  logic [7:0]  write_group;
  logic        write_first;
  logic        write_last;


  // Clock gate for the side-band and output banks
  logic busy;
  logic gclk;

  assign busy = pw_valid
              | transport_valid
              | fetch_valid
              | update_valid
              | write_valid;

  rie_clock_gate u_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Valid chain
  logic update_store;

  assign update_store = update_valid & update_emits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
      fetch_valid     <= 1'b0;
      update_valid    <= 1'b0;
      write_valid     <= 1'b0;
      write_store     <= 1'b0;
      lc_valid        <= 1'b0;
    end else begin
      transport_valid <= pw_valid;
      fetch_valid     <= transport_valid;
      update_valid    <= fetch_valid;
      write_valid     <= update_valid;
      write_store     <= update_store;
      lc_valid        <= write_valid;
    end
  end

  // Transport to the lane channel, also the read address at the macro pins
  always_ff @(posedge gclk) begin
    transport_kind   <= pw_kind;
    transport_group  <= pw_group;
    transport_pixels <= pw_pixels;
    transport_mask   <= pw_mask;
    transport_first  <= pw_first;
    transport_last   <= pw_last;
  end

  // The write on port B this edge belongs to the word three ahead. The update
  // stage takes that word's state from the history, and the read is dropped.
  logic acc_read;
  logic write_conflict;

  assign write_conflict = write_store & (write_group == transport_group);
  assign acc_read = transport_valid
                  & (transport_kind != KIND_FLUSH)
                  & ~transport_first
                  & ~write_conflict;

  // Macro read
  always_ff @(posedge gclk) begin
    fetch_kind   <= transport_kind;
    fetch_group  <= transport_group;
    fetch_pixels <= transport_pixels;
    fetch_mask   <= transport_mask;
    fetch_first  <= transport_first;
    fetch_last   <= transport_last;
  end

  // Forwarding hits, youngest first, compared at the transport stage against
  // the registers that hold each write-back one edge later
  logic fetch_store;
  logic hit_age1;
  logic hit_age2;
  logic hit_age3;

  assign fetch_store = fetch_valid & (fetch_kind != KIND_FLUSH);

  always_ff @(posedge gclk) begin
    hit_age1 <= fetch_store & (fetch_group == transport_group);
    hit_age2 <= update_store & (update_group == transport_group);
    hit_age3 <= write_conflict;
  end

  // The two older write-backs are selected into each lane's early register
  logic early_age2;
  logic early_age3;

  assign early_age2 = ~fetch_first & ~hit_age1 & hit_age2;
  assign early_age3 = ~fetch_first & ~hit_age1 & ~hit_age2 & hit_age3;

  // Lane selects, one-hot over the state source and the step kind, which
  // each lane registers for its update stage
  logic fetch_close;
  logic take_age1;
  logic take_read;
  logic take_early;

  assign fetch_close = (fetch_kind == KIND_CLOSE);
  assign take_age1   = ~fetch_first & hit_age1;
  assign take_read   = ~fetch_first & ~hit_age1 & ~hit_age2 & ~hit_age3;
  assign take_early  = ~take_age1 & ~take_read;

  always_ff @(posedge gclk) begin
    update_kind      <= fetch_kind;
    update_group     <= fetch_group;
    update_pixels    <= fetch_pixels;
    update_mask      <= fetch_mask;
    update_first     <= fetch_first;
    update_last      <= fetch_last;
    update_emits     <= (fetch_kind != KIND_FLUSH);
  end

  // Accumulator macros, lane 2k in the low half of macro k
  logic [31:0]  acc_rdata [4];
  logic [127:0] lane_state;
  logic [127:0] lane_code;
  logic [7:0]   lane_code_valid;

  rie_sram_2p_256x32 u_acc0 (
    .clk     (clk),
    .a_en    (acc_read),
    .a_addr  (transport_group),
    .a_rdata (acc_rdata[0]),
    .b_en    (write_store),
    .b_addr  (write_group),
    .b_wdata (lane_state[31:0]),
    .b_mask  (32'hffff_ffff)
  );

  rie_sram_2p_256x32 u_acc1 (
    .clk     (clk),
    .a_en    (acc_read),
    .a_addr  (transport_group),
    .a_rdata (acc_rdata[1]),
    .b_en    (write_store),
    .b_addr  (write_group),
    .b_wdata (lane_state[63:32]),
    .b_mask  (32'hffff_ffff)
  );

  rie_sram_2p_256x32 u_acc2 (
    .clk     (clk),
    .a_en    (acc_read),
    .a_addr  (transport_group),
    .a_rdata (acc_rdata[2]),
    .b_en    (write_store),
    .b_addr  (write_group),
    .b_wdata (lane_state[95:64]),
    .b_mask  (32'hffff_ffff)
  );

  rie_sram_2p_256x32 u_acc3 (
    .clk     (clk),
    .a_en    (acc_read),
    .a_addr  (transport_group),
    .a_rdata (acc_rdata[3]),
    .b_en    (write_store),
    .b_addr  (write_group),
    .b_wdata (lane_state[127:96]),
    .b_mask  (32'hffff_ffff)
  );

  // Lanes
  for (genvar i = 0; i < 8; i++) begin : g_lane
    rie_column_lane #(
      .LANE (3'(i))
    ) u_lane (
      .clk              (clk),
      .scan_en          (scan_en),
      .busy             (busy),
      .pixel            (update_pixels[2*i +: 2]),
      .emit_enable      (update_emits & update_mask[i]),
      .read_state       (acc_rdata[i/2][16*(i%2) +: 16]),
      .next_read_step   (take_read & ~fetch_close),
      .next_read_close  (take_read & fetch_close),
      .next_age1_step   (take_age1 & ~fetch_close),
      .next_age1_close  (take_age1 & fetch_close),
      .next_early_step  (take_early & ~fetch_close),
      .next_early_close (take_early & fetch_close),
      .early_age2       (early_age2),
      .early_age3       (early_age3),
      .state            (lane_state[16*i +: 16]),
      .code             (lane_code[16*i +: 16]),
      .code_valid       (lane_code_valid[i])
    );
  end

  // Write stage side-band and history address
  always_ff @(posedge gclk) begin
    write_kind   <= update_kind;
    write_group  <= update_group;
    write_first  <= update_first;
    write_last   <= update_last;
  end

  // Transport to the compactor
  always_ff @(posedge gclk) begin
    lc_kind       <= write_kind;
    lc_group      <= write_group;
    lc_first      <= write_first;
    lc_last       <= write_last;
    lc_codes      <= lane_code;
    lc_code_valid <= lane_code_valid;
  end

`ifndef SYNTHESIS
  // The macros have no conflict handling between ports
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      port_conflict: assert (!(acc_read && write_store && transport_group == write_group));
    end
  end
`endif

endmodule
