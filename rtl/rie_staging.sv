// Run staging store: the write buffer, the four staging macros and the chunk
// table. Words leave the buffer in order, up to two a cycle into different
// macros, and wait at the head while their chunk slot still holds an undrained
// chunk. A chunk is full once its fourth word, or the last word of its segment,
// is written. Full chunks are offered to the drain one at a time, the chunk that
// blocks the head first and otherwise the next one found by a scan of eight
// slots a cycle.
module rie_staging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rot_start,
  input  logic        job_abort,
  input  logic        pw_valid,
  output logic        issue_ok,
  input  logic        cs_valid,
  input  logic [7:0]  cs_group,
  input  logic [1:0]  cs_count,
  input  logic [63:0] cs_word0,
  input  logic [63:0] cs_word1,
  input  logic [13:0] cs_wc0,
  input  logic        cs_end,
  input  logic [13:0] cs_length,
  input  logic        cs_last,
  output logic        chunk_valid,
  input  logic        chunk_ready,
  output logic [7:0]  chunk_group,
  output logic        chunk_bank,
  output logic [11:0] chunk_index,
  output logic [2:0]  chunk_beats,
  input  logic        rd_req,
  input  logic [7:0]  rd_group,
  input  logic        rd_bank,
  input  logic [1:0]  rd_word,
  output logic        rd_data_valid,
  output logic [63:0] rd_data,
  output logic        dir_valid,
  output logic [13:0] dir_length,
  output logic        dir_last,
  input  logic        dir_ready,
  output logic [1:0]  bank_hold
);

  // The buffer is two head registers and a ring of 38 entries, kept in halves
  // of even and odd positions. The two words written or read in one cycle then
  // never share a half.
  localparam int BUFFER_WORDS = 40;
  localparam int RING_HALF = (BUFFER_WORDS - 2) / 2;

  // A segment holds at most 1,376 words, which 11 bits number
  localparam int WORD_BITS = 11;
  localparam int INDEX_BITS = WORD_BITS - 2;

  typedef struct packed {
    logic [63:0]          data;
    logic [7:0]           group;
    logic [WORD_BITS-1:0] word;
    logic                 has_word;
    logic                 ends;
    logic                 last;
  } entry_t;

  function automatic logic [4:0] next_index(input logic [4:0] index);
    return (index == 5'(RING_HALF - 1)) ? 5'd0 : index + 5'd1;
  endfunction

  // A word completes its chunk as the fourth word or the last of its segment. A
  // marker holds the last word number and completes a partial chunk.
  function automatic logic completes(input entry_t item);
    return item.has_word ? ((item.word[1:0] == 2'd3) | item.ends) : (item.word[1:0] != 2'd3);
  endfunction

  // Full bit of a slot one cycle on, after the completion and drain of this cycle
  function automatic logic full_after(
    input logic       full_now,
    input logic [8:0] slot,
    input logic       set_valid,
    input logic [8:0] set_slot,
    input logic       clear_valid,
    input logic [8:0] clear_slot
  );
    return (set_valid & (set_slot == slot)) | (full_now & ~(clear_valid & (clear_slot == slot)));
  endfunction

  // Job clear and abort window. The units in front may still send words of
  // the aborted job for 16 cycles, and those are dropped.
  logic       job_clear;
  logic [4:0] quiet_count;
  logic       quiet;

  assign job_clear = rot_start | job_abort;
  assign quiet = quiet_count != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 5'd0;
    end else if (job_abort) begin
      quiet_count <= 5'd16;
    end else if (quiet) begin
      quiet_count <= quiet_count - 5'd1;
    end
  end

  // Slot state, updated further below
  logic [511:0]         full;
  logic                 completion_valid;
  logic [8:0]           completion_slot;
  logic                 drained;
  logic [8:0]           drain_slot;

  // Incoming words
  logic                 take;
  logic                 marker;
  logic                 end_on_word0;
  logic [WORD_BITS-1:0] word0_number;
  logic [WORD_BITS-1:0] word1_number;
  logic [1:0]           push_count;
  entry_t               item0;
  entry_t               item1;

  assign take = cs_valid & ~quiet & ~job_clear;
  assign marker = cs_end & (cs_count == 2'd0);
  assign end_on_word0 = cs_end & (cs_count == 2'd1);
  assign word0_number = cs_wc0[WORD_BITS-1:0];
  assign word1_number = word0_number + 1'b1;

  // A tail flush without words leaves a marker entry with the last word number
  // of the segment. Its partial chunk then completes in buffer order.
  always_comb begin
    item0.data = cs_word0;
    item0.group = cs_group;
    item0.word = marker ? cs_length[WORD_BITS-1:0] - 1'b1 : word0_number;
    item0.has_word = ~marker;
    item0.ends = marker | end_on_word0;
    item0.last = cs_last & (marker | end_on_word0);
    item1.data = cs_word1;
    item1.group = cs_group;
    item1.word = word1_number;
    item1.has_word = 1'b1;
    item1.ends = cs_end;
    item1.last = cs_last & cs_end;
  end

  always_comb begin
    if (!take) begin
      push_count = 2'd0;
    end else if (marker) begin
      push_count = 2'd1;
    end else begin
      push_count = cs_count;
    end
  end

  // Entry stage. Incoming words wait here for one cycle so that the slot lookup
  // starts from local registers, with the group already decoded into two
  // one-hot halves. The words count in occupancy from the cycle they arrive,
  // so the issue window below also covers the stage.
  logic [1:0]  stage_count;
  entry_t      stage_item0;
  entry_t      stage_item1;
  logic [15:0] stage_high;
  logic [15:0] stage_low;
  logic        stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_count <= 2'd0;
    end else begin
      stage_count <= push_count;
    end
  end

  rie_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_item0 <= item0;
    stage_item1 <= item1;
    stage_high <= 16'd1 << cs_group[7:4];
    stage_low <= 16'd1 << cs_group[3:0];
  end

  // Full bits of the staged words' slots, as they will be next cycle
  logic [1:0] stage_row [16];
  logic [1:0] group_full;
  logic       item0_full;
  logic       item1_full;

  always_comb begin
    group_full = '0;
    for (int h = 0; h < 16; h++) begin
      stage_row[h] = '0;
      for (int l = 0; l < 16; l++) begin
        if (stage_low[l]) begin
          stage_row[h] = stage_row[h] | full[32 * h + 2 * l +: 2];
        end
      end
      if (stage_high[h]) begin
        group_full = group_full | stage_row[h];
      end
    end
  end

  assign item0_full = full_after(group_full[stage_item0.word[2]], {stage_item0.group, stage_item0.word[2]},
                                 completion_valid, completion_slot, drained, drain_slot);
  assign item1_full = full_after(group_full[stage_item1.word[2]], {stage_item1.group, stage_item1.word[2]},
                                 completion_valid, completion_slot, drained, drain_slot);

  // Ring pointers. Each half keeps its own pointer, so no index arithmetic
  // sits in front of the entry select. The read pointers are one-hot because
  // each of their bits would otherwise drive the select of every entry bit.
  logic [4:0]           write_index;
  logic [4:0]           even_write_index;
  logic                 write_odd;
  logic [RING_HALF-1:0] odd_read_select;
  logic [RING_HALF-1:0] even_read_select;
  logic                 read_odd;
  logic [5:0] ring_count;
  logic [1:0] ring_take;
  logic [5:0] occupancy;
  logic [1:0] pop_count;
  logic       even_write;
  logic       odd_write;

  assign even_write = (stage_count != 2'd0 && !write_odd) || (stage_count == 2'd2 && write_odd);
  assign odd_write = (stage_count != 2'd0 && write_odd) || (stage_count == 2'd2 && !write_odd);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 5'd0;
      even_write_index <= 5'd0;
      write_odd <= 1'b0;
      odd_read_select <= RING_HALF'(1);
      even_read_select <= RING_HALF'(1);
      read_odd <= 1'b0;
      ring_count <= 6'd0;
      occupancy <= 6'd0;
    end else if (job_clear) begin
      write_index <= 5'd0;
      even_write_index <= 5'd0;
      write_odd <= 1'b0;
      odd_read_select <= RING_HALF'(1);
      even_read_select <= RING_HALF'(1);
      read_odd <= 1'b0;
      ring_count <= 6'd0;
      occupancy <= 6'd0;
    end else begin
      if (odd_write) begin
        write_index <= next_index(write_index);
      end
      if (even_write) begin
        even_write_index <= next_index(even_write_index);
      end
      if (stage_count == 2'd1) begin
        write_odd <= ~write_odd;
      end
      if (ring_take == 2'd2 || (ring_take == 2'd1 && read_odd)) begin
        odd_read_select <= {odd_read_select[RING_HALF-2:0], odd_read_select[RING_HALF-1]};
      end
      if (ring_take == 2'd2 || (ring_take == 2'd1 && !read_odd)) begin
        even_read_select <= {even_read_select[RING_HALF-2:0], even_read_select[RING_HALF-1]};
      end
      if (ring_take == 2'd1) begin
        read_odd <= ~read_odd;
      end
      ring_count <= ring_count + 6'(stage_count) - 6'(ring_take);
      occupancy <= occupancy + 6'(push_count) - 6'(pop_count);
    end
  end

  // Ring storage
  entry_t     even_entry [RING_HALF];
  entry_t     odd_entry [RING_HALF];
  entry_t     even_item;
  entry_t     odd_item;
  logic       even_item_full;
  logic       odd_item_full;
  logic       even_full_next [RING_HALF];
  logic       odd_full_next [RING_HALF];

  assign even_item = write_odd ? stage_item1 : stage_item0;
  assign odd_item = write_odd ? stage_item0 : stage_item1;
  assign even_item_full = write_odd ? item1_full : item0_full;
  assign odd_item_full = write_odd ? item0_full : item1_full;

  for (genvar i = 0; i < RING_HALF; i++) begin : g_entry
    logic   even_clk;
    logic   odd_clk;
    entry_t even_q;
    entry_t odd_q;

    rie_clock_gate u_even_gate (
      .clk     (clk),
      .enable  (even_write && even_write_index == 5'(i)),
      .scan_en (scan_en),
      .gclk    (even_clk)
    );

    rie_clock_gate u_odd_gate (
      .clk     (clk),
      .enable  (odd_write && write_index == 5'(i)),
      .scan_en (scan_en),
      .gclk    (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_q <= even_item;
    end

    always_ff @(posedge odd_clk) begin
      odd_q <= odd_item;
    end

    assign even_entry[i] = even_q;
    assign odd_entry[i] = odd_q;

    // Full bit of the entry's slot, followed every cycle so that the head
    // never looks it up in the 512-bit table
    logic even_full_q;
    logic odd_full_q;

    assign even_full_next[i] = full_after(even_full_q, {even_q.group, even_q.word[2]},
                                          completion_valid, completion_slot, drained, drain_slot);
    assign odd_full_next[i] = full_after(odd_full_q, {odd_q.group, odd_q.word[2]},
                                         completion_valid, completion_slot, drained, drain_slot);

    always_ff @(posedge clk) begin
      if (even_write && even_write_index == 5'(i)) begin
        even_full_q <= even_item_full;
      end else begin
        even_full_q <= even_full_next[i];
      end
      if (odd_write && write_index == 5'(i)) begin
        odd_full_q <= odd_item_full;
      end else begin
        odd_full_q <= odd_full_next[i];
      end
    end
  end

  entry_t even_out;
  entry_t odd_out;
  entry_t ring0;
  entry_t ring1;

  logic   even_out_full;
  logic   odd_out_full;
  logic   ring0_full;
  logic   ring1_full;

  always_comb begin
    even_out = '0;
    odd_out = '0;
    even_out_full = 1'b0;
    odd_out_full = 1'b0;
    for (int i = 0; i < RING_HALF; i++) begin
      if (even_read_select[i]) begin
        even_out = even_out | even_entry[i];
        even_out_full = even_out_full | even_full_next[i];
      end
      if (odd_read_select[i]) begin
        odd_out = odd_out | odd_entry[i];
        odd_out_full = odd_out_full | odd_full_next[i];
      end
    end
  end

  assign ring0 = read_odd ? odd_out : even_out;
  assign ring1 = read_odd ? even_out : odd_out;
  assign ring0_full = read_odd ? odd_out_full : even_out_full;
  assign ring1_full = read_odd ? even_out_full : odd_out_full;

  // Head registers, the two oldest entries, refilled from the ring behind every
  // write. The slot lookup starts straight from them.
  entry_t     head_a;
  entry_t     head_b;
  logic       a_present;
  logic       b_present;
  logic [1:0] head_count;
  logic [1:0] head_left;
  logic       head_clk;

  assign head_count = {1'b0, a_present} + {1'b0, b_present};
  assign head_left = head_count - pop_count;

  always_comb begin
    if (head_left == 2'd2 || ring_count == 6'd0) begin
      ring_take = 2'd0;
    end else if (head_left == 2'd1 || ring_count == 6'd1) begin
      ring_take = 2'd1;
    end else begin
      ring_take = 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_present <= 1'b0;
      b_present <= 1'b0;
    end else if (job_clear) begin
      a_present <= 1'b0;
      b_present <= 1'b0;
    end else begin
      a_present <= (head_left + ring_take) != 2'd0;
      b_present <= (head_left + ring_take) == 2'd2;
    end
  end

  rie_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (pop_count != 2'd0 || (!b_present && ring_count != 6'd0)),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_left == 2'd0) begin
      head_a <= ring0;
      head_b <= ring1;
    end else if (head_left == 2'd1) begin
      head_a <= (pop_count == 2'd0) ? head_a : head_b;
      head_b <= ring0;
    end
  end

  // Full bits of the head slots follow the head words. They are updated every
  // cycle, also while the head registers hold.
  logic [8:0] a_slot;
  logic [8:0] b_slot;
  logic       a_full;
  logic       b_full;
  logic       a_full_next;
  logic       b_full_next;

  assign a_slot = {head_a.group, head_a.word[2]};
  assign b_slot = {head_b.group, head_b.word[2]};

  assign a_full_next = full_after(a_full, a_slot, completion_valid, completion_slot, drained, drain_slot);
  assign b_full_next = full_after(b_full, b_slot, completion_valid, completion_slot, drained, drain_slot);

  always_ff @(posedge clk) begin
    if (head_left == 2'd0) begin
      a_full <= ring0_full;
      b_full <= ring1_full;
    end else if (head_left == 2'd1) begin
      a_full <= (pop_count == 2'd0) ? a_full_next : b_full_next;
      b_full <= ring0_full;
    end else begin
      a_full <= a_full_next;
      b_full <= b_full_next;
    end
  end

  // Write decision
  logic [1:0]   a_macro;
  logic [1:0]   b_macro;
  logic [1:0]   read_macro;
  logic         a_blocked;
  logic         b_blocked;
  logic         a_go;
  logic         b_go;
  logic         a_writable;
  logic         b_writable;

  assign a_macro = {head_a.word[2], head_a.word[0]};
  assign b_macro = {head_b.word[2], head_b.word[0]};
  assign read_macro = {rd_bank, rd_word[0]};
  assign a_blocked = head_a.has_word & a_full;
  assign b_blocked = head_b.has_word & b_full;

  assign a_go = a_present
              & ~(a_blocked | (head_a.has_word & rd_req & (read_macro == a_macro)))
              & (~head_a.ends | dir_ready);

  // The second word goes only beside the first, into another macro, and never
  // completes a chunk or ends a segment in the same cycle as the first.
  assign b_go = a_go & b_present
              & ~(b_blocked | (head_b.has_word & rd_req & (read_macro == b_macro)))
              & ~(head_a.has_word & head_b.has_word & (a_macro == b_macro))
              & ~(completes(head_a) & completes(head_b))
              & ~(head_a.ends & head_b.ends)
              & (~head_b.ends | dir_ready);

  assign pop_count = {1'b0, a_go} + {1'b0, b_go};

  assign a_writable = a_present & head_a.has_word & ~a_blocked;
  assign b_writable = a_writable & b_present & head_b.has_word & ~b_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_hold <= 2'b00;
    end else begin
      bank_hold[0] <= (a_writable & ~head_a.word[2]) | (b_writable & ~head_b.word[2]);
      bank_hold[1] <= (a_writable & head_a.word[2]) | (b_writable & head_b.word[2]);
    end
  end

  // Macro pin registers and the staging macros
  logic [63:0] capture [4];
  logic [3:0]  ram_en;
  logic [3:0]  ram_we;
  logic [8:0]  ram_addr [4];
  logic [63:0] ram_wdata [4];

  // The second head word never writes the macro of the first, so the address
  // and data selects follow from the head registers alone and stay off the
  // go decisions.
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic read_hit;
    logic a_here;
    logic write_a;
    logic write_b;
    logic data_clk;

    assign read_hit = rd_req & (read_macro == 2'(m));
    assign a_here = head_a.has_word & (a_macro == 2'(m));
    assign write_a = a_go & a_here;
    assign write_b = b_go & head_b.has_word & (b_macro == 2'(m));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_en[m] <= 1'b0;
        ram_we[m] <= 1'b0;
      end else begin
        ram_en[m] <= read_hit | write_a | write_b;
        ram_we[m] <= write_a | write_b;
      end
    end

    always_ff @(posedge clk) begin
      if (read_hit) begin
        ram_addr[m] <= {rd_group, rd_word[1]};
      end else if (a_here) begin
        ram_addr[m] <= {head_a.group, head_a.word[1]};
      end else begin
        ram_addr[m] <= {head_b.group, head_b.word[1]};
      end
    end

    rie_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (write_a | write_b),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    logic [63:0] data_q;

    always_ff @(posedge data_clk) begin
      data_q <= a_here ? head_a.data : head_b.data;
    end

    assign ram_wdata[m] = data_q;
  end

  rie_sram_1p_512x64 u_stage0 (
    .clk   (clk),
    .en    (ram_en[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (capture[0])
  );

  rie_sram_1p_512x64 u_stage1 (
    .clk   (clk),
    .en    (ram_en[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (capture[1])
  );

  rie_sram_1p_512x64 u_stage2 (
    .clk   (clk),
    .en    (ram_en[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata[2]),
    .rdata (capture[2])
  );

  rie_sram_1p_512x64 u_stage3 (
    .clk   (clk),
    .en    (ram_en[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata[3]),
    .rdata (capture[3])
  );

  // Read path: pin register, macro, capture register, bank multiplexer
  logic [3:1] read_stage_valid;
  logic [1:0] read_stage_macro [1:2];
  logic [3:0] read_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_valid <= 3'b000;
    end else begin
      read_stage_valid <= {read_stage_valid[2:1], rd_req};
    end
  end

  always_ff @(posedge clk) begin
    read_stage_macro[1] <= read_macro;
    read_stage_macro[2] <= read_stage_macro[1];
    read_pick <= 4'd1 << read_stage_macro[2];
  end

  // Bank multiplexer, one-hot so that each select drives a single gate level
  always_comb begin
    rd_data = '0;
    for (int m = 0; m < 4; m++) begin
      rd_data = rd_data | ({64{read_pick[m]}} & capture[m]);
    end
  end

  assign rd_data_valid = read_stage_valid[3];

  // Directory entries, one for every tail flush
  logic a_dir;
  logic b_dir;

  assign a_dir = a_go & head_a.ends;
  assign b_dir = b_go & head_b.ends;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_valid <= 1'b0;
    end else begin
      dir_valid <= (a_dir | b_dir) & ~job_clear;
    end
  end

  // An empty segment arrives as last word number 2047 and its length wraps to 0
  logic [WORD_BITS-1:0] a_length;
  logic [WORD_BITS-1:0] b_length;

  assign a_length = head_a.word + 1'b1;
  assign b_length = head_b.word + 1'b1;

  // The two head words never both end a segment in one cycle
  always_ff @(posedge clk) begin
    dir_length <= 14'(head_a.ends ? a_length : b_length);
    dir_last <= head_a.ends ? head_a.last : head_b.last;
  end

  // Chunk completion, applied to the table one cycle after the write
  logic [7:0]           completion_group;
  logic [WORD_BITS-1:0] completion_word;
  logic [7:0]           completion_next_group;
  logic [7:0]           completion_high;
  logic [7:0]           completion_middle;
  logic [3:0]           completion_low;

  assign completion_slot = {completion_group, completion_word[2]};
  assign completion_next_group = completes(head_a) ? head_a.group : head_b.group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= ((a_go & completes(head_a)) | (b_go & completes(head_b))) & ~job_clear;
    end
  end

  // Only one of the two head words completes a chunk in a cycle, so the
  // select needs no go decision
  // The group is also kept decoded in three parts for the 512 full bits and
  // the 256 table rows, which then need no wide decoder behind the register.
  always_ff @(posedge clk) begin
    completion_group <= completion_next_group;
    completion_word <= completes(head_a) ? head_a.word : head_b.word;
    completion_high <= 8'd1 << completion_next_group[7:5];
    completion_middle <= 8'd1 << completion_next_group[4:2];
    completion_low <= 4'd1 << completion_next_group[1:0];
  end

  // Chunk table: last completed word of every group
  logic [WORD_BITS-1:0] last_word [256];

  for (genvar g = 0; g < 256; g++) begin : g_group
    logic row_clk;

    rie_clock_gate u_row_gate (
      .clk     (clk),
      .enable  (completion_valid && completion_high[g / 32] && completion_middle[(g / 4) % 8]
                && completion_low[g % 4]),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    logic [WORD_BITS-1:0] row_q;

    always_ff @(posedge row_clk) begin
      row_q <= completion_word;
    end

    assign last_word[g] = row_q;
  end

  // Chunk being read by the drain
  logic       drain_valid;
  logic [1:0] drain_last_word;
  logic [7:0] drain_high;
  logic [7:0] drain_middle;
  logic [3:0] drain_low;
  logic       accept;

  assign accept = chunk_valid & chunk_ready;
  assign drained = drain_valid & rd_req & (rd_word == drain_last_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else if (job_clear) begin
      drain_valid <= 1'b0;
    end else if (accept) begin
      drain_valid <= 1'b1;
    end else if (drained) begin
      drain_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      drain_slot <= {chunk_group, chunk_bank};
      drain_high <= 8'd1 << chunk_group[7:5];
      drain_middle <= 8'd1 << chunk_group[4:2];
      drain_low <= 4'd1 << chunk_group[1:0];
      drain_last_word <= 2'(chunk_beats - 3'd1);
    end
  end

  // Full bits of the 512 chunk slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
    end else if (job_clear) begin
      full <= '0;
    end else begin
      for (int s = 0; s < 512; s++) begin
        if (completion_valid && completion_high[s / 64] && completion_middle[(s / 8) % 8]
            && completion_low[(s / 2) % 4] && completion_word[2] == s[0]) begin
          full[s] <= 1'b1;
        end else if (drained && drain_high[s / 64] && drain_middle[(s / 8) % 8]
                     && drain_low[(s / 2) % 4] && drain_slot[0] == s[0]) begin
          full[s] <= 1'b0;
        end
      end
    end
  end

  // Highest group of the job, the end of the scan
  logic [7:0] group_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_limit <= 8'd0;
    end else if (job_clear) begin
      group_limit <= 8'd0;
    end else if (take && cs_group > group_limit) begin
      group_limit <= cs_group;
    end
  end

  // Slot scan, one window of eight slots (four groups) a cycle
  logic [5:0] window;
  logic [63:0] window_select;
  logic [7:0] window_full;
  logic [7:0] eligible;
  logic       found;
  logic       more;
  logic [2:0] pick;
  logic       candidate_load;
  logic       candidate_valid;
  logic [8:0] candidate_slot;
  logic       candidate_take;
  logic       offer_free;
  logic [8:0] offer_slot;

  // Table reads of the window use a one-hot copy of it, each bit of which
  // drives only its own eight full bits and four rows
  always_comb begin
    window_full = '0;
    for (int w = 0; w < 64; w++) begin
      if (window_select[w]) begin
        window_full = window_full | full[8 * w +: 8];
      end
    end
  end
  assign offer_slot = {chunk_group, chunk_bank};

  // Slots already on their way to the drain are skipped, and so is the slot of
  // the head word, which the head offers itself when it is full. A window is
  // left once it has nothing more to give.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      eligible[j] = window_full[j]
                  & ~(candidate_valid & (candidate_slot == {window, 3'(j)}))
                  & ~(chunk_valid & (offer_slot == {window, 3'(j)}))
                  & ~(drain_valid & (drain_slot == {window, 3'(j)}))
                  & ~(a_present & head_a.has_word & (a_slot == {window, 3'(j)}));
    end
  end

  always_comb begin
    pick = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (eligible[j]) begin
        pick = 3'(j);
      end
    end
  end

  assign found = eligible != 8'd0;
  assign more = (eligible & (eligible - 8'd1)) != 8'd0;
  // A candidate loads only into an empty register, so the drain's late
  // chunk_ready stays off the scan. The refill takes one cycle, and the drain
  // takes an offer no sooner than its address has formed two cycles later.
  assign candidate_load = found & ~candidate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 6'd0;
      window_select <= 64'd1;
      candidate_valid <= 1'b0;
    end else if (job_clear) begin
      window <= 6'd0;
      window_select <= 64'd1;
      candidate_valid <= 1'b0;
    end else begin
      if (!found || (candidate_load && !more)) begin
        window <= (window >= group_limit[7:2]) ? 6'd0 : window + 6'd1;
        window_select <= (window >= group_limit[7:2]) ? 64'd1 : window_select << 1;
      end
      if (candidate_load) begin
        candidate_valid <= 1'b1;
      end else if (candidate_take) begin
        candidate_valid <= 1'b0;
      end
    end
  end

  // Table row of the candidate group. It is read from the four rows of the
  // window when the candidate loads and then follows every completion of that
  // group, which keeps the 256-row lookup off the offer path. All four rows of
  // the window are kept, and the candidate's row is chosen behind the
  // registers, so that the slot pick does not steer the table read in the same
  // cycle. While no candidate is held the registers load every cycle; nothing
  // reads them then, since every use of the candidate waits for
  // candidate_valid.
  logic [WORD_BITS-1:0] window_row [4];
  logic [WORD_BITS-1:0] window_last [4];
  logic [WORD_BITS-1:0] candidate_row [4];
  logic [WORD_BITS-1:0] candidate_last;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      window_row[r] = '0;
      for (int w = 0; w < 64; w++) begin
        if (window_select[w]) begin
          window_row[r] = window_row[r] | last_word[4 * w + r];
        end
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_window_row
    assign window_last[r] = (completion_valid && completion_group == {window, 2'(r)})
                          ? completion_word
                          : window_row[r];
  end

  always_ff @(posedge clk) begin
    if (!candidate_valid) begin
      candidate_slot <= {window, pick};
      candidate_row <= window_last;
    end else if (completion_valid && completion_group == candidate_slot[8:1]) begin
      candidate_row <= '{default: completion_word};
    end
  end

  assign candidate_last = candidate_row[candidate_slot[2:1]];

  // Chunk behind a candidate slot. The slot of the last completed word's bank
  // holds that chunk, the other slot the full chunk before it.
  logic                  candidate_holds_last;
  logic [INDEX_BITS-1:0] candidate_index;
  logic [2:0]            candidate_beats;

  assign candidate_holds_last = candidate_slot[0] == candidate_last[2];
  assign candidate_index = candidate_last[WORD_BITS-1:2] - {{(INDEX_BITS-1){1'b0}}, ~candidate_holds_last};
  assign candidate_beats = candidate_holds_last ? {1'b0, candidate_last[1:0]} + 3'd1 : 3'd4;

  // A blocked head word is two chunks ahead of the full chunk in its slot
  logic jump;

  assign jump = a_blocked & a_present
              & ~(candidate_valid & (candidate_slot == a_slot))
              & ~(chunk_valid & (offer_slot == a_slot))
              & ~(drain_valid & (drain_slot == a_slot));

  // Chunk offer
  logic [INDEX_BITS-1:0] offer_index;

  assign offer_free = ~chunk_valid | chunk_ready;
  assign candidate_take = offer_free & ~jump & candidate_valid;
  assign chunk_index = 12'(offer_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else if (job_clear) begin
      chunk_valid <= 1'b0;
    end else if (offer_free) begin
      chunk_valid <= jump | candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_free && jump) begin
      chunk_group <= head_a.group;
      chunk_bank <= head_a.word[2];
      offer_index <= head_a.word[WORD_BITS-1:2] - 9'd2;
      chunk_beats <= 3'd4;
    end else if (candidate_take) begin
      chunk_group <= candidate_slot[8:1];
      chunk_bank <= candidate_slot[0];
      offer_index <= candidate_index;
      chunk_beats <= candidate_beats;
    end
  end

  // Issue window. A pixel word in cycle t + 1 may follow issue_ok in cycle t,
  // and issue_ok itself is a cycle late. Besides the words in flight we keep
  // room for the word granted now and the one granted next, two entries each:
  // occupancy + 2 (in flight + pw_valid + issue_ok) <= 38.
  logic [5:0] in_flight;
  logic [7:0] demand;

  assign demand = 8'(occupancy) + {1'b0, in_flight + 6'(pw_valid) + 6'(issue_ok), 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 6'd0;
      issue_ok <= 1'b0;
    end else begin
      if (job_clear || quiet) begin
        in_flight <= 6'd0;
      end else begin
        in_flight <= in_flight + 6'(pw_valid) - 6'(cs_valid);
      end
      issue_ok <= ~job_abort & ~quiet & (demand <= 8'(BUFFER_WORDS - 2));
    end
  end

`ifndef SYNTHESIS
  // Interface and buffer checks
  logic checking;

  assign checking = ~job_clear & ~quiet;

  assert property (@(posedge clk) disable iff (!rst_n)
    job_clear || occupancy + 6'(push_count) <= 6'(BUFFER_WORDS) + 6'(pop_count))
    else $error("staging buffer overflow");
  assert property (@(posedge clk) disable iff (!rst_n)
    !(checking && cs_valid && cs_count == 2'd3))
    else $error("cs_count above two");
  assert property (@(posedge clk) disable iff (!rst_n)
    !(checking && cs_valid && in_flight == 6'd0))
    else $error("cs_valid without a pixel word in flight");
  assert property (@(posedge clk) disable iff (!rst_n)
    !(take && cs_end && cs_count != 2'd0 && cs_length != cs_wc0 + 14'(cs_count)))
    else $error("cs_length does not follow the last word");
  assert property (@(posedge clk) disable iff (!rst_n)
    !(take && cs_count != 2'd0 && cs_wc0 + 14'(cs_count) > 14'd2048))
    else $error("segment longer than 2048 words");
  assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && drain_valid && !drained))
    else $error("chunk accepted before the last read of the previous one");
  assert property (@(posedge clk) disable iff (!rst_n)
    !(drain_valid && rd_req && {rd_group, rd_bank} != drain_slot))
    else $error("read outside the chunk being drained");
  assert property (@(posedge clk) disable iff (!rst_n)
    !(a_present && head_a.has_word && completion_valid && completion_slot == a_slot))
    else $error("head word reached a slot with a completion pending");
  assert property (@(posedge clk) disable iff (!rst_n)
    !(a_present && a_full != full[a_slot]))
    else $error("head full bit out of step with the table");
  assert property (@(posedge clk) disable iff (!rst_n)
    !(b_present && b_full != full[b_slot]))
    else $error("second head full bit out of step with the table");
  assert property (@(posedge clk) disable iff (!rst_n)
    !(candidate_valid && candidate_last != last_word[candidate_slot[8:1]]))
    else $error("candidate row out of step with the table");
  assert property (@(posedge clk) disable iff (!rst_n)
    window_select == 64'd1 << window)
    else $error("one-hot window out of step");
`endif

endmodule
