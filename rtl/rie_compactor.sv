// Group compactor: packs each word's lane codes behind the group's pending
// codes and emits the complete 64-bit words with their word numbers. The tail
// word of every group lives in T0 and T1, and its read-modify-write spans five
// edges from the macro read to the write, so we forward the five youngest tail
// updates. The four older ones and the macro read are selected a stage early
// into the return register, and only the youngest, the cs register, meets it
// at the merge. The lane codes are compacted while the tail read is in
// flight, which leaves only the merge in the one-cycle loop.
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
              | history1_valid;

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
    end else begin
      request_valid  <= lc_valid;
      fetch_valid    <= request_valid;
      capture_valid  <= fetch_valid;
      merge_valid    <= capture_valid;
      cs_valid       <= merge_valid;
      store_valid    <= cs_valid;
      history1_valid <= store_valid;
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

  // Tail request, the read address register at the T0 and T1 pins
  logic         request_known;
  logic [7:0]   request_group;
  logic         request_flush;
  logic         request_last;
  logic [127:0] request_codes;
  logic [7:0]   request_code_valid;

  always_ff @(posedge gclk) begin
    request_known      <= written[lc_group];
    request_group      <= lc_group;
    request_flush      <= (lc_kind == KIND_FLUSH);
    request_last       <= lc_last;
    request_codes      <= lc_codes;
    request_code_valid <= lc_code_valid;
  end

  // Slot of each lane code in the compacted word, from the valid bits ahead
  logic [2:0] request_slot [8];
  logic [3:0] request_count;

  always_comb begin
    logic [3:0] position;
    position = 4'd0;
    for (int i = 0; i < 8; i++) begin
      request_slot[i] = position[2:0];
      position        = position + {3'd0, request_code_valid[i]};
    end
    request_count = position;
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
  logic [7:0]   fetch_code_valid;
  logic [2:0]   fetch_slot [8];
  logic [3:0]   fetch_count;

  logic [7:0]   capture_group;
  logic         capture_flush;
  logic         capture_last;
  logic [127:0] capture_codes;
  logic [3:0]   capture_count;

  // Lane codes compacted in lane order, empty slots behind
  logic [127:0] packed_codes;

  always_comb begin
    packed_codes = '0;
    for (int m = 0; m < 8; m++) begin
      for (int i = 0; i < 8; i++) begin
        if (fetch_code_valid[i] && fetch_slot[i] == 3'(m)) begin
          packed_codes[16*m +: 16] = packed_codes[16*m +: 16] | fetch_codes[16*i +: 16];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    fetch_known      <= request_known;
    fetch_group      <= request_group;
    fetch_flush      <= request_flush;
    fetch_last       <= request_last;
    fetch_codes      <= request_codes;
    fetch_code_valid <= request_code_valid;
    fetch_slot       <= request_slot;
    fetch_count      <= request_count;
  end

  always_ff @(posedge gclk) begin
    capture_group <= fetch_group;
    capture_flush <= fetch_flush;
    capture_last  <= fetch_last;
    capture_codes <= packed_codes;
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

  // Forwarding selects, youngest first. Each hit is compared a stage ahead,
  // against the register that will hold that update when the word reaches
  // the capture stage, and the capture stage gets one-hot selects.
  logic [7:0]  history1_group;
  logic [63:0] history1_tail;
  logic [63:0] history2_tail;

  logic         merge_loop;
  logic         merge_loop_count;
  logic [63:0]  merge_tail;
  logic [7:0]   merge_group;
  logic         merge_flush;
  logic         merge_last;
  logic [127:0] merge_codes;

  logic [4:0] hit;

  assign hit[0] = capture_valid & (capture_group == fetch_group);
  assign hit[1] = merge_valid & (merge_group == fetch_group);
  assign hit[2] = cs_valid & (cs_group == fetch_group);
  assign hit[3] = store_valid & (store_group == fetch_group);
  assign hit[4] = history1_valid & (history1_group == fetch_group);

  // The macro word is never taken for a group in the loop. Its tail is still
  // in the pipeline, so the word is stale, or never written at the start of
  // a band, and only the loop select kept it out of the merge.
  logic       capture_loop;
  logic [4:0] capture_take;

  always_ff @(posedge gclk) begin
    capture_loop    <= hit[0];
    capture_take[0] <= hit[1];
    capture_take[1] <= hit[2] & ~hit[1];
    capture_take[2] <= hit[3] & ~|hit[2:1];
    capture_take[3] <= hit[4] & ~|hit[3:1];
    capture_take[4] <= fetch_known & ~|hit[4:0];
  end

  // Every source but the merge output itself is selected at the capture
  // stage, from the register that will hold it at the merge. Only the 2:1
  // select against the youngest update is left in the merge loop.
  logic [47:0] tail_codes;
  logic [1:0]  tail_count;
  logic [63:0] tail_state;
  logic [63:0] early_tail;

  assign tail_state = {cs_length, tail_count, tail_codes};

  assign early_tail = ({64{capture_take[0]}} & tail_state)
                    | ({64{capture_take[1]}} & store_tail)
                    | ({64{capture_take[2]}} & history1_tail)
                    | ({64{capture_take[3]}} & history2_tail)
                    | ({64{capture_take[4]}} & {tail1_rdata, tail0_rdata});

  // Word counts for each possible pending count, from the registered count
  logic [1:0] step_words [4];
  logic [1:0] step_emit [4];
  logic [1:0] step_rest [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] sum;
      sum           = 4'(p) + capture_count;
      step_words[p] = sum[3:2];
      step_emit[p]  = capture_flush ? {1'b0, p != 0} : sum[3:2];
      step_rest[p]  = capture_flush ? 2'd0 : sum[1:0];
    end
  end

  logic [1:0] merge_words [4];
  logic [1:0] merge_emit [4];
  logic [1:0] merge_rest [4];

  always_ff @(posedge gclk) begin
    merge_loop  <= capture_loop;
    merge_tail  <= early_tail;
    merge_group <= capture_group;
    merge_flush <= capture_flush;
    merge_last  <= capture_last;
    merge_codes <= capture_codes;
    merge_words <= step_words;
    merge_emit  <= step_emit;
    merge_rest  <= step_rest;
  end

  // A second copy of the loop select drives only the pending count and the
  // word number, away from the buffer tree of the 48 code bits. The block is
  // kept, because synthesis would otherwise merge the two identical flops.
  (* keep *)
  always_ff @(posedge gclk) begin
    merge_loop_count <= capture_loop;
  end

  // Tail word in use
  logic [47:0] pending_codes;
  logic [1:0]  pending_count;
  logic [13:0] word_count;

  assign pending_codes = merge_loop ? tail_codes : merge_tail[47:0];
  assign pending_count = merge_loop_count ? tail_count : merge_tail[49:48];
  assign word_count    = merge_loop_count ? cs_length : merge_tail[63:50];

  // Pending codes followed by the new ones, for each pending count
  logic [15:0] sequence_codes [4][11];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int x = 0; x < 11; x++) begin
        if (x < p) begin
          sequence_codes[p][x] = pending_codes[16*x +: 16];
        end else if (x - p < 8) begin
          sequence_codes[p][x] = merge_codes[16*(x-p) +: 16];
        end else begin
          sequence_codes[p][x] = 16'd0;
        end
      end
    end
  end

  // Complete words and the new pending codes. The leftover codes are chosen
  // for every pending count from the registered word counts, so the pending
  // count of the loop steers only the last multiplexer.
  logic [47:0] rest_codes [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      case (merge_words[p])
        2'd0:    rest_codes[p] = {sequence_codes[p][2], sequence_codes[p][1], sequence_codes[p][0]};
        2'd1:    rest_codes[p] = {sequence_codes[p][6], sequence_codes[p][5], sequence_codes[p][4]};
        default: rest_codes[p] = {sequence_codes[p][10], sequence_codes[p][9], sequence_codes[p][8]};
      endcase
    end
  end

  logic [1:0]   emit_count;
  logic [1:0]   next_count;
  logic [47:0]  next_codes;
  logic [127:0] next_words;

  assign emit_count = merge_emit[pending_count];
  assign next_count = merge_rest[pending_count];
  assign next_codes = rest_codes[pending_count];

  always_comb begin
    next_words = '0;
    for (int x = 0; x < 8; x++) begin
      next_words[16*x +: 16] = sequence_codes[pending_count][x];
    end
  end

  // Word number increments, formed for both sources of the word count and
  // for both emit counts before the loop select, so that merge_loop_count
  // meets only the last two multiplexers
  logic [13:0] loop_plus1;
  logic [13:0] loop_plus2;
  logic [13:0] tail_plus1;
  logic [13:0] tail_plus2;
  logic [1:0]  loop_emit;
  logic [1:0]  tail_emit;
  logic [13:0] loop_length;
  logic [13:0] tail_length;
  logic [13:0] next_length;

  assign loop_plus1 = cs_length + 14'd1;
  assign loop_plus2 = cs_length + 14'd2;
  assign tail_plus1 = merge_tail[63:50] + 14'd1;
  assign tail_plus2 = merge_tail[63:50] + 14'd2;
  assign loop_emit = merge_emit[tail_count];
  assign tail_emit = merge_emit[merge_tail[49:48]];

  always_comb begin
    case (loop_emit)
      2'd0:    loop_length = cs_length;
      2'd1:    loop_length = loop_plus1;
      default: loop_length = loop_plus2;
    endcase
    case (tail_emit)
      2'd0:    tail_length = merge_tail[63:50];
      2'd1:    tail_length = tail_plus1;
      default: tail_length = tail_plus2;
    endcase
  end

  assign next_length = merge_loop_count ? loop_length : tail_length;

  // Output register, also the youngest tail update
  always_ff @(posedge gclk) begin
    cs_group   <= merge_group;
    cs_count   <= emit_count;
    cs_word0   <= next_words[63:0];
    cs_word1   <= next_words[127:64];
    cs_wc0     <= word_count;
    cs_end     <= merge_flush;
    cs_length  <= next_length;
    cs_last    <= merge_flush & merge_last;
    tail_codes <= next_codes;
    tail_count <= next_count;
  end

  // Write register at the T0 and T1 pins and the older updates
  always_ff @(posedge gclk) begin
    store_group    <= cs_group;
    store_tail     <= tail_state;
    history1_group <= store_group;
    history1_tail  <= store_tail;
    history2_tail  <= history1_tail;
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
