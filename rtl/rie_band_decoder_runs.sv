// Run-length tokens to one pixel word
//
// The word takes the rest of the carried token first and then the window's
// tokens in order. A token counts as consumed once it starts inside the word,
// and the one that runs past the word end becomes the next carry. Token k
// starts at k plus the sum of the earlier count fields, and that sum only has
// to be exact below 8 - k, so the sums are kept as short thermometer codes
// (bit x set when the sum is at least x), which add in two gate levels.
module rie_band_decoder_runs (
  input  logic [63:0] window,
  input  logic [5:0]  carry_count,
  input  logic [7:0]  carry_code,
  input  logic [1:0]  carry_level,
  input  logic [3:0]  need,
  input  logic [7:0]  need_code,
  output logic [8:0]  take,
  output logic [15:0] pixels,
  output logic [5:0]  next_count,
  output logic [7:0]  next_code,
  output logic [1:0]  next_level
);

  function automatic logic [7:0] sum_code(input logic [7:0] a, input logic [7:0] b, input int limit);
    logic [7:0] total;
    total = 8'h01;
    for (int x = 1; x < 8; x++) begin
      for (int i = 0; i <= x; i++) begin
        if (x <= limit) begin
          total[x] = total[x] | (a[i] & b[x-i]);
        end
      end
    end
    return total;
  endfunction

  // Token fields
  logic [5:0] count_m1 [8];
  logic [1:0] level [8];
  logic [7:0] field [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      count_m1[k] = window[8*k +: 6];
      level[k] = window[8*k+6 +: 2];
      for (int x = 0; x < 8; x++) begin
        field[k][x] = (count_m1[k] >= 6'(x));
      end
    end
  end

  // Sums of the count fields before each token
  logic [7:0] prior [8];
  logic [7:0] pair01;
  logic [7:0] pair23;
  logic [7:0] pair45;

  always_comb begin
    pair01 = sum_code(field[0], field[1], 6);
    pair23 = sum_code(field[2], field[3], 4);
    pair45 = sum_code(field[4], field[5], 2);
    prior[0] = 8'h01;
    prior[1] = field[0];
    prior[2] = pair01;
    prior[3] = sum_code(pair01, field[2], 5);
    prior[4] = sum_code(pair01, pair23, 4);
    prior[5] = sum_code(prior[4], field[4], 3);
    prior[6] = sum_code(prior[4], pair45, 2);
    prior[7] = 8'h01;
    for (int k = 0; k < 7; k++) begin
      prior[7][1] = prior[7][1] | field[k][1];
    end
  end

  // Room left behind the carry, one-hot. The carry comes a second time as a
  // registered one-hot code of its values below 8, which saves the compare
  // at the head of the decode.
  logic [8:0] room_code;

  always_comb begin
    for (int r = 1; r < 9; r++) begin
      room_code[r] = 1'b0;
      for (int n = r; n < 9; n++) begin
        room_code[r] = room_code[r] | (need_code[n-1] & carry_code[n-r]);
      end
    end
    room_code[0] = !(|room_code[8:1]);
  end

  // Tokens that start inside the word
  logic [7:0] starts;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      starts[k] = 1'b0;
      for (int r = k + 1; r < 9; r++) begin
        if (room_code[r] && (r - k > 7 || !prior[k][(r-k)%8])) begin
          starts[k] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    take[0] = !starts[0];
    for (int m = 1; m < 8; m++) begin
      take[m] = starts[m-1] & !starts[m];
    end
    take[8] = starts[7];
  end

  // Levels counted from the end of the carry
  logic [7:0] begun [8];
  logic [1:0] relative [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int q = 0; q < 8; q++) begin
        begun[k][q] = (q >= k) && (q - k + 1 > 7 || !prior[k][(q-k+1)%8]);
      end
    end
    for (int q = 0; q < 8; q++) begin
      relative[q] = 2'd0;
      for (int k = 0; k < 8; k++) begin
        if (begun[k][q] && !(k < 7 && begun[(k+1)%8][q])) begin
          relative[q] = relative[q] | level[k];
        end
      end
    end
  end

  // Pixels at and above need are masked, so the carried pixels are placed by
  // the carry's own count without the limit to need.
  logic [1:0] word_level [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      word_level[p] = carry_level;
      for (int s = 0; s <= p; s++) begin
        if (carry_code[s]) begin
          word_level[p] = relative[p - s];
        end
      end
      pixels[2*p +: 2] = word_level[p];
    end
  end

  // Remainder of the last token that starts
  //
  // Token j ends at carry + j + 1 + its count field + the earlier fields. The
  // part taken from registers and the window is added first, and the short
  // sum of the earlier fields only picks one of the sums made for each of its
  // values, since it comes late.
  logic [6:0] early [8];
  logic [6:0] remaining [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      early[j] = {1'b0, count_m1[j]} + {1'b0, carry_count} + 7'(j + 1) - {3'b000, need};
      remaining[j] = 7'd0;
      for (int x = 0; x <= 7 - j; x++) begin
        if (prior[j][x] && (x == 7 - j || !prior[j][(x+1)%8])) begin
          remaining[j] = remaining[j] | (early[j] + 7'(x));
        end
      end
    end
  end

  logic [5:0] carry_left;

  assign carry_left = carry_count - {2'b00, need};

  always_comb begin
    next_count = take[0] ? carry_left : 6'd0;
    next_level = take[0] ? carry_level : 2'd0;
    for (int v = 0; v < 8; v++) begin
      next_code[v] = take[0] & (carry_left == 6'(v));
    end
    for (int j = 0; j < 8; j++) begin
      if (take[j+1]) begin
        next_count = next_count | remaining[j][5:0];
        next_level = next_level | level[j];
        for (int v = 0; v < 8; v++) begin
          next_code[v] = next_code[v] | (remaining[j][5:0] == 6'(v));
        end
      end
    end
  end

endmodule
