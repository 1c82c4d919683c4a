// Drain: the write arbiter in front of the AXI4 master. It chooses at burst
// boundaries among status records, merge intermediate bursts, directory bursts
// and staging chunks, pushes the address and collects the beats in a small W
// queue, so that a burst starts only when the queue has room for all its beats.
// Chunk beats come back from the staging store a fixed time after their read
// requests, and the queue entry they land in is the drain register.
module rie_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rot_start,
  input  logic         merge_start,
  input  logic         job_abort,
  input  logic         fabric_lost,
  input  logic [31:0]  seg_base,
  input  logic [31:0]  seg_stride,
  input  logic [31:0]  dir_addr,
  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  logic [7:0]   chunk_group,
  input  logic         chunk_bank,
  input  logic [11:0]  chunk_index,
  input  logic [2:0]   chunk_beats,
  output logic         rd_req,
  output logic [7:0]   rd_group,
  output logic         rd_bank,
  output logic [1:0]   rd_word,
  input  logic         rd_data_valid,
  input  logic [63:0]  rd_data,
  input  logic         dir_valid,
  input  logic [13:0]  dir_length,
  input  logic         dir_last,
  output logic         dir_ready,
  input  logic [1:0]   bank_hold,
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [31:0]  st_addr,
  input  logic [63:0]  st_data,
  input  logic         mw_valid,
  output logic         mw_ready,
  input  logic [31:0]  mw_addr,
  input  logic [2:0]   mw_beats,
  input  logic [255:0] mw_data,
  output logic         aw_valid,
  input  logic         aw_ready,
  output logic [31:0]  aw_addr,
  output logic [7:0]   aw_len,
  output logic         w_valid,
  input  logic         w_ready,
  output logic [63:0]  w_data,
  output logic [7:0]   w_strb,
  output logic         w_last,
  input  logic         b_valid,
  input  logic [1:0]   b_resp,
  output logic         writes_idle,
  output logic         axi_error,
  output logic         rot_drained,
  output logic [23:0]  seg_words_total,
  output logic [2:0]   read_latency_max
);

  // Ten entries keep back-to-back chunks at one beat a cycle. A chunk reserves
  // its beats when it starts and gets the last one back nine cycles later at
  // the soonest.
  localparam int QUEUE_BEATS = 10;

  typedef struct packed {
    logic [63:0] data;
    logic        first;
    logic        last;
  } beat_t;

  // Job clear, fabric loss. The start is registered here, so that the drain
  // drives its own clear fan-out. The first directory entry and the first
  // status check of a band come many cycles later.
  logic       rot_begin;
  logic       job_clear;
  logic [3:0] flush_count;
  logic       flush;
  logic       lost;
  logic       hold_job;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_begin <= 1'b0;
    end else begin
      rot_begin <= rot_start;
    end
  end

  assign job_clear = rot_begin | job_abort;
  assign flush = fabric_lost | (flush_count != 4'd0);
  assign hold_job = lost | job_abort;

  // After a fabric reset the read data still in flight is dropped, and no new
  // job burst starts until the job has been aborted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= 4'd0;
      lost <= 1'b0;
    end else begin
      if (fabric_lost) begin
        flush_count <= 4'd15;
      end else if (flush_count != 4'd0) begin
        flush_count <= flush_count - 4'd1;
      end
      if (fabric_lost) begin
        lost <= 1'b1;
      end else if (job_abort || rot_begin || merge_start) begin
        lost <= 1'b0;
      end
    end
  end

  // Chunk address, formed in two steps while the offer waits. The first step
  // reduces the eight stride multiples, the segment base and the chunk offset
  // to a sum and a carry word without any carry chain, and the second adds
  // the two.
  function automatic logic [63:0] compress(input logic [31:0] x, input logic [31:0] y,
                                           input logic [31:0] z);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = x ^ y ^ z;
    carry = {(x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]), 1'b0};
    return {carry, sum};
  endfunction

  logic [31:0] multiple [8];
  logic [31:0] offset;
  logic [63:0] level1 [3];
  logic [63:0] level2 [2];
  logic [63:0] level3;
  logic [63:0] level4;
  logic [63:0] level5;
  logic [31:0] address_sum;
  logic [31:0] address_carry;
  logic [31:0] chunk_address;
  logic [1:0]  offer_age;
  logic        chunk_address_ok;

  for (genvar b = 0; b < 8; b++) begin : g_multiple
    assign multiple[b] = chunk_group[b] ? seg_stride << b : 32'd0;
  end

  assign offset = {15'd0, chunk_index, 5'd0};

  // Carry-save tree, ten operands down to two
  assign level1[0] = compress(multiple[0], multiple[1], multiple[2]);
  assign level1[1] = compress(multiple[3], multiple[4], multiple[5]);
  assign level1[2] = compress(multiple[6], multiple[7], seg_base);
  assign level2[0] = compress(level1[0][31:0], level1[0][63:32], level1[1][31:0]);
  assign level2[1] = compress(level1[1][63:32], level1[2][31:0], level1[2][63:32]);
  assign level3 = compress(level2[0][31:0], level2[0][63:32], level2[1][31:0]);
  assign level4 = compress(level3[31:0], level3[63:32], level2[1][63:32]);
  assign level5 = compress(level4[31:0], level4[63:32], offset);

  always_ff @(posedge clk) begin
    address_sum <= level5[31:0];
    address_carry <= level5[63:32];
    chunk_address <= address_sum + address_carry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_age <= 2'd0;
    end else if (!chunk_valid || chunk_ready) begin
      offer_age <= 2'd0;
    end else if (offer_age != 2'd2) begin
      offer_age <= offer_age + 2'd1;
    end
  end

  assign chunk_address_ok = offer_age == 2'd2;

  // Burst starts
  logic [7:0] outstanding;
  logic [3:0] credits;
  logic       read_owed;
  logic       imm_busy;
  logic       imm_mw;
  logic [1:0] imm_beat;
  logic [1:0] imm_last_beat;
  logic [6:0] pending_valid;
  logic       mw_done;
  logic       can_start;
  logic       path_clear;
  logic       sequencer_free;
  logic       dir_burst_ready;
  logic       st_start;
  logic       mw_start;
  logic       dir_start;
  logic       chunk_start;
  logic       start;
  logic [3:0] reserve;
  logic [1:0] read_last_word;
  logic [3:0] dir_burst;

  assign read_owed = rd_req | (pending_valid != 7'd0);
  assign can_start = (~aw_valid | aw_ready) & (outstanding < 8'd254) & ~flush;
  assign path_clear = ~imm_busy & ~read_owed;
  assign sequencer_free = ~rd_req | (rd_word == read_last_word);

  assign st_start = st_valid & can_start & path_clear & (credits != 4'd0);
  assign mw_start = mw_valid & ~mw_done & ~st_valid & ~hold_job & can_start & path_clear
                  & (credits >= 4'(mw_beats));
  assign dir_start = dir_burst_ready & ~st_valid & ~mw_valid & ~hold_job & can_start & path_clear
                   & (credits >= 4'd4);

  // A waiting directory burst stops new chunks so that the read path empties
  assign chunk_start = chunk_valid & chunk_address_ok & ~st_valid & ~mw_valid & ~dir_burst_ready
                     & ~hold_job & can_start & sequencer_free & ~bank_hold[chunk_bank]
                     & (credits >= 4'(chunk_beats));

  assign start = st_start | mw_start | dir_start | chunk_start;
  assign chunk_ready = chunk_start;
  assign st_ready = st_start;

  always_comb begin
    if (st_start) begin
      reserve = 4'd1;
    end else if (mw_start) begin
      reserve = 4'(mw_beats);
    end else if (dir_start) begin
      reserve = 4'd4;
    end else if (chunk_start) begin
      reserve = 4'(chunk_beats);
    end else begin
      reserve = 4'd0;
    end
  end

  // Directory burst address, one edge behind dir_burst. The next directory
  // burst starts at least four cycles after dir_burst moves, and the first
  // one needs sixteen entries after the job clear, so the sum is always
  // settled when it is used.
  logic [31:0] dir_burst_address;

  always_ff @(posedge clk) begin
    dir_burst_address <= dir_addr + {23'd0, dir_burst, 5'd0};
  end

  // Address register
  logic aw_clk;
  logic aw_push;

  assign aw_push = aw_valid & aw_ready;

  rie_clock_gate u_aw_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (aw_clk)
  );

  // Selected by request in start priority order, which names the source of
  // any start
  always_ff @(posedge aw_clk) begin
    if (st_valid) begin
      aw_addr <= st_addr;
      aw_len <= 8'd0;
    end else if (mw_valid) begin
      aw_addr <= mw_addr;
      aw_len <= 8'(mw_beats - 3'd1);
    end else if (dir_burst_ready) begin
      aw_addr <= dir_burst_address;
      aw_len <= 8'd3;
    end else begin
      aw_addr <= chunk_address;
      aw_len <= 8'(chunk_beats - 3'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
    end else if (flush) begin
      aw_valid <= 1'b0;
    end else if (start) begin
      aw_valid <= 1'b1;
    end else if (aw_ready) begin
      aw_valid <= 1'b0;
    end
  end

  // Outstanding responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 8'd0;
    end else if (flush) begin
      outstanding <= 8'd0;
    end else begin
      outstanding <= outstanding + 8'(aw_push) - 8'(b_valid && outstanding != 8'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
    end else if (rot_begin || merge_start) begin
      axi_error <= 1'b0;
    end else if (b_valid && b_resp != 2'b00) begin
      axi_error <= 1'b1;
    end
  end

  // Beats of status records, merge bursts and directory bursts
  logic [63:0] dir_word [4];
  logic        imm_push;
  logic [1:0]  imm_beat_now;
  logic [63:0] imm_next;
  logic        imm_from_mw;
  logic        imm_final;
  beat_t       imm_item;

  assign imm_push = st_start | mw_start | dir_start | imm_busy;
  assign imm_beat_now = imm_busy ? imm_beat : 2'd0;
  assign imm_from_mw = mw_start | (imm_busy & imm_mw);
  assign imm_final = st_start
                   | (mw_start & (mw_beats == 3'd1))
                   | (imm_busy & (imm_beat == imm_last_beat));

  // The merge writer sees its burst taken one cycle after the last beat, from
  // a register, which keeps the start decision out of its pointer updates.
  // mw_valid is still high in that cycle and must not start the burst again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mw_done <= 1'b0;
    end else begin
      mw_done <= imm_from_mw & imm_final;
    end
  end

  assign mw_ready = mw_done;

  // The queue entry is written only when a burst starts or continues, and the
  // start priority already fixes the source then. The beat selects therefore
  // use the requests alone and stay off the start decision, whose inputs
  // (fabric_lost among them) arrive late.
  always_comb begin
    if (imm_busy) begin
      imm_item.data = imm_next;
      imm_item.last = imm_beat == imm_last_beat;
    end else if (st_valid) begin
      imm_item.data = st_data;
      imm_item.last = 1'b1;
    end else if (mw_valid) begin
      imm_item.data = mw_data[63:0];
      imm_item.last = mw_beats == 3'd1;
    end else begin
      imm_item.data = dir_word[0];
      imm_item.last = 1'b0;
    end
    imm_item.first = ~imm_busy;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imm_busy <= 1'b0;
    end else if (flush) begin
      imm_busy <= 1'b0;
    end else if (mw_start || dir_start) begin
      imm_busy <= ~imm_final;
    end else if (imm_busy && imm_final) begin
      imm_busy <= 1'b0;
    end
  end

  // Next beat of a merge or directory burst, chosen a cycle ahead so that
  // the beat select stays off the W queue inputs. Both sources hold their
  // words until the last beat has gone, since mw_data is held until mw_ready
  // and a directory word is rewritten only after it has been sent.
  logic [1:0] imm_following;

  assign imm_following = imm_busy ? imm_beat + 2'd1 : 2'd1;

  always_ff @(posedge clk) begin
    if (imm_busy ? imm_mw : mw_valid) begin
      imm_next <= mw_data[64 * imm_following +: 64];
    end else begin
      imm_next <= dir_word[imm_following];
    end
  end

  always_ff @(posedge clk) begin
    if (mw_start || dir_start) begin
      imm_mw <= mw_start;
      imm_beat <= 2'd1;
      imm_last_beat <= mw_start ? 2'(mw_beats - 3'd1) : 2'd3;
    end else if (imm_busy) begin
      imm_beat <= imm_beat + 2'd1;
    end
  end

  // Chunk reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      rd_word <= 2'd0;
    end else if (flush) begin
      rd_req <= 1'b0;
      rd_word <= 2'd0;
    end else if (chunk_start) begin
      rd_req <= 1'b1;
      rd_word <= 2'd0;
    end else if (rd_req) begin
      rd_req <= rd_word != read_last_word;
      rd_word <= rd_word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_start) begin
      rd_group <= chunk_group;
      rd_bank <= chunk_bank;
      read_last_word <= 2'(chunk_beats - 3'd1);
    end
  end

  // Read latency. Every request ages one step a cycle until its data arrives,
  // and data always answers the oldest request still waiting.
  logic [7:0] age_valid;
  logic [7:0] age_first;
  logic [7:0] age_last;
  logic [6:0] pending_first;
  logic [6:0] pending_last;
  logic [7:0] answered;
  logic [2:0] oldest;
  logic       arrival;
  logic       overdue;
  logic [3:0] latency;

  assign age_valid = {pending_valid, rd_req};
  assign age_first = {pending_first, rd_word == 2'd0};
  assign age_last = {pending_last, rd_word == read_last_word};
  assign arrival = rd_data_valid & ~flush;

  always_comb begin
    oldest = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (age_valid[k]) begin
        oldest = 3'(k);
      end
    end
  end

  assign answered = arrival ? (8'd1 << oldest) : 8'd0;
  assign overdue = age_valid[7] & ~answered[7];
  assign latency = {1'b0, oldest} + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 7'd0;
    end else if (flush) begin
      pending_valid <= 7'd0;
    end else begin
      pending_valid <= age_valid[6:0] & ~answered[6:0];
    end
  end

  always_ff @(posedge clk) begin
    pending_first <= age_first[6:0];
    pending_last <= age_last[6:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_latency_max <= 3'd0;
    end else if (rot_begin) begin
      read_latency_max <= 3'd0;
    end else if (overdue || (arrival && latency > 4'd7)) begin
      read_latency_max <= 3'd7;
    end else if (arrival && latency[2:0] > read_latency_max) begin
      read_latency_max <= latency[2:0];
    end
  end

  // W queue
  beat_t      queue [QUEUE_BEATS];
  logic [QUEUE_BEATS-1:0] queue_write;
  logic [QUEUE_BEATS-1:0] queue_read;
  logic [3:0] queue_count;
  logic [3:0] aw_lead;
  logic       queue_push;
  logic       queue_pop;
  beat_t      queue_item;
  beat_t      queue_head;

  // Both pointers are one-hot, so the entry enables and the head select
  // need no decoder
  function automatic logic [QUEUE_BEATS-1:0] next_slot(input logic [QUEUE_BEATS-1:0] slot);
    return {slot[QUEUE_BEATS-2:0], slot[QUEUE_BEATS-1]};
  endfunction

  assign queue_push = imm_push | arrival;

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < QUEUE_BEATS; i++) begin
      queue_head = queue_head | ({$bits(beat_t){queue_read[i]}} & queue[i]);
    end
  end

  // Read data and immediate beats never meet, and whatever is written during a
  // flush is dropped with the pointers
  always_comb begin
    if (!rd_data_valid) begin
      queue_item = imm_item;
    end else begin
      queue_item.data = rd_data;
      queue_item.first = age_first[oldest];
      queue_item.last = age_last[oldest];
    end
  end

  for (genvar i = 0; i < QUEUE_BEATS; i++) begin : g_queue
    logic entry_clk;

    rie_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (queue_push && queue_write[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    beat_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= queue_item;
    end

    assign queue[i] = entry_q;
  end

  // A burst's first beat never goes ahead of its address
  assign w_valid = (queue_count != 4'd0) & (~queue_head.first | (aw_lead != 4'd0));
  assign w_data = queue_head.data;
  assign w_last = queue_head.last;
  assign w_strb = 8'hff;
  assign queue_pop = w_valid & w_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= QUEUE_BEATS'(1);
      queue_read <= QUEUE_BEATS'(1);
      queue_count <= 4'd0;
      credits <= 4'(QUEUE_BEATS);
      aw_lead <= 4'd0;
    end else if (flush) begin
      queue_write <= QUEUE_BEATS'(1);
      queue_read <= QUEUE_BEATS'(1);
      queue_count <= 4'd0;
      credits <= 4'(QUEUE_BEATS);
      aw_lead <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_write <= next_slot(queue_write);
      end
      if (queue_pop) begin
        queue_read <= next_slot(queue_read);
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
      credits <= credits - reserve + 4'(queue_pop);
      aw_lead <= aw_lead + 4'(aw_push) - 4'(queue_pop & queue_head.first);
    end
  end

  // Directory: entries packed four to a word, words sent four to a burst
  logic [8:0]  dir_position;
  logic        dir_seen_last;
  logic [3:0]  word_full;
  logic [1:0]  entry_word;
  logic [1:0]  entry_field;
  logic        entry_write;
  logic        pad;
  logic        pad_zero;
  logic [3:0]  word_sent;
  logic [8:0]  dir_position_next;
  logic [3:0]  word_full_next;
  logic [1:0]  following_word;

  assign entry_word = dir_position[3:2];
  assign entry_field = dir_position[1:0];
  assign entry_write = dir_valid & ~job_clear;
  assign pad = dir_seen_last & (dir_position != 9'd256) & ~word_full[entry_word];
  assign pad_zero = pad & (entry_field == 2'd0);
  assign word_sent = (dir_start | (imm_busy & ~imm_mw)) ? (4'd1 << imm_beat_now) : 4'd0;
  assign dir_burst_ready = word_full == 4'b1111;

  always_comb begin
    dir_position_next = dir_position;
    word_full_next = word_full & ~word_sent;
    if (entry_write) begin
      dir_position_next = dir_position + 9'd1;
      if (entry_field == 2'd3) begin
        word_full_next[entry_word] = 1'b1;
      end
    end else if (pad) begin
      dir_position_next = {dir_position[8:2] + 7'd1, 2'b00};
      word_full_next[entry_word] = 1'b1;
    end
    if (job_clear) begin
      dir_position_next = 9'd0;
      word_full_next = 4'd0;
    end
  end

  assign following_word = dir_position_next[3:2] + 2'(dir_position_next[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_position <= 9'd0;
      word_full <= 4'd0;
      dir_seen_last <= 1'b0;
      dir_burst <= 4'd0;
      dir_ready <= 1'b0;
    end else begin
      dir_position <= dir_position_next;
      word_full <= word_full_next;
      if (job_clear) begin
        dir_seen_last <= 1'b0;
      end else if (entry_write && dir_last) begin
        dir_seen_last <= 1'b1;
      end
      if (job_clear) begin
        dir_burst <= 4'd0;
      end else if (dir_start) begin
        dir_burst <= dir_burst + 4'd1;
      end
      // An entry granted now arrives only next cycle, unseen by this decision,
      // so a grant in two cycles running needs two positions free.
      dir_ready <= ~word_full_next[dir_position_next[3:2]]
                 & (~dir_ready | ~word_full_next[following_word]);
    end
  end

  // The first entry of a word clears the rest of it, and padding only marks a
  // partly filled word full
  for (genvar w = 0; w < 4; w++) begin : g_dir_word
    logic word_clk;
    logic word_load;

    assign word_load = (entry_write | pad_zero) & (entry_word == 2'(w));

    rie_clock_gate u_word_gate (
      .clk     (clk),
      .enable  (word_load),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    logic [63:0] word_q;

    always_ff @(posedge word_clk) begin
      for (int f = 0; f < 4; f++) begin
        if (entry_write && entry_field == 2'(f)) begin
          word_q[16 * f +: 16] <= {2'b00, dir_length};
        end else if (entry_field == 2'd0) begin
          word_q[16 * f +: 16] <= 16'd0;
        end
      end
    end

    assign dir_word[w] = word_q;
  end

  // Job totals
  logic [17:0] chunks_expected;
  logic [17:0] chunks_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_words_total <= 24'd0;
      chunks_expected <= 18'd0;
      chunks_started <= 18'd0;
    end else if (job_clear) begin
      seg_words_total <= 24'd0;
      chunks_expected <= 18'd0;
      chunks_started <= 18'd0;
    end else begin
      if (entry_write) begin
        seg_words_total <= seg_words_total + 24'(dir_length);
        chunks_expected <= chunks_expected + 18'(dir_length[13:2]) + 18'(dir_length[1:0] != 2'd0);
      end
      if (chunk_start) begin
        chunks_started <= chunks_started + 18'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_drained <= 1'b0;
    end else begin
      rot_drained <= ~job_clear
                   & dir_seen_last
                   & (dir_position == 9'd256)
                   & (word_full == 4'd0)
                   & ~imm_busy
                   & (chunks_started == chunks_expected)
                   & ~read_owed
                   & (queue_count == 4'd0)
                   & ~aw_valid;
    end
  end

  assign writes_idle = (outstanding == 8'd0)
                     & ~aw_valid
                     & (queue_count == 4'd0)
                     & ~read_owed
                     & ~imm_busy
                     & (word_full == 4'd0);

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n)
    flush || !(imm_push && arrival))
    else $error("chunk beat and immediate beat in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n)
    flush || !(arrival && age_valid == 8'd0))
    else $error("read data without a request");
  assert property (@(posedge clk) disable iff (!rst_n)
    flush || !(queue_push && queue_count == 4'(QUEUE_BEATS)))
    else $error("W queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n)
    job_clear || !(entry_write && word_full[entry_word]))
    else $error("directory entry into a full word");
  assert property (@(posedge clk) disable iff (!rst_n)
    job_clear || !(entry_write && dir_position == 9'd256))
    else $error("more than 256 directory entries");
`endif

endmodule
