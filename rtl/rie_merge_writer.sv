// Intermediate writer. Merged runs of one level are joined, cut into run codes
// of at most 1,023 pixels with lane 0 and packed sixteen to a four-word burst.
// Every line starts a new burst at its own line address, and its length in
// words goes into a sixteen-entry directory burst that is written when it
// fills or after the last line.
module rie_merge_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         job_abort,

  input  logic         pass_start,
  input  logic [11:0]  lines_m1,
  input  logic [28:0]  int_base,
  input  logic [28:0]  int_stride,
  input  logic [28:0]  int_dir,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_level,
  input  logic [15:0]  in_length,
  input  logic         in_line_end,

  output logic         mw_valid,
  input  logic         mw_ready,
  output logic [31:0]  mw_addr,
  output logic [2:0]   mw_beats,
  output logic [255:0] mw_data,

  output logic         line_written,
  output logic         finished
);

  // Joined run
  logic        join_valid;
  logic [1:0]  join_level;
  logic [16:0] join_length;
  logic        join_last;

  // Run being cut into codes
  logic        split_valid;
  logic [1:0]  split_level;
  logic [16:0] split_left;
  logic        split_last;

  // Burst buffers and the write port
  logic [3:0]  slot;
  logic [15:0] line_words;
  logic        seg_full;
  logic        seg_line_end;
  logic [2:0]  seg_beats;
  logic [4:0]  dir_count;
  logic        dir_full;
  logic [11:0] line_count;
  logic        port_dir;
  logic        port_dir_valid;
  logic        segments_done;
  logic [28:0] line_ptr;
  logic [28:0] seg_ptr;
  logic [28:0] dir_ptr;
  logic [255:0] seg_buffer;
  logic [255:0] dir_buffer;

  logic [16:0] in_pixels;
  logic        same_level;
  logic        split_free;
  logic        join_move;
  logic        piece_last;
  logic [9:0]  piece;
  logic        code_line_end;
  logic        code_ok;
  logic        code_write;
  logic        word_new;
  logic [15:0] line_total;
  logic [15:0] code;
  logic        seg_taken;
  logic        dir_taken;
  logic [28:0] next_line_ptr;

  // A length of zero stands for 65,536 pixels
  assign in_pixels = {in_length == 16'd0, in_length};

  assign same_level = join_valid && !join_last && join_level == in_level;
  assign piece_last = split_left <= 17'd1023;
  assign piece = piece_last ? split_left[9:0] : 10'd1023;
  assign code_line_end = split_last && piece_last;
  assign code_ok = !seg_full && !(code_line_end && dir_full);
  assign code_write = split_valid && code_ok;
  assign split_free = !split_valid || (code_write && piece_last);
  assign join_move = join_valid && split_free && (join_last || (in_valid && !same_level));
  assign in_ready = !join_valid || same_level || split_free;
  assign code = {split_level, 3'd0, 1'b0, piece};
  assign word_new = slot[1:0] == 2'd0;
  assign line_total = line_words + {15'd0, word_new};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
      join_level <= 2'd0;
      join_length <= 17'd0;
      join_last <= 1'b0;
      split_valid <= 1'b0;
      split_level <= 2'd0;
      split_left <= 17'd0;
      split_last <= 1'b0;
    end else if (job_abort || pass_start) begin
      join_valid <= 1'b0;
      split_valid <= 1'b0;
    end else begin
      if (join_move) begin
        split_valid <= 1'b1;
        split_level <= join_level;
        split_left <= join_length;
        split_last <= join_last;
      end else if (code_write) begin
        split_valid <= !piece_last;
        split_left <= split_left - {7'd0, piece};
      end

      if (in_valid && in_ready) begin
        join_valid <= 1'b1;
        join_last <= in_line_end;
        join_level <= in_level;
        if (same_level) begin
          join_length <= join_length + in_pixels;
        end else begin
          join_length <= in_pixels;
        end
      end else if (join_move) begin
        join_valid <= 1'b0;
      end
    end
  end

  // Code slots; the first code of a word clears the rest of it, so that the
  // last word of a line ends in empty slots
  for (genvar k = 0; k < 16; k++) begin : g_slot
    logic        gclk_slot;
    logic [15:0] stored;

    rie_clock_gate u_gate_slot (
      .clk     (clk),
      .enable  (code_write && (slot == 4'(k) || (word_new && slot[3:2] == 2'(k / 4) && 2'(k % 4) != 2'd0))),
      .scan_en (scan_en),
      .gclk    (gclk_slot)
    );

    always_ff @(posedge gclk_slot) begin
      stored <= (slot == 4'(k)) ? code : 16'd0;
    end

    assign seg_buffer[16 * k +: 16] = stored;
  end

  // Directory entries, cleared the same way
  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic        gclk_entry;
    logic        entry_write;
    logic [15:0] stored;

    assign entry_write = code_write && code_line_end;

    rie_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (entry_write && (dir_count[3:0] == 4'(k) || (dir_count[1:0] == 2'd0 && dir_count[3:2] == 2'(k / 4) && 2'(k % 4) != 2'd0))),
      .scan_en (scan_en),
      .gclk    (gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      stored <= (dir_count[3:0] == 4'(k)) ? line_total : 16'd0;
    end

    assign dir_buffer[16 * k +: 16] = stored;
  end

  // Write port, one buffer presented at a time until it is taken
  assign mw_valid = port_dir_valid ? dir_full : seg_full;
  assign mw_addr = port_dir ? {dir_ptr, 3'd0} : {seg_ptr, 3'd0};
  assign mw_beats = port_dir_valid ? 3'(({1'b0, dir_count} + 6'd3) >> 2) : seg_beats;
  assign mw_data = port_dir ? dir_buffer : seg_buffer;
  assign seg_taken = !port_dir && seg_full && mw_ready;
  assign dir_taken = port_dir && dir_full && mw_ready;
  assign next_line_ptr = line_ptr + int_stride;
  assign line_written = seg_taken && seg_line_end;
  assign finished = segments_done && !dir_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 4'd0;
      line_words <= 16'd0;
      seg_full <= 1'b0;
      seg_line_end <= 1'b0;
      seg_beats <= 3'd0;
      dir_count <= 5'd0;
      dir_full <= 1'b0;
      line_count <= 12'd0;
      port_dir <= 1'b0;
      segments_done <= 1'b0;
      line_ptr <= 29'd0;
      seg_ptr <= 29'd0;
      dir_ptr <= 29'd0;
    end else if (job_abort) begin
      slot <= 4'd0;
      seg_full <= 1'b0;
      dir_full <= 1'b0;
      port_dir <= 1'b0;
    end else if (pass_start) begin
      slot <= 4'd0;
      line_words <= 16'd0;
      seg_full <= 1'b0;
      dir_count <= 5'd0;
      dir_full <= 1'b0;
      line_count <= 12'd0;
      port_dir <= 1'b0;
      segments_done <= 1'b0;
      line_ptr <= int_base;
      seg_ptr <= int_base;
      dir_ptr <= int_dir;
    end else begin
      if (code_write) begin
        slot <= slot + 4'd1;
        if (word_new) begin
          line_words <= line_words + 16'd1;
        end
        if (slot == 4'd15 || code_line_end) begin
          slot <= 4'd0;
          seg_full <= 1'b1;
          seg_line_end <= code_line_end;
          seg_beats <= {1'b0, slot[3:2]} + 3'd1;
        end
        if (code_line_end) begin
          line_words <= 16'd0;
          dir_count <= dir_count + 5'd1;
          line_count <= line_count + 12'd1;
          if (dir_count == 5'd15 || line_count == lines_m1) begin
            dir_full <= 1'b1;
          end
        end
      end

      if (seg_taken) begin
        seg_full <= 1'b0;
        if (seg_line_end) begin
          line_ptr <= next_line_ptr;
          seg_ptr <= next_line_ptr;
        end else begin
          seg_ptr <= seg_ptr + 29'd4;
        end
        if (seg_line_end && line_count == lines_m1 + 12'd1) begin
          segments_done <= 1'b1;
        end
      end

      if (dir_taken) begin
        dir_full <= 1'b0;
        dir_count <= 5'd0;
        dir_ptr <= dir_ptr + 29'd4;
      end

      // Switch only between bursts, to keep the presented one stable
      if (!mw_valid || mw_ready) begin
        if (port_dir ? seg_full && !seg_taken : dir_full && !dir_taken) begin
          port_dir <= !port_dir;
        end
      end
    end
  end

  // A second copy of the port select drives only mw_valid and mw_beats, away
  // from the 288 select loads of the data and address. The block is kept,
  // because synthesis would otherwise merge the two identical flops.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_dir_valid <= 1'b0;
    end else if (job_abort || pass_start) begin
      port_dir_valid <= 1'b0;
    end else if (!mw_valid || mw_ready) begin
      if (port_dir ? seg_full && !seg_taken : dir_full && !dir_taken) begin
        port_dir_valid <= !port_dir;
      end
    end
  end

endmodule
