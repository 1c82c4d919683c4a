// PackBits encoder for sheet lines. Merged runs are turned into runs of equal
// pixel bytes (a long pixel run becomes one byte run, so a repeat packet of
// 128 bytes costs two cycles), equal neighbours are joined, and the packet
// maker works on these maximal byte runs. A literal header needs the packet
// length first, so the queue keeps up to seven byte runs in view behind the
// head and the literal is sized before its header leaves.
module rie_packbits_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        job_abort,

  input  logic        run_valid,
  output logic        run_ready,
  input  logic [1:0]  run_level,
  input  logic [15:0] run_length,
  input  logic        run_line_end,

  output logic        pk_valid,
  input  logic        pk_ready,
  output logic [7:0]  pk_byte,
  output logic        pk_line_end
);

  localparam int QUEUE_DEPTH = 8;

  // Input queue, two entries, so that run_ready comes from a register
  logic [18:0] input_entry [2];
  logic        input_write;
  logic        input_read;
  logic [1:0]  input_count;
  logic        input_take;

  assign run_ready = input_count != 2'd2;

  always_ff @(posedge clk) begin
    if (run_valid && run_ready) begin
      input_entry[input_write] <= {run_line_end, run_level, run_length};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_write <= 1'b0;
      input_read <= 1'b0;
      input_count <= 2'd0;
    end else if (job_abort) begin
      input_write <= 1'b0;
      input_read <= 1'b0;
      input_count <= 2'd0;
    end else begin
      if (run_valid && run_ready) begin
        input_write <= !input_write;
      end
      if (input_take) begin
        input_read <= !input_read;
      end
      input_count <= input_count + {1'b0, run_valid && run_ready} - {1'b0, input_take};
    end
  end

  // Pixel run to byte runs
  logic        pixel_valid;
  logic [1:0]  pixel_level;
  logic [16:0] pixel_left;
  logic        pixel_last;
  logic [7:0]  partial;
  logic [1:0]  partial_fill;

  logic        fill_case;
  logic [2:0]  fill_room;
  logic [2:0]  fill_count;
  logic [2:0]  fill_end;
  logic [3:0]  fill_mask;
  logic [7:0]  fill_byte;
  logic        run_used;
  logic        byte_valid;
  logic [7:0]  byte_value;
  logic [14:0] byte_count;
  logic        byte_last;
  logic        byte_taken;
  logic        pixel_step;
  logic [18:0] input_head;

  assign input_head = input_entry[input_read];
  assign fill_case = partial_fill != 2'd0 || pixel_left < 17'd4;
  assign fill_room = 3'd4 - {1'b0, partial_fill};
  assign fill_count = (pixel_left < {14'd0, fill_room}) ? pixel_left[2:0] : fill_room;
  assign fill_end = {1'b0, partial_fill} + fill_count;
  assign run_used = fill_case ? pixel_left == {14'd0, fill_count} : pixel_left[1:0] == 2'd0;

  // Pixel i of a byte sits in bits 7 - 2i and 6 - 2i
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fill_mask[i] = 3'(i) >= {1'b0, partial_fill} && 3'(i) < fill_end;
      fill_byte[7 - 2 * i -: 2] = fill_mask[i] ? pixel_level : partial[7 - 2 * i -: 2];
    end
  end

  always_comb begin
    byte_valid = 1'b0;
    byte_value = {4{pixel_level}};
    byte_count = pixel_left[16:2];
    byte_last = pixel_last && run_used;
    if (pixel_valid) begin
      if (fill_case) begin
        byte_valid = fill_end == 3'd4 || (run_used && pixel_last);
        byte_value = fill_byte;
        byte_count = 15'd1;
      end else begin
        byte_valid = 1'b1;
      end
    end
  end

  assign pixel_step = pixel_valid && (!byte_valid || byte_taken);
  assign input_take = input_count != 2'd0 && (!pixel_valid || (pixel_step && run_used));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_level <= 2'd0;
      pixel_left <= 17'd0;
      pixel_last <= 1'b0;
      partial <= 8'd0;
      partial_fill <= 2'd0;
    end else if (job_abort) begin
      pixel_valid <= 1'b0;
      partial <= 8'd0;
      partial_fill <= 2'd0;
    end else begin
      if (pixel_step) begin
        if (fill_case) begin
          pixel_left <= pixel_left - {14'd0, fill_count};
          if (byte_valid) begin
            partial <= 8'd0;
            partial_fill <= 2'd0;
          end else begin
            partial <= fill_byte;
            partial_fill <= fill_end[1:0];
          end
        end else begin
          pixel_left <= {15'd0, pixel_left[1:0]};
        end
        if (run_used) begin
          pixel_valid <= 1'b0;
        end
      end
      // A length of zero stands for 65,536 pixels
      if (input_take) begin
        pixel_valid <= 1'b1;
        pixel_level <= input_head[17:16];
        pixel_left <= {input_head[15:0] == 16'd0, input_head[15:0]};
        pixel_last <= input_head[18];
      end
    end
  end

  // Join equal neighbours into maximal byte runs
  logic        pend_valid;
  logic [7:0]  pend_value;
  logic [14:0] pend_count;
  logic        pend_last;
  logic        pend_join;
  logic        pend_push;
  logic        queue_room;

  assign pend_join = pend_valid && !pend_last && byte_valid && pend_value == byte_value;
  assign pend_push = pend_valid && !pend_join && (byte_valid || pend_last) && queue_room;
  assign byte_taken = byte_valid && (pend_join || !pend_valid || pend_push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_value <= 8'd0;
      pend_count <= 15'd0;
      pend_last <= 1'b0;
    end else if (job_abort) begin
      pend_valid <= 1'b0;
    end else begin
      if (pend_push) begin
        pend_valid <= 1'b0;
      end
      if (byte_taken) begin
        pend_valid <= 1'b1;
        pend_value <= byte_value;
        pend_last <= byte_last;
        pend_count <= pend_join ? pend_count + byte_count : byte_count;
      end
    end
  end

  // Queue of maximal byte runs {last, single, count, value}
  logic [24:0] queue_entry [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic        queue_pop;

  assign queue_room = queue_count != 4'(QUEUE_DEPTH);

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic        gclk_entry;
    logic [24:0] stored;

    rie_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (pend_push && queue_write == 3'(k)),
      .scan_en (scan_en),
      .gclk    (gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      stored <= {pend_last, pend_count == 15'd1, pend_count, pend_value};
    end

    assign queue_entry[k] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else if (job_abort) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (pend_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, pend_push} - {3'd0, queue_pop};
    end
  end

  // Literal sizing over the head and the next seven byte runs
  logic        head_valid;
  logic [7:0]  head_value;
  logic [14:0] head_count;
  logic        head_last;
  logic [6:0]  view_valid;
  logic [6:0]  view_single;
  logic [6:0]  view_last;
  logic [6:0]  view_take;
  logic        literal_sized;
  logic [3:0]  literal_length;

  always_comb begin
    logic open;
    open = !head_last;
    literal_sized = 1'b1;
    literal_length = 4'd1;
    for (int j = 0; j < 7; j++) begin
      view_valid[j] = 4'(j) < queue_count;
      view_single[j] = queue_entry[queue_read + 3'(j)][23];
      view_last[j] = queue_entry[queue_read + 3'(j)][24];
      view_take[j] = open && view_valid[j] && view_single[j];
      if (open && !view_valid[j]) begin
        literal_sized = 1'b0;
      end
      if (view_take[j]) begin
        literal_length = literal_length + 4'd1;
      end
      open = view_take[j] && !view_last[j];
    end
  end

  // Packet maker
  typedef enum logic [1:0] {
    PACK_HEAD,
    PACK_REPEAT,
    PACK_LITERAL
  } pack_state_t;

  pack_state_t pack_state;
  logic [14:0] repeat_left;
  logic [3:0]  literal_left;
  logic        out_free;
  logic [7:0]  repeat_length;
  logic [7:0]  queue_value;
  logic [14:0] queue_run;
  logic        queue_last;
  logic        head_load;

  assign out_free = !pk_valid || pk_ready;
  assign queue_value = queue_entry[queue_read][7:0];
  assign queue_run = queue_entry[queue_read][22:8];
  assign queue_last = queue_entry[queue_read][24];
  assign repeat_length = (head_count > 15'd128) ? 8'd128 : head_count[7:0];

  always_comb begin
    head_load = 1'b0;
    if (out_free) begin
      unique case (pack_state)
        PACK_HEAD: head_load = !head_valid;
        PACK_REPEAT: head_load = repeat_left == 15'd0;
        PACK_LITERAL: head_load = 1'b1;
        default: head_load = 1'b0;
      endcase
    end
  end

  assign queue_pop = head_load && queue_count != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_state <= PACK_HEAD;
      head_valid <= 1'b0;
      head_value <= 8'd0;
      head_count <= 15'd0;
      head_last <= 1'b0;
      repeat_left <= 15'd0;
      literal_left <= 4'd0;
      pk_valid <= 1'b0;
      pk_byte <= 8'd0;
      pk_line_end <= 1'b0;
    end else if (job_abort) begin
      pack_state <= PACK_HEAD;
      head_valid <= 1'b0;
      pk_valid <= 1'b0;
    end else begin
      if (pk_ready) begin
        pk_valid <= 1'b0;
      end
      if (out_free) begin
        unique case (pack_state)
          PACK_HEAD: begin
            if (head_valid && head_count != 15'd1) begin
              pk_valid <= 1'b1;
              pk_byte <= 8'd1 - repeat_length;
              pk_line_end <= 1'b0;
              repeat_left <= head_count - {7'd0, repeat_length};
              pack_state <= PACK_REPEAT;
            end else if (head_valid && literal_sized) begin
              pk_valid <= 1'b1;
              pk_byte <= {4'd0, literal_length - 4'd1};
              pk_line_end <= 1'b0;
              literal_left <= literal_length;
              pack_state <= PACK_LITERAL;
            end
          end
          PACK_REPEAT: begin
            pk_valid <= 1'b1;
            pk_byte <= head_value;
            pk_line_end <= head_last && repeat_left == 15'd0;
            head_count <= repeat_left;
            pack_state <= PACK_HEAD;
          end
          PACK_LITERAL: begin
            pk_valid <= 1'b1;
            pk_byte <= head_value;
            pk_line_end <= head_last;
            literal_left <= literal_left - 4'd1;
            if (literal_left == 4'd1) begin
              pack_state <= PACK_HEAD;
            end
          end
          default: begin
            pack_state <= PACK_HEAD;
          end
        endcase
        if (head_load) begin
          head_valid <= queue_count != 4'd0;
          head_value <= queue_value;
          head_count <= queue_run;
          head_last <= queue_last;
        end
      end
    end
  end

endmodule
