// Staging unit alone, with every input free. Proves that the candidate's table
// row follows the chunk table and that the one-hot window follows the window
// number.
module rie_staging_candidate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rot_start,
  input  logic        job_abort,
  input  logic        pw_valid,
  input  logic        cs_valid,
  input  logic [7:0]  cs_group,
  input  logic [1:0]  cs_count,
  input  logic [63:0] cs_word0,
  input  logic [63:0] cs_word1,
  input  logic [13:0] cs_wc0,
  input  logic        cs_end,
  input  logic [13:0] cs_length,
  input  logic        cs_last,
  input  logic        chunk_ready,
  input  logic        rd_req,
  input  logic [7:0]  rd_group,
  input  logic        rd_bank,
  input  logic [1:0]  rd_word,
  input  logic        dir_ready
);

  // scan_en is held low: in scan shift every clock gate is open and the
  // registers form the scan chains, so no functional property applies there.
  // The drain proof ties it the same way.
  /* verilator lint_off PINCONNECTEMPTY */
  rie_staging u_staging (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .rot_start     (rot_start),
    .job_abort     (job_abort),
    .pw_valid      (pw_valid),
    .issue_ok      (),
    .cs_valid      (cs_valid),
    .cs_group      (cs_group),
    .cs_count      (cs_count),
    .cs_word0      (cs_word0),
    .cs_word1      (cs_word1),
    .cs_wc0        (cs_wc0),
    .cs_end        (cs_end),
    .cs_length     (cs_length),
    .cs_last       (cs_last),
    .chunk_valid   (),
    .chunk_ready   (chunk_ready),
    .chunk_group   (),
    .chunk_bank    (),
    .chunk_index   (),
    .chunk_beats   (),
    .rd_req        (rd_req),
    .rd_group      (rd_group),
    .rd_bank       (rd_bank),
    .rd_word       (rd_word),
    .rd_data_valid (),
    .rd_data       (),
    .dir_valid     (),
    .dir_length    (),
    .dir_last      (),
    .dir_ready     (dir_ready),
    .bank_hold     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The proof starts in reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always @(*) if (!started) assume (!rst_n);

  // Every formal step is half a clock period; rie_formal_clock makes clk
  // toggle on every step. The gated registers load through the latch and AND
  // of the gate model, so they keep their value while their enable is low, as
  // in the cell.
  rie_formal_clock u_clock (.clk (clk));

  // No other input is constrained: both properties hold for any input
  // sequence, including those the unit's own interface checks reject.

  always @(*) if (rst_n) begin
    // The two assertions of rie_staging.sv
    candidate_row: assert (!(u_staging.candidate_valid
                             && u_staging.candidate_last != u_staging.last_word[u_staging.candidate_slot[8:1]]));
    window_one_hot: assert (u_staging.window_select == 64'd1 << u_staging.window);

    // Helper that makes the candidate property inductive: the decoded copies
    // of the completion group that clock the table rows match the group the
    // candidate compares against. Every register involved loads on every
    // clock, so this holds from the first clock edge on.
    completion_decode: assert (u_staging.completion_high == 8'd1 << u_staging.completion_group[7:5]
                               && u_staging.completion_middle == 8'd1 << u_staging.completion_group[4:2]
                               && u_staging.completion_low == 4'd1 << u_staging.completion_group[1:0]);
  end

endmodule
