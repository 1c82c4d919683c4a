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
  // The mutant drops ~aw_valid from writes_idle. While an address waits, the
  // first beat of its burst should be owed, in the W queue or being built.
  always @(*) if (rst_n) begin
    mutant_same: assert (!u_drain.aw_valid || u_drain.queue_count != 4'd0 || u_drain.read_owed
                         || u_drain.imm_busy || u_drain.outstanding != 8'd0
                         || u_drain.word_full != 4'd0);
  end
`endif

endmodule
