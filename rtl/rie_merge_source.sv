// One merge source. The request side walks the sheet lines the source covers,
// reads the directory entry of every band and then the band's segment in
// bursts, and issues a burst only when the word buffer has room for all of it.
// The expand side keeps the codes of the line's lane, cuts literals into runs
// of equal pixels, and queues the runs with their end positions for the
// advance step, which sees one current run (start, end, level) at a time.
module rie_merge_source #(
  parameter int SOURCE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        job_abort,

  input  logic        mcfg_valid,
  input  logic [4:0]  mcfg_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] mcfg_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        pass_start,
  input  logic        pass_enable,
  input  logic [11:0] lines_m1,
  input  logic [15:0] length_m1,
  input  logic [11:0] line_number,
  input  logic        line_start,
  input  logic        line_close,
  output logic        line_idle,

  output logic        req_valid,
  input  logic        req_grant,
  output logic [28:0] req_addr,
  output logic [1:0]  req_len,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,

  output logic        run_active,
  output logic        run_known,
  output logic [16:0] run_start,
  output logic [16:0] run_end,
  output logic [1:0]  run_level,
  input  logic        run_pop
);

  localparam int BUFFER_WORDS = 8;
  localparam int POINTER_BITS = $clog2(BUFFER_WORDS);
  localparam int DESC_DEPTH = 2;

  localparam logic [4:0] BEAT_ADDRESS = 5'(3 + 3 * SOURCE);
  localparam logic [4:0] BEAT_STRIDE = 5'(4 + 3 * SOURCE);
  localparam logic [4:0] BEAT_PLACE = 5'(5 + 3 * SOURCE);

  // Start and abort are registered here, so that each source drives its own
  // clear fan-out. A source left out of the pass is simply cleared.
  logic pass_begin;
  logic abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_begin <= 1'b0;
      abort <= 1'b0;
    end else begin
      pass_begin <= pass_start && pass_enable;
      abort <= job_abort || (pass_start && !pass_enable);
    end
  end

  // Descriptor, addresses and strides in 8-byte words
  logic        gclk_address;
  logic        gclk_stride;
  logic        gclk_place;
  logic [28:0] seg_base;
  logic [28:0] dir_base;
  logic [28:0] seg_stride;
  logic [28:0] band_stride;
  logic [15:0] offset;
  logic [15:0] first_line;
  logic [10:0] width_m1;
  logic [7:0]  bands_m1;
  logic        intermediate;

  rie_clock_gate u_gate_address (
    .clk     (clk),
    .enable  (mcfg_valid && mcfg_index == BEAT_ADDRESS),
    .scan_en (scan_en),
    .gclk    (gclk_address)
  );

  rie_clock_gate u_gate_stride (
    .clk     (clk),
    .enable  (mcfg_valid && mcfg_index == BEAT_STRIDE),
    .scan_en (scan_en),
    .gclk    (gclk_stride)
  );

  rie_clock_gate u_gate_place (
    .clk     (clk),
    .enable  (mcfg_valid && mcfg_index == BEAT_PLACE),
    .scan_en (scan_en),
    .gclk    (gclk_place)
  );

  always_ff @(posedge gclk_address) begin
    seg_base <= mcfg_data[31:3];
    dir_base <= mcfg_data[63:35];
  end

  always_ff @(posedge gclk_stride) begin
    seg_stride <= mcfg_data[31:3];
    band_stride <= mcfg_data[63:35];
  end

  always_ff @(posedge gclk_place) begin
    offset <= mcfg_data[15:0];
    first_line <= mcfg_data[31:16];
    width_m1 <= mcfg_data[42:32];
    bands_m1 <= mcfg_data[55:48];
    intermediate <= mcfg_data[56];
  end

  // Request side
  typedef enum logic [3:0] {
    REQ_IDLE,
    REQ_SCALE,
    REQ_LINE_DIR,
    REQ_LINE_SEG,
    REQ_DIR,
    REQ_DIR_WAIT,
    REQ_BURST,
    REQ_BAND_DIR,
    REQ_BAND_SEG,
    REQ_LINE_END,
    REQ_STEP
  } req_state_t;

  req_state_t  req_state;
  logic [11:0] req_line;
  logic [10:0] column;
  logic [10:0] next_column;
  logic [8:0]  dir_group;
  logic [7:0]  scale_count;
  logic [7:0]  band;
  logic [28:0] seg_offset;
  logic [28:0] dir_ptr;
  logic [28:0] band_seg;
  logic [28:0] seg_ptr;
  logic [15:0] remaining;
  logic [1:0]  entry_select;
  logic [19:0] line_words;
  logic [3:0]  reserved;
  logic [3:0]  outstanding;
  logic [3:0]  filled;

  logic [1:0]  entry_index;
  logic [15:0] dir_entry;
  logic [2:0]  burst_room;
  logic [2:0]  burst_beats;
  logic        burst_fits;
  logic        seg_beat;
  logic        dir_beat;
  logic        last_line;
  logic        group_step;

  // Word buffer and line descriptors
  logic [63:0] buffer_word [BUFFER_WORDS];
  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic        head_valid;
  logic        head_load;
  logic [63:0] head_word;
  logic [19:0] desc_words [DESC_DEPTH];
  logic        desc_write;
  logic        desc_read;
  logic [1:0]  desc_count;
  logic        desc_push;
  logic        desc_pop;
  logic        word_pop;

  // Address sums, one adder for each use so that none waits for an operand select
  logic [28:0] line_dir;
  logic [28:0] line_seg;
  logic [28:0] band_dir;
  logic [28:0] next_band_seg;
  logic [28:0] offset_up;
  logic [28:0] offset_down;

  // Request register
  logic        offer_valid;
  logic [28:0] offer_addr;
  logic [1:0]  offer_len;
  logic        offer_taken;

  assign entry_index = intermediate ? column[1:0] : column[4:3];
  assign dir_entry = beat_data[{entry_select, 4'd0} +: 16];
  assign burst_room = 3'd4 - {1'b0, seg_ptr[1:0]};
  assign burst_beats = (remaining < {13'd0, burst_room}) ? remaining[2:0] : burst_room;
  assign burst_fits = ({1'b0, burst_beats} + reserved) <= 4'(BUFFER_WORDS);
  assign seg_beat = beat_valid && outstanding != 4'd0;
  assign dir_beat = beat_valid && outstanding == 4'd0 && req_state == REQ_DIR_WAIT;
  assign last_line = req_line == lines_m1 || (intermediate ? column == width_m1 : column == 11'd0);
  assign group_step = intermediate || column[2:0] == 3'd0;
  assign next_column = intermediate ? column + 11'd1 : column - 11'd1;

  assign line_dir = dir_base + {20'd0, dir_group};
  assign line_seg = seg_base + seg_offset;
  assign band_dir = dir_ptr + band_stride;
  assign next_band_seg = band_seg + band_stride;
  assign offset_up = seg_offset + seg_stride;
  assign offset_down = seg_offset - seg_stride;

  always_comb begin
    offer_valid = 1'b0;
    offer_addr = dir_ptr;
    offer_len = 2'd0;
    if (req_state == REQ_DIR) begin
      offer_valid = 1'b1;
    end
    if (req_state == REQ_BURST) begin
      offer_valid = remaining != 16'd0 && burst_fits;
      offer_addr = seg_ptr;
      offer_len = 2'(burst_beats - 3'd1);
    end
  end

  // The arbiter sees only this register, so its grant is the one late input
  // of the request state
  assign offer_taken = offer_valid && (!req_valid || req_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (abort || pass_begin) begin
      req_valid <= 1'b0;
    end else if (offer_taken) begin
      req_valid <= 1'b1;
    end else if (req_grant) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_taken) begin
      req_addr <= offer_addr;
      req_len <= offer_len;
    end
  end

  assign desc_push = req_state == REQ_LINE_END && desc_count != 2'(DESC_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_state <= REQ_IDLE;
      req_line <= 12'd0;
      column <= 11'd0;
      dir_group <= 9'd0;
      scale_count <= 8'd0;
      band <= 8'd0;
      seg_offset <= 29'd0;
      dir_ptr <= 29'd0;
      band_seg <= 29'd0;
      seg_ptr <= 29'd0;
      remaining <= 16'd0;
      entry_select <= 2'd0;
    end else if (abort) begin
      req_state <= REQ_IDLE;
    end else if (pass_begin) begin
      req_state <= REQ_IDLE;
      if (first_line <= {4'd0, lines_m1}) begin
        req_state <= REQ_SCALE;
      end
      req_line <= first_line[11:0];
      column <= intermediate ? 11'd0 : width_m1;
      dir_group <= intermediate ? 9'd0 : {3'd0, width_m1[10:5]};
      scale_count <= intermediate ? 8'd0 : width_m1[10:3];
      seg_offset <= 29'd0;
    end else begin
      unique case (req_state)
        // Offset of the first group by repeated addition
        REQ_SCALE: begin
          if (scale_count == 8'd0) begin
            req_state <= REQ_LINE_DIR;
          end else begin
            seg_offset <= offset_up;
            scale_count <= scale_count - 8'd1;
          end
        end
        REQ_LINE_DIR: begin
          dir_ptr <= line_dir;
          entry_select <= entry_index;
          req_state <= REQ_LINE_SEG;
        end
        REQ_LINE_SEG: begin
          band_seg <= line_seg;
          band <= 8'd0;
          req_state <= REQ_DIR;
        end
        REQ_DIR: begin
          if (offer_taken) begin
            req_state <= REQ_DIR_WAIT;
          end
        end
        REQ_DIR_WAIT: begin
          if (dir_beat) begin
            remaining <= dir_entry;
            seg_ptr <= band_seg;
            req_state <= REQ_BURST;
          end
        end
        REQ_BURST: begin
          if (remaining == 16'd0) begin
            req_state <= REQ_BAND_DIR;
          end else if (offer_taken) begin
            // Every burst but the last of a band ends on a 32-byte boundary
            seg_ptr <= {seg_ptr[28:2] + 27'd1, 2'd0};
            remaining <= remaining - {13'd0, burst_beats};
          end
        end
        REQ_BAND_DIR: begin
          if (band == bands_m1) begin
            req_state <= REQ_LINE_END;
          end else begin
            dir_ptr <= band_dir;
            band <= band + 8'd1;
            req_state <= REQ_BAND_SEG;
          end
        end
        REQ_BAND_SEG: begin
          band_seg <= next_band_seg;
          req_state <= REQ_DIR;
        end
        REQ_LINE_END: begin
          if (desc_push) begin
            if (last_line) begin
              req_state <= REQ_IDLE;
            end else begin
              req_line <= req_line + 12'd1;
              column <= next_column;
              dir_group <= intermediate ? next_column[10:2] : {3'd0, next_column[10:5]};
              req_state <= group_step ? REQ_STEP : REQ_LINE_DIR;
            end
          end
        end
        REQ_STEP: begin
          seg_offset <= intermediate ? offset_up : offset_down;
          req_state <= REQ_LINE_DIR;
        end
        default: begin
          req_state <= REQ_IDLE;
        end
      endcase
    end
  end

  // Line words. The band length is added from remaining on the cycle after
  // the directory beat, which keeps the adder off the read data path, and
  // remaining is still whole then because a burst is taken at the earliest
  // on that edge.
  logic entry_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_loaded <= 1'b0;
      line_words <= 20'd0;
    end else if (abort || pass_begin) begin
      entry_loaded <= 1'b0;
    end else begin
      entry_loaded <= dir_beat;
      if (req_state == REQ_LINE_SEG) begin
        line_words <= 20'd0;
      end else if (entry_loaded) begin
        line_words <= line_words + {4'd0, remaining};
      end
    end
  end

  // Buffer accounting
  logic burst_taken;

  assign burst_taken = req_state == REQ_BURST && offer_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 4'd0;
      outstanding <= 4'd0;
      filled <= 4'd0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else if (abort || pass_begin) begin
      reserved <= 4'd0;
      outstanding <= 4'd0;
      filled <= 4'd0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      reserved <= reserved + (burst_taken ? {1'b0, burst_beats} : 4'd0) - {3'd0, head_load};
      outstanding <= outstanding + (burst_taken ? {1'b0, burst_beats} : 4'd0) - {3'd0, seg_beat};
      filled <= filled + {3'd0, seg_beat} - {3'd0, head_load};
      if (seg_beat) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (head_load) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // Head word, loaded ahead from the buffer so that the code match starts
  // from a register; the buffer itself counts the reserved room
  logic gclk_head;

  assign head_load = filled != 4'd0 && (!head_valid || word_pop);

  rie_clock_gate u_gate_head (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (gclk_head)
  );

  always_ff @(posedge gclk_head) begin
    head_word <= buffer_word[read_ptr];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (abort || pass_begin) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (word_pop) begin
      head_valid <= 1'b0;
    end
  end

  for (genvar k = 0; k < BUFFER_WORDS; k++) begin : g_word
    logic        gclk_word;
    logic [63:0] stored;

    rie_clock_gate u_gate_word (
      .clk     (clk),
      .enable  (seg_beat && write_ptr == POINTER_BITS'(k)),
      .scan_en (scan_en),
      .gclk    (gclk_word)
    );

    always_ff @(posedge gclk_word) begin
      stored <= beat_data;
    end

    assign buffer_word[k] = stored;
  end

  // Line descriptors, words of each requested line
  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_words[desc_write] <= line_words;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_write <= 1'b0;
      desc_read <= 1'b0;
      desc_count <= 2'd0;
    end else if (abort || pass_begin) begin
      desc_write <= 1'b0;
      desc_read <= 1'b0;
      desc_count <= 2'd0;
    end else begin
      if (desc_push) begin
        desc_write <= !desc_write;
      end
      if (desc_pop) begin
        desc_read <= !desc_read;
      end
      desc_count <= desc_count + {1'b0, desc_push} - {1'b0, desc_pop};
    end
  end

  // Expand side
  typedef enum logic [1:0] {
    EXP_IDLE,
    EXP_RUN,
    EXP_FLUSH
  } exp_state_t;

  exp_state_t  exp_state;
  logic        pass_on;
  logic [2:0]  lane;
  logic [3:0]  taken;
  logic [19:0] consumed;
  logic [16:0] position;
  logic [15:0] line_last;
  logic [17:0] room;

  logic [16:0] line_delta;
  logic        covered;
  logic [2:0]  line_lane;
  logic        exhausted;
  logic        at_end;
  logic        expanding;
  logic        head_ready;
  logic [3:0]  match;
  logic [3:0]  pick;
  logic [3:0]  rest;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] picked;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        take_code;
  logic        line_finish;
  logic        marker_push;

  assign line_delta = {5'd0, line_number} - {1'b0, first_line};
  assign covered = pass_on && !line_delta[16] && line_delta[15:0] <= {5'd0, width_m1};
  assign line_lane = intermediate ? 3'd0 : width_m1[2:0] - line_delta[2:0];

  assign exhausted = desc_count != 2'd0 && consumed == desc_words[desc_read];
  // room is line_last - position, kept beside the position so that the end
  // test is its sign bit and no compare sits in front of the code registers
  assign at_end = room[17];
  assign expanding = exp_state == EXP_RUN && !at_end && !line_close;
  assign head_ready = head_valid && !exhausted;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      match[i] = !taken[i] && head_word[16 * i +: 11] != 11'd0 && head_word[16 * i + 11 +: 3] == lane;
    end
    pick = match & (~match + 4'd1);
    rest = match & ~pick;
    picked = 16'd0;
    for (int i = 0; i < 4; i++) begin
      if (pick[i]) begin
        picked = head_word[16 * i +: 16];
      end
    end
  end

  // Code being expanded
  logic        code_valid;
  logic        code_literal;
  logic [1:0]  code_level;
  logic [9:0]  code_length;
  logic [11:0] code_pixels;
  logic [5:0]  code_starts;

  logic [19:0] queue_entry [2];
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_count;
  logic        queue_push;
  logic        queue_take;
  logic [19:0] queue_head;
  logic        queue_room;
  logic [16:0] emit_end;
  logic        code_emit;
  logic        code_done;
  logic        code_ready;
  logic [9:0]  emit_length;
  logic [1:0]  emit_level;
  logic [5:0]  starts_rest;
  logic [2:0]  piece_first;
  logic [2:0]  piece_next;
  logic [11:0] picked_pixels;
  logic [5:0]  picked_starts;

  always_comb begin
    piece_first = 3'd0;
    for (int m = 5; m >= 0; m--) begin
      if (code_starts[m]) begin
        piece_first = 3'(m);
      end
    end
    starts_rest = code_starts & ~(6'd1 << piece_first);
    piece_next = 3'd6;
    for (int m = 5; m >= 0; m--) begin
      if (starts_rest[m]) begin
        piece_next = 3'(m);
      end
    end
  end

  assign code_emit = code_valid && expanding && queue_room;
  assign emit_length = code_literal ? {7'd0, piece_next - piece_first} : code_length;
  assign emit_level = code_literal ? code_pixels[{piece_first, 1'b0} +: 2] : code_level;
  assign emit_end = position + {7'd0, emit_length};
  assign code_done = code_emit && (!code_literal || starts_rest == 6'd0);
  assign code_ready = !code_valid || code_done;
  assign take_code = expanding && head_ready && code_ready && match != 4'd0;

  always_comb begin
    word_pop = 1'b0;
    if (exp_state == EXP_FLUSH) begin
      word_pop = head_ready;
    end
    if (expanding && head_ready) begin
      word_pop = match == 4'd0 || (code_ready && rest == 4'd0);
    end
  end

  // Literal pixel 1 in bits 15:14, pixels 2 to 6 in bits 1:0 to 9:8
  assign picked_pixels = {picked[9:0], picked[15:14]};

  always_comb begin
    picked_starts[0] = 1'b1;
    for (int m = 1; m < 6; m++) begin
      picked_starts[m] = picked_pixels[2 * m +: 2] != picked_pixels[2 * (m - 1) +: 2];
    end
  end

  assign marker_push = exp_state == EXP_RUN && !at_end && exhausted && !code_valid && queue_room;
  assign line_finish = marker_push || (exp_state == EXP_FLUSH && exhausted);
  assign desc_pop = line_finish;
  assign line_idle = exp_state == EXP_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exp_state <= EXP_IDLE;
      pass_on <= 1'b0;
      lane <= 3'd0;
      taken <= 4'd0;
      consumed <= 20'd0;
      position <= 17'd0;
      line_last <= 16'd0;
      room <= '1;
      code_valid <= 1'b0;
    end else if (abort) begin
      exp_state <= EXP_IDLE;
      pass_on <= 1'b0;
      taken <= 4'd0;
      consumed <= 20'd0;
      code_valid <= 1'b0;
    end else if (pass_begin) begin
      exp_state <= EXP_IDLE;
      pass_on <= 1'b1;
      line_last <= length_m1;
      taken <= 4'd0;
      consumed <= 20'd0;
      code_valid <= 1'b0;
    end else begin
      if (line_start && covered) begin
        exp_state <= EXP_RUN;
        lane <= line_lane;
        position <= {1'b0, offset};
        room <= {2'd0, line_last} - {2'd0, offset};
      end
      // A source hidden up to the line end may still hold codes, which are dropped
      if (exp_state == EXP_RUN && (at_end || line_close)) begin
        exp_state <= EXP_FLUSH;
        code_valid <= 1'b0;
      end
      if (line_finish) begin
        exp_state <= EXP_IDLE;
        consumed <= 20'd0;
      end else if (word_pop) begin
        consumed <= consumed + 20'd1;
      end

      if (word_pop) begin
        taken <= 4'd0;
      end else if (take_code) begin
        taken <= taken | pick;
      end

      if (code_emit) begin
        position <= emit_end;
        room <= room - {8'd0, emit_length};
      end
      if (code_done) begin
        code_valid <= 1'b0;
      end
      if (take_code) begin
        code_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_code) begin
      code_literal <= picked[10];
      code_level <= picked[15:14];
      code_length <= picked[9:0];
      code_pixels <= picked_pixels;
      code_starts <= picked_starts;
    end else if (code_emit && code_literal) begin
      code_starts <= starts_rest;
    end
  end

  // Run queue, two entries of {marker, end, level}
  assign queue_room = queue_count != 2'd2;
  assign queue_push = code_emit || marker_push;
  assign queue_head = queue_entry[queue_read];
  assign queue_take = queue_count != 2'd0 && run_active && (!run_known || run_pop);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= {marker_push, emit_end, emit_level};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 2'd0;
    end else if (abort || pass_begin || line_start) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_write <= !queue_write;
      end
      if (queue_take) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_take};
    end
  end

  // Current run seen by the advance step. Start and end sit in gated banks,
  // so that the late pop reaches only their clock enables.
  logic gclk_start;
  logic gclk_end;

  rie_clock_gate u_gate_start (
    .clk     (clk),
    .enable  (line_start || run_pop),
    .scan_en (scan_en),
    .gclk    (gclk_start)
  );

  rie_clock_gate u_gate_end (
    .clk     (clk),
    .enable  (queue_take && !line_start),
    .scan_en (scan_en),
    .gclk    (gclk_end)
  );

  always_ff @(posedge gclk_start) begin
    run_start <= line_start ? {1'b0, offset} : run_end;
  end

  always_ff @(posedge gclk_end) begin
    run_end <= queue_head[18:2];
    run_level <= queue_head[1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_known <= 1'b0;
    end else if (abort || pass_begin) begin
      run_active <= 1'b0;
      run_known <= 1'b0;
    end else if (line_start) begin
      run_active <= covered;
      run_known <= 1'b0;
    end else begin
      if (run_pop) begin
        run_known <= 1'b0;
      end
      if (queue_take) begin
        run_known <= !queue_head[19];
        if (queue_head[19]) begin
          run_active <= 1'b0;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Immediate checks on the clock edge, so that they see the values before it
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (rst_n && beat_valid && req_state != REQ_IDLE) begin
      beat_expected: assert (outstanding != 4'd0 || req_state == REQ_DIR_WAIT);
    end
    if (rst_n && seg_beat) begin
      buffer_bound: assert (filled < 4'(BUFFER_WORDS));
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
