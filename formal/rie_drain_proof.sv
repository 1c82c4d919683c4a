// Staging store and drain as rie_top connects them, with every other input free
module rie_drain_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rot_start,
  input  logic         merge_start,
  input  logic         job_abort,
  input  logic         fabric_lost,
  input  logic         pw_valid,
  input  logic         cs_valid,
  input  logic [7:0]   cs_group,
  input  logic [1:0]   cs_count,
  input  logic [63:0]  cs_word0,
  input  logic [63:0]  cs_word1,
  input  logic [13:0]  cs_wc0,
  input  logic         cs_end,
  input  logic [13:0]  cs_length,
  input  logic         cs_last,
  input  logic [31:0]  seg_base,
  input  logic [31:0]  seg_stride,
  input  logic [31:0]  dir_addr,
  input  logic         st_valid,
  input  logic [31:0]  st_addr,
  input  logic [63:0]  st_data,
  input  logic         mw_valid,
  input  logic [31:0]  mw_addr,
  input  logic [2:0]   mw_beats,
  input  logic [255:0] mw_data,
  input  logic         aw_ready,
  input  logic         w_ready,
  input  logic         b_valid,
  input  logic [1:0]   b_resp
);

  logic        issue_ok;
  logic        chunk_valid;
  logic        chunk_ready;
  logic [7:0]  chunk_group;
  logic        chunk_bank;
  logic [11:0] chunk_index;
  logic [2:0]  chunk_beats;
  logic        rd_req;
  logic [7:0]  rd_group;
  logic        rd_bank;
  logic [1:0]  rd_word;
  logic        rd_data_valid;
  logic [63:0] rd_data;
  logic        dir_valid;
  logic [13:0] dir_length;
  logic        dir_last;
  logic        dir_ready;
  logic [1:0]  bank_hold;

  /* verilator lint_off PINCONNECTEMPTY */
  rie_staging u_staging (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .rot_start     (rot_start),
    .job_abort     (job_abort),
    .pw_valid      (pw_valid),
    .issue_ok      (issue_ok),
    .cs_valid      (cs_valid),
    .cs_group      (cs_group),
    .cs_count      (cs_count),
    .cs_word0      (cs_word0),
    .cs_word1      (cs_word1),
    .cs_wc0        (cs_wc0),
    .cs_end        (cs_end),
    .cs_length     (cs_length),
    .cs_last       (cs_last),
    .chunk_valid   (chunk_valid),
    .chunk_ready   (chunk_ready),
    .chunk_group   (chunk_group),
    .chunk_bank    (chunk_bank),
    .chunk_index   (chunk_index),
    .chunk_beats   (chunk_beats),
    .rd_req        (rd_req),
    .rd_group      (rd_group),
    .rd_bank       (rd_bank),
    .rd_word       (rd_word),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .dir_valid     (dir_valid),
    .dir_length    (dir_length),
    .dir_last      (dir_last),
    .dir_ready     (dir_ready),
    .bank_hold     (bank_hold)
  );

  rie_drain u_drain (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .rot_start        (rot_start),
    .merge_start      (merge_start),
    .job_abort        (job_abort),
    .fabric_lost      (fabric_lost),
    .seg_base         (seg_base),
    .seg_stride       (seg_stride),
    .dir_addr         (dir_addr),
    .chunk_valid      (chunk_valid),
    .chunk_ready      (chunk_ready),
    .chunk_group      (chunk_group),
    .chunk_bank       (chunk_bank),
    .chunk_index      (chunk_index),
    .chunk_beats      (chunk_beats),
    .rd_req           (rd_req),
    .rd_group         (rd_group),
    .rd_bank          (rd_bank),
    .rd_word          (rd_word),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data),
    .dir_valid        (dir_valid),
    .dir_length       (dir_length),
    .dir_last         (dir_last),
    .dir_ready        (dir_ready),
    .bank_hold        (bank_hold),
    .st_valid         (st_valid),
    .st_ready         (),
    .st_addr          (st_addr),
    .st_data          (st_data),
    .mw_valid         (mw_valid),
    .mw_ready         (),
    .mw_addr          (mw_addr),
    .mw_beats         (mw_beats),
    .mw_data          (mw_data),
    .aw_valid         (),
    .aw_ready         (aw_ready),
    .aw_addr          (),
    .aw_len           (),
    .w_valid          (),
    .w_ready          (w_ready),
    .w_data           (),
    .w_strb           (),
    .w_last           (),
    .b_valid          (b_valid),
    .b_resp           (b_resp),
    .writes_idle      (),
    .axi_error        (),
    .rot_drained      (),
    .seg_words_total  (),
    .read_latency_max ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The proof starts in reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always @(*) if (!started) assume (!rst_n);

  // Every formal step is half a clock period. The gated registers load
  // through the latch and AND of the gate model, so they keep their value
  // while their enable is low, as in the cell.
  rie_formal_clock u_clock (.clk (clk));

