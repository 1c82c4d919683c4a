// PackBits bytes to the pixel bytes of one word
//
// A word needs one or two pixel bytes, slot a and slot b, each taken from the
// packet in progress or from a new packet whose header sits at the front of
// what is left of the window. A no-op header (128) costs the word. In slot a
// it is dropped alone, and in slot b it is dropped with slot a's bytes while
// the caller keeps slot a's pixel byte as half a word.
module rie_band_decoder_packbits (
  input  logic [31:0] window,
  input  logic [1:0]  mode,
  input  logic [6:0]  left_m1,
  input  logic [7:0]  value,
  input  logic        two_bytes,
  output logic [4:0]  take,
  output logic [7:0]  byte_a,
  output logic [7:0]  byte_b,
  output logic        complete,
  output logic        split,
  output logic [1:0]  next_mode,
  output logic [6:0]  next_left_m1,
  output logic [7:0]  next_value
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] LITERAL = 2'd1;
  localparam logic [1:0] REPEAT  = 2'd2;

  logic [7:0] data [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      data[i] = window[8*i +: 8];
    end
  end

  // No-op headers, and whether the packet left after slot a has one byte to go
  logic [2:0] noop;
  logic       left_last;
  logic       last_after_a;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      noop[i] = (data[i] == 8'h80);
    end
  end

  assign left_last = (left_m1 == 7'd0);

  always_comb begin
    case (mode)
      LITERAL,
      REPEAT:  last_after_a = (left_m1 == 7'd1);
      default: last_after_a = data[0][7] ? (data[0][6:0] == 7'h7F) : (data[0][6:0] == 7'd1);
    endcase
  end

  // Slot a
  logic       skip_a;
  logic [1:0] offset_a;
  logic [1:0] mode_a;
  logic [6:0] left_a;
  logic [7:0] value_a;

  assign skip_a = (mode == IDLE) && noop[0];

  always_comb begin
    value_a = value;
    case (mode)
      LITERAL: begin
        byte_a = data[0];
        offset_a = 2'd1;
        mode_a = left_last ? IDLE : LITERAL;
        left_a = left_m1 - 7'd1;
      end
      REPEAT: begin
        byte_a = value;
        offset_a = 2'd0;
        mode_a = left_last ? IDLE : REPEAT;
        left_a = left_m1 - 7'd1;
      end
      default: begin
        byte_a = data[1];
        offset_a = 2'd2;
        if (!data[0][7]) begin
          mode_a = (data[0][6:0] == 7'd0) ? IDLE : LITERAL;
          left_a = data[0][6:0] - 7'd1;
        end else begin
          mode_a = REPEAT;
          left_a = ~data[0][6:0];
          value_a = data[1];
        end
      end
    endcase
  end

  // Slot b, behind slot a's bytes
  logic [7:0] head_b;
  logic [7:0] follow_b;
  logic       skip_b;
  logic [1:0] offset_b;
  logic [1:0] mode_b;
  logic [6:0] left_b;
  logic [7:0] value_b;

  always_comb begin
    case (offset_a)
      2'd0: begin
        head_b = data[0];
        follow_b = data[1];
      end
      2'd1: begin
        head_b = data[1];
        follow_b = data[2];
      end
      default: begin
        head_b = data[2];
        follow_b = data[3];
      end
    endcase
  end

  // A no-op header at head_b behind a finished packet. We decode it case by
  // case of the packet state, which keeps the head_b select out of its path.
  always_comb begin
    case (mode)
      LITERAL: skip_b = left_last & noop[1];
      REPEAT:  skip_b = left_last & noop[0];
      default: skip_b = (data[0] == 8'h00) & noop[2];
    endcase
  end

  always_comb begin
    value_b = value_a;
    case (mode_a)
      LITERAL: begin
        byte_b = head_b;
        offset_b = 2'd1;
        mode_b = last_after_a ? IDLE : LITERAL;
        left_b = left_a - 7'd1;
      end
      REPEAT: begin
        byte_b = value_a;
        offset_b = 2'd0;
        mode_b = last_after_a ? IDLE : REPEAT;
        left_b = left_a - 7'd1;
      end
      default: begin
        byte_b = follow_b;
        offset_b = 2'd2;
        if (!head_b[7]) begin
          mode_b = (head_b[6:0] == 7'd0) ? IDLE : LITERAL;
          left_b = head_b[6:0] - 7'd1;
        end else begin
          mode_b = REPEAT;
          left_b = ~head_b[6:0];
          value_b = follow_b;
        end
      end
    endcase
  end

  // Bytes taken and the state left behind
  logic [2:0] used;

  always_comb begin
    if (skip_a) begin
      used = 3'd1;
      complete = 1'b0;
      split = 1'b0;
      next_mode = mode;
      next_left_m1 = left_m1;
      next_value = value;
    end else if (two_bytes && skip_b) begin
      used = {1'b0, offset_a} + 3'd1;
      complete = 1'b0;
      split = 1'b1;
      next_mode = mode_a;
      next_left_m1 = left_a;
      next_value = value_a;
    end else if (two_bytes) begin
      used = {1'b0, offset_a} + {1'b0, offset_b};
      complete = 1'b1;
      split = 1'b0;
      next_mode = mode_b;
      next_left_m1 = left_b;
      next_value = value_b;
    end else begin
      used = {1'b0, offset_a};
      complete = 1'b1;
      split = 1'b0;
      next_mode = mode_a;
      next_left_m1 = left_a;
      next_value = value_a;
    end
  end

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      take[m] = (used == 3'(m));
    end
  end

endmodule
