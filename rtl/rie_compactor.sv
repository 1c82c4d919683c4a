// Group compactor: packs each word's lane codes behind the group's pending
// codes and emits the complete 64-bit words with their word numbers. The tail
// word of every group lives in T0 and T1, and its read-modify-write spans five
// edges from the macro read to the write, so we forward the five youngest tail
// updates into the merge stage. The lane codes are compacted while the tail
// read is in flight, which leaves only the merge in the one-cycle loop.
module rie_compactor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rot_start,
  input  logic         lc_valid,
  input  logic [1:0]   lc_kind,
  input  logic [7:0]   lc_group,
  // lc_first is not needed here, because the written bits below already give
  // an empty tail to the first word of every group in the band.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         lc_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         lc_last,
  input  logic [127:0] lc_codes,
  input  logic [7:0]   lc_code_valid,
  output logic         cs_valid,
  output logic [7:0]   cs_group,
  output logic [1:0]   cs_count,
  output logic [63:0]  cs_word0,
  output logic [63:0]  cs_word1,
  output logic [13:0]  cs_wc0,
  output logic         cs_end,
  output logic [13:0]  cs_length,
  output logic         cs_last
);

  localparam logic [1:0] KIND_FLUSH = 2'd2;

  // Stage valids
  logic request_valid;
  logic fetch_valid;
  logic capture_valid;
  logic merge_valid;
  logic store_valid;
  logic history1_valid;
  logic history2_valid;

  // Clock gate for the data path
  logic busy;
  logic gclk;

  assign busy = lc_valid
              | request_valid
              | fetch_valid
              | capture_valid
              | merge_valid
              | cs_valid
              | store_valid
              | history1_valid
              | history2_valid;

  rie_clock_gate u_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      fetch_valid    <= 1'b0;
      capture_valid  <= 1'b0;
      merge_valid    <= 1'b0;
      cs_valid       <= 1'b0;
      store_valid    <= 1'b0;
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
    end else begin
      request_valid  <= lc_valid;
      fetch_valid    <= request_valid;
      capture_valid  <= fetch_valid;
      merge_valid    <= capture_valid;
      cs_valid       <= merge_valid;
      store_valid    <= cs_valid;
      history1_valid <= store_valid;
      history2_valid <= history1_valid;
    end
  end

  // Written bits, one a group, cleared for every band
  logic [255:0] written;
  logic         written_gclk;

  rie_clock_gate u_written_gate (
    .clk     (clk),
    .enable  (rot_start | lc_valid),
    .scan_en (scan_en),
    .gclk    (written_gclk)
  );

  always_ff @(posedge written_gclk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      for (int g = 0; g < 256; g++) begin
        written[g] <= ~rot_start & (written[g] | (lc_valid & (lc_group == 8'(g))));
      end
    end
  end

  // Lane codes compacted in lane order, empty slots behind
  logic [127:0] packed_codes;
  logic [3:0]   packed_count;

  always_comb begin
    logic [3:0] position;
    position     = 4'd0;
    packed_codes = '0;
    for (int i = 0; i < 8; i++) begin
      for (int m = 0; m < 8; m++) begin
        if (lc_code_valid[i] && position == 4'(m)) begin
          packed_codes[16*m +: 16] = lc_codes[16*i +: 16];
        end
      end
      position = position + {3'd0, lc_code_valid[i]};
    end
    packed_count = position;
  end

  // Tail request, the read address register at the T0 and T1 pins
  logic         request_known;
  logic [7:0]   request_group;
  logic         request_flush;
  logic         request_last;
  logic [127:0] request_codes;
  logic [3:0]   request_count;

  always_ff @(posedge gclk) begin
    request_known <= written[lc_group];
    request_group <= lc_group;
    request_flush <= (lc_kind == KIND_FLUSH);
    request_last  <= lc_last;
    request_codes <= packed_codes;
    request_count <= packed_count;
  end

  // The write on port B this edge belongs to the word five ahead. The merge
  // stage takes that word's tail from the history, and the read is dropped.
  logic [7:0]  store_group;
  logic [63:0] store_tail;
  logic        tail_read;

  assign tail_read = request_valid
                   & request_known
                   & ~(store_valid & (store_group == request_group));

  // Macro read and capture
  logic         fetch_known;
  logic [7:0]   fetch_group;
  logic         fetch_flush;
  logic         fetch_last;
  logic [127:0] fetch_codes;
  logic [3:0]   fetch_count;

  logic         capture_known;
  logic [7:0]   capture_group;
  logic         capture_flush;
  logic         capture_last;
  logic [127:0] capture_codes;
  logic [3:0]   capture_count;

  always_ff @(posedge gclk) begin
    fetch_known   <= request_known;
    fetch_group   <= request_group;
    fetch_flush   <= request_flush;
    fetch_last    <= request_last;
    fetch_codes   <= request_codes;
    fetch_count   <= request_count;
    capture_known <= fetch_known;
    capture_group <= fetch_group;
    capture_flush <= fetch_flush;
    capture_last  <= fetch_last;
    capture_codes <= fetch_codes;
    capture_count <= fetch_count;
  end

  logic [31:0] tail0_rdata;
  logic [31:0] tail1_rdata;

  rie_sram_2p_256x32 u_tail0 (
    .clk     (clk),
    .a_en    (tail_read),
    .a_addr  (request_group),
    .a_rdata (tail0_rdata),
    .b_en    (store_valid),
    .b_addr  (store_group),
    .b_wdata (store_tail[31:0]),
    .b_mask  (32'hffff_ffff)
  );

  rie_sram_2p_256x32 u_tail1 (
    .clk     (clk),
    .a_en    (tail_read),
    .a_addr  (request_group),
    .a_rdata (tail1_rdata),
    .b_en    (store_valid),
    .b_addr  (store_group),
    .b_wdata (store_tail[63:32]),
    .b_mask  (32'hffff_ffff)
  );

  // Return register and forwarding selects, youngest first
  logic [7:0]  history1_group;
  logic [7:0]  history2_group;
  logic [63:0] history1_tail;
  logic [63:0] history2_tail;
  logic [63:0] history3_tail;

  logic [63:0]  merge_read;
  logic [7:0]   merge_group;
  logic         merge_flush;
  logic         merge_last;
  logic [127:0] merge_codes;
  logic [3:0]   merge_count;
  logic [5:0]   merge_take;

  logic [4:0] hit;

  assign hit[0] = merge_valid & (merge_group == capture_group);
  assign hit[1] = cs_valid & (cs_group == capture_group);
  assign hit[2] = store_valid & (store_group == capture_group);
  assign hit[3] = history1_valid & (history1_group == capture_group);
  assign hit[4] = history2_valid & (history2_group == capture_group);

  always_ff @(posedge gclk) begin
    merge_read    <= {tail1_rdata, tail0_rdata};
    merge_group   <= capture_group;
    merge_flush   <= capture_flush;
    merge_last    <= capture_last;
    merge_codes   <= capture_codes;
    merge_count   <= capture_count;
    merge_take[0] <= hit[0];
    merge_take[1] <= hit[1] & ~hit[0];
    merge_take[2] <= hit[2] & ~|hit[1:0];
    merge_take[3] <= hit[3] & ~|hit[2:0];
    merge_take[4] <= hit[4] & ~|hit[3:0];
    merge_take[5] <= capture_known & ~|hit;
  end

  // Tail word in use
  logic [47:0] tail_codes;
  logic [1:0]  tail_count;
  logic [63:0] tail_state;
  logic [63:0] tail;

  assign tail_state = {cs_length, tail_count, tail_codes};

  assign tail = ({64{merge_take[0]}} & tail_state)
              | ({64{merge_take[1]}} & store_tail)
              | ({64{merge_take[2]}} & history1_tail)
              | ({64{merge_take[3]}} & history2_tail)
              | ({64{merge_take[4]}} & history3_tail)
              | ({64{merge_take[5]}} & merge_read);

  logic [1:0]  pending_count;
  logic [13:0] word_count;

  assign pending_count = tail[49:48];
  assign word_count    = tail[63:50];

  // Pending codes followed by the new ones
  logic [15:0] sequence_codes [11];

  always_comb begin
    for (int x = 0; x < 11; x++) begin
      sequence_codes[x] = 16'd0;
      for (int p = 0; p < 4; p++) begin
        if (pending_count == 2'(p)) begin
          if (x < p) begin
            sequence_codes[x] = tail[16*x +: 16];
          end else if (x - p < 8) begin
            sequence_codes[x] = merge_codes[16*(x-p) +: 16];
          end
        end
      end
    end
  end

  // Complete words and the new pending codes
  logic [3:0]  total;
  logic [1:0]  full_words;
  logic [1:0]  emit_count;
  logic [47:0] next_codes;

  assign total      = {2'd0, pending_count} + merge_count;
  assign full_words = total[3:2];
  assign emit_count = merge_flush ? {1'b0, pending_count != 2'd0} : full_words;

  always_comb begin
    case (full_words)
      2'd0:    next_codes = {sequence_codes[2], sequence_codes[1], sequence_codes[0]};
      2'd1:    next_codes = {sequence_codes[6], sequence_codes[5], sequence_codes[4]};
      default: next_codes = {sequence_codes[10], sequence_codes[9], sequence_codes[8]};
    endcase
  end

  // Output register, also the youngest tail update
  always_ff @(posedge gclk) begin
    cs_group   <= merge_group;
    cs_count   <= emit_count;
    cs_word0   <= {sequence_codes[3], sequence_codes[2], sequence_codes[1], sequence_codes[0]};
    cs_word1   <= {sequence_codes[7], sequence_codes[6], sequence_codes[5], sequence_codes[4]};
    cs_wc0     <= word_count;
    cs_end     <= merge_flush;
    cs_length  <= word_count + {12'd0, emit_count};
    cs_last    <= merge_flush & merge_last;
    tail_codes <= next_codes;
    tail_count <= merge_flush ? 2'd0 : total[1:0];
  end

  // Write register at the T0 and T1 pins and the older updates
  always_ff @(posedge gclk) begin
    store_group    <= cs_group;
    store_tail     <= tail_state;
    history1_group <= store_group;
    history1_tail  <= store_tail;
    history2_group <= history1_group;
    history2_tail  <= history1_tail;
    history3_tail  <= history2_tail;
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
      port_conflict: assert (!(tail_read && store_valid && request_group == store_group));
    end
  end
`endif

endmodule