`ifdef DRAINED
  // The staging unit's chunk in the drain and the drain's read sequencer
  logic       drain_valid;
  logic [1:0] drain_last_word;
  logic [1:0] read_last_word;

  assign drain_valid = u_staging.drain_valid;
  assign drain_last_word = u_staging.drain_last_word;
  assign read_last_word = u_drain.read_last_word;

  // The mutant drops rd_req from drained, so it differs only in this state
  always @(*) if (rst_n) begin
    mutant_same: assert (!(drain_valid && !rd_req && rd_word == drain_last_word));

    // Helpers that make the property inductive. After a flush cut a chunk
    // short, the sequencer is parked at word 0 of a chunk of two beats or more.
    parked: assert (!(drain_valid && !rd_req) || (rd_word == 2'd0 && drain_last_word != 2'd0));
    same_chunk: assert (!(drain_valid && rd_req) || drain_last_word == read_last_word);
    in_chunk: assert (!(drain_valid && rd_req) || rd_word <= drain_last_word);
  end
`endif

`ifdef WRITES_IDLE
  // Intermediate bursts have one to four beats
  always @(*) if (mw_valid) assume (mw_beats >= 3'd1 && mw_beats <= 3'd4);

  // W queue pointers as indices
  localparam int QUEUE_BEATS = 10;

  function automatic int slot_index(input logic [QUEUE_BEATS-1:0] slot);
    int index = 0;
    for (int i = 0; i < QUEUE_BEATS; i++) begin
      if (slot[i]) index = i;
    end
    return index;
  endfunction

  int read_index;
  int write_index;
  int queue_count;

  assign read_index = slot_index(u_drain.queue_read);
  assign write_index = slot_index(u_drain.queue_write);
  assign queue_count = int'(u_drain.queue_count);

  // Beats still to enter the queue: the rest of an immediate burst, the rest
  // of a chunk's reads and the reads waiting for data
  int imm_left;
  int read_left;
  int pending_reads;

  assign imm_left = u_drain.imm_busy ? int'(u_drain.imm_last_beat) - int'(u_drain.imm_beat) + 1 : 0;
  assign read_left = u_drain.rd_req ? int'(u_drain.read_last_word) - int'(rd_word) + 1 : 0;
  assign pending_reads = $countones(u_drain.pending_valid);

  // First beats in the queue and on their way to it
  int first_queued;
  int first_flying;

  always @(*) begin
    first_queued = 0;
    for (int i = 0; i < QUEUE_BEATS; i++) begin
      if ((i - read_index + QUEUE_BEATS) % QUEUE_BEATS < queue_count && u_drain.queue[i].first)
        first_queued = first_queued + 1;
    end
    first_flying = int'(rd_req && rd_word == 2'd0);
    for (int k = 0; k < 7; k++) begin
      if (u_drain.pending_valid[k] && u_drain.pending_first[k])
        first_flying = first_flying + 1;
    end
  end

  always @(*) if (rst_n) begin
    // The mutant drops ~aw_valid from writes_idle. While an address waits, the
    // first beat of its burst should be owed, in the W queue or being built.
    mutant_same: assert (!u_drain.aw_valid || u_drain.queue_count != 4'd0 || u_drain.read_owed
                         || u_drain.imm_busy || u_drain.outstanding != 8'd0
                         || u_drain.word_full != 4'd0);

    // Helpers that make it inductive. Every first beat that has not left the
    // queue belongs to an address that waits or has been pushed.
    first_owed: assert (first_queued + first_flying >= int'(u_drain.aw_lead) + int'(u_drain.aw_valid));

    // Queue ring and credits
    ring_read: assert ($countones(u_drain.queue_read) == 1);
    ring_write: assert ($countones(u_drain.queue_write) == 1);
    ring_count: assert (queue_count <= QUEUE_BEATS
                        && write_index == (read_index + queue_count) % QUEUE_BEATS);
    credits_kept: assert (int'(u_drain.credits) + queue_count + imm_left + read_left + pending_reads
                          == QUEUE_BEATS);
    imm_beats: assert (!u_drain.imm_busy
                       || (u_drain.imm_beat >= 2'd1 && u_drain.imm_beat <= u_drain.imm_last_beat));
    read_words: assert (!rd_req || rd_word <= u_drain.read_last_word);
    chunk_size: assert (!chunk_valid || (chunk_beats >= 3'd1 && chunk_beats <= 3'd4));

    // Read data comes three cycles after the request, once a flush has let
    // the requests before it pass
    flush_clear: assert (u_drain.flush_count == 4'd0 || (!rd_req && u_drain.pending_valid == 7'd0));
    read_timing: assert (u_drain.flush_count > 4'd12
                         || u_staging.read_stage_valid == u_drain.pending_valid[2:0]);
    read_age: assert (u_drain.pending_valid[6:3] == 4'd0);
    flush_tail: assert ((u_drain.flush_count != 4'd14 || !u_staging.read_stage_valid[1])
                        && (u_drain.flush_count != 4'd13 || u_staging.read_stage_valid[2:1] == 2'd0));

    // Chunk data never lands on a beat of an immediate burst
    imm_apart: assert (imm_left < 1 || !u_drain.pending_valid[2]);
    imm_apart2: assert (imm_left < 2 || !u_drain.pending_valid[1]);
    imm_apart3: assert (imm_left < 3 || !u_drain.pending_valid[0]);
  end
`endif

endmodule
