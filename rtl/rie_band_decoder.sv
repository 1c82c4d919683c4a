// Band decoder
//
// Band bytes collect in a 24-byte window, and every word is decoded from its
// byte 0. One word of eight pixels takes up to eight run-length tokens or up
// to four PackBits bytes, and the window drops the bytes a word has used at
// the start of the next cycle. After the last row we issue five close steps
// and then one tail flush for every group. The input side pads, trims or ends
// the band when the stream's framing does not match the band size, and after
// an early job end it keeps discarding beats up to tlast.
module rie_band_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        data_valid,
  output logic        data_ready,
  input  logic [63:0] data_bytes,
  input  logic [7:0]  data_keep,
  input  logic        data_last,
  input  logic        cfg_head,

  input  logic        job_abort,
  input  logic        rot_start,
  input  logic        rot_active,
  input  logic [10:0] tile_width_m1,
  input  logic [11:0] band_height_m1,
  input  logic        coding,
  output logic        rot_input_error,
  output logic        rot_framing_error,

  input  logic        issue_ok,
  output logic        pw_valid,
  output logic [1:0]  pw_kind,
  output logic [7:0]  pw_group,
  output logic [15:0] pw_pixels,
  output logic [7:0]  pw_mask,
  output logic        pw_first,
  output logic        pw_last
);

  localparam int WINDOW_BYTES = 24;
  localparam int WINDOW_BITS = 8 * WINDOW_BYTES;
  localparam int SHIFT_COPIES = 4;

  localparam logic [1:0] PACK_IDLE = 2'd0;

  typedef enum logic [1:0] {
    IN_IDLE,
    IN_RECEIVE,
    IN_END,
    IN_DISCARD
  } in_state_t;

  typedef enum logic [2:0] {
    OUT_IDLE,
    OUT_START,
    OUT_ROWS,
    OUT_CLOSE,
    OUT_FLUSH
  } out_state_t;

  in_state_t  in_state;
  out_state_t out_state;

  // Job end without a finished band
  logic active_seen;
  logic stop;

  assign stop = job_abort | (active_seen & !rot_active);

  // Input handshake
  logic       data_done;
  logic       fresh;
  logic [3:0] quiet;
  logic [4:0] count;
  logic [7:0] fill;
  logic       room;
  logic       accept;
  logic       receive;

  assign room = !(count[4] & |count[3:0]);

  // Outside a job, stray data beats are dropped only after 15 cycles without
  // a configuration beat at the head. Band data right behind a tile packet is
  // then never lost while rie_config is still raising rot_start.
  always_comb begin
    case (in_state)
      IN_RECEIVE: data_ready = !data_done & room;
      IN_DISCARD: data_ready = !rot_start;
      IN_IDLE:    data_ready = &quiet & !rot_active & !rot_start;
      default:    data_ready = 1'b0;
    endcase
  end

  assign accept = data_valid & data_ready;

  // A beat for the window, the same as accept during a band. It leaves out
  // rot_start, which comes late from rie_config and only matters outside a
  // band.
  logic receive_open;

  assign receive_open = (in_state == IN_RECEIVE) & !data_done & room;
  assign receive = data_valid & receive_open;

  // Window after the pending shift
  //
  // The window register keeps the bytes of the last word until the next
  // cycle, where a byte select driven straight from the shift registers drops
  // them. The select sits in several copies so that no copy drives more than
  // a few bytes.
  logic [8:0]             shift_q [SHIFT_COPIES];
  logic [WINDOW_BITS-1:0] window_q;
  logic [WINDOW_BITS+63:0] padded;
  logic [WINDOW_BITS-1:0] window;

  function automatic int shift_copy(input int index);
    if (index < 4) begin
      return 0;
    end
    if (index < 10) begin
      return 1;
    end
    if (index < 16) begin
      return 2;
    end
    return 3;
  endfunction

  assign padded = {64'd0, window_q};

  always_comb begin
    for (int j = 0; j < WINDOW_BYTES; j++) begin
      window[8*j +: 8] = 8'd0;
      for (int s = 0; s < 9; s++) begin
        window[8*j +: 8] = window[8*j +: 8] | ({8{shift_q[shift_copy(j)][s]}} & padded[8*(j+s) +: 8]);
      end
    end
  end

  // Beat placement behind the bytes held
  logic [63:0]            incoming;
  logic [3:0]             beat_count;
  logic [WINDOW_BITS-1:0] placed;
  logic [WINDOW_BITS-1:0] merged;
  logic [4:0]             total;

  always_comb begin
    beat_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      incoming[8*i +: 8] = (receive && data_keep[i]) ? data_bytes[8*i +: 8] : 8'd0;
      if (data_keep[i]) begin
        beat_count = 4'(i + 1);
      end
    end
  end

  assign placed = {{(WINDOW_BITS - 64){1'b0}}, incoming} << {count, 3'b000};
  assign total = count + (receive ? {1'b0, beat_count} : 5'd0);

  // total > v for the fill code, taken from compares on count, since the
  // beat's byte count comes late from rie_band_in
  logic [8:0]  beat_code;
  logic [15:0] count_above;
  logic [15:0] total_above;

  always_comb begin
    beat_code[0] = !receive | !data_keep[0];
    for (int b = 1; b < 8; b++) begin
      beat_code[b] = data_valid & receive_open & data_keep[b-1] & !data_keep[b];
    end
    beat_code[8] = data_valid & receive_open & data_keep[7];
    for (int v = 0; v < 16; v++) begin
      count_above[v] = (count > 5'(v));
    end
    for (int v = 0; v < 16; v++) begin
      total_above[v] = 1'b0;
      for (int b = 0; b < 9; b++) begin
        if (v < b) begin
          total_above[v] = total_above[v] | beat_code[b];
        end else begin
          total_above[v] = total_above[v] | (beat_code[b] & count_above[(v-b)%16]);
        end
      end
    end
  end

  // Bytes at and above count are always zero, which reads as level 0 when a
  // band runs out of data.
  always_comb begin
    for (int j = 0; j < WINDOW_BYTES; j++) begin
      merged[8*j +: 8] = (5'(j) < count) ? window[8*j +: 8] : placed[8*j +: 8];
    end
  end

  // Word geometry
  logic [7:0]  group;
  logic [11:0] row;
  logic [2:0]  step;
  logic        last_group;
  logic        last_row;
  logic        first_row;
  logic [3:0]  need;
  logic [7:0]  need_code;
  logic        short_end;
  logic [7:0]  end_mask;

  // The pixel count of a word is loaded together with last_group, so the
  // decode does not wait for the row-end decode.
  logic [12:0] geometry;

  function automatic logic [12:0] word_geometry(input logic last);
    logic [12:0] value;
    value[3:0] = last ? {1'b0, tile_width_m1[2:0]} + 4'd1 : 4'd8;
    for (int i = 0; i < 8; i++) begin
      value[4+i] = last ? (3'(i) == tile_width_m1[2:0]) : (i == 7);
    end
    value[12] = last & !tile_width_m1[2];
    return value;
  endfunction

  assign need = geometry[3:0];
  assign need_code = geometry[11:4];
  assign short_end = geometry[12];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      end_mask[i] = (3'(i) <= tile_width_m1[2:0]);
    end
  end

  // Decode permission
  logic pending;
  logic issued;
  logic free;
  logic go;

  assign free = !pending | issue_ok;
  assign go = (out_state == OUT_ROWS) & (fill[7] | data_done) & free;

  // Run-length word
  logic [5:0]       carry_count;
  logic [7:0]       carry_code;
  logic [1:0]       carry_level;
  logic [8:0]       run_take;
  logic [15:0]      run_pixels;
  logic [5:0]       run_count;
  logic [7:0]       run_code;
  logic [1:0]       run_level;

  rie_band_decoder_runs u_runs (
    .window      (window[63:0]),
    .carry_count (carry_count),
    .carry_code  (carry_code),
    .carry_level (carry_level),
    .need        (need),
    .need_code   (need_code),
    .take        (run_take),
    .pixels      (run_pixels),
    .next_count  (run_count),
    .next_code   (run_code),
    .next_level  (run_level)
  );

  // PackBits word
  logic [1:0] pack_mode;
  logic [6:0] pack_left_m1;
  logic [7:0] pack_value;
  logic       half;
  logic [7:0] half_byte;
  logic [4:0] pack_take;
  logic [7:0] pack_byte_a;
  logic [7:0] pack_byte_b;
  logic       pack_complete;
  logic       pack_split;
  logic [1:0] pack_next_mode;
  logic [6:0] pack_next_left_m1;
  logic [7:0] pack_next_value;

  rie_band_decoder_packbits u_packbits (
    .window       (window[31:0]),
    .mode         (pack_mode),
    .left_m1      (pack_left_m1),
    .value        (pack_value),
    .two_bytes    (!short_end & !half),
    .take         (pack_take),
    .byte_a       (pack_byte_a),
    .byte_b       (pack_byte_b),
    .complete     (pack_complete),
    .split        (pack_split),
    .next_mode    (pack_next_mode),
    .next_left_m1 (pack_next_left_m1),
    .next_value   (pack_next_value)
  );

  // Bytes used this cycle, one-hot
  logic [8:0] take;

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      if (coding) begin
        take[m] = go & run_take[m];
      end else begin
        take[m] = go & ((m < 5) ? pack_take[m % 5] : 1'b0);
      end
    end
    take[0] = take[0] | !go;
  end

  // Byte count after the shift
  //
  // fill holds count > f for f below 8 as a thermometer code. It serves the
  // decode permission and the overrun checks, which keeps them clear of the
  // load of count.
  logic [4:0] count_d;
  logic [7:0] fill_d;

  always_comb begin
    count_d = 5'd0;
    fill_d = 8'd0;
    for (int m = 0; m < 9; m++) begin
      if (take[m]) begin
        count_d = count_d | ((total > 5'(m)) ? total - 5'(m) : 5'd0);
        for (int f = 0; f < 8; f++) begin
          fill_d[f] = fill_d[f] | total_above[m+f];
        end
      end
    end
  end

  // Shift copies, marked keep so that synthesis does not merge them
  for (genvar c = 0; c < SHIFT_COPIES; c++) begin : g_shift
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift_q[c] <= 9'd1;
      end else if (rot_start) begin
        shift_q[c] <= 9'd1;
      end else begin
        shift_q[c] <= take;
      end
    end
  end

  // Window register
  logic window_load;
  logic window_clk;

  assign window_load = (in_state == IN_RECEIVE) & (fresh | receive | go | !shift_q[0][0]);

  rie_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (window_load),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_q <= merged;
  end

  // Word accounting
  logic word_done;
  logic band_done;
  logic row_overrun;
  logic pack_overrun;
  logic pack_starved;

  assign word_done = go & (coding | pack_complete);
  assign band_done = word_done & last_group & last_row;

  // A word that used bytes beyond the band's end is starved. The status path
  // sees it one cycle late, from the shift the word left behind and the fill
  // it was decoded with, which keeps the word decode off that path.
  logic       tail_q;
  logic [7:0] fill_last_q;
  logic       starved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q <= 1'b0;
      fill_last_q <= 8'd0;
    end else if (rot_start) begin
      tail_q <= 1'b0;
    end else begin
      tail_q <= go & data_done;
      fill_last_q <= fill;
    end
  end

  always_comb begin
    starved = 1'b0;
    for (int m = 1; m < 9; m++) begin
      starved = starved | (shift_q[0][m] & !fill_last_q[m-1]);
    end
    starved = starved & tail_q;
  end

  // The packet state looks at the PackBits bytes alone, which keeps the
  // run-length decode out of its paths.
  always_comb begin
    pack_overrun = 1'b0;
    for (int m = 1; m < 5; m++) begin
      pack_overrun = pack_overrun | (pack_take[m] & !fill[m-1]);
    end
  end

  assign pack_starved = data_done & pack_overrun;

  // A packet left open by bytes that never arrived is no input error, since
  // the missing part of the band is level 0 anyway. We check the state left
  // by a row's last word in the next cycle, together with starved. The status
  // bits are read long after the band's last word.
  logic       row_end_q;
  logic [5:0] row_rest_q;
  logic       row_open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end_q <= 1'b0;
      row_rest_q <= 6'd0;
      row_open_q <= 1'b0;
    end else if (rot_start) begin
      row_end_q <= 1'b0;
    end else begin
      row_end_q <= word_done & last_group;
      row_rest_q <= run_count;
      row_open_q <= (pack_next_mode != PACK_IDLE);
    end
  end

  assign row_overrun = row_end_q & !starved & (coding ? (row_rest_q != 6'd0) : row_open_q);

  // Input side
  logic beat_ends;

  assign beat_ends = accept & data_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_state <= IN_IDLE;
      data_done <= 1'b0;
      fresh <= 1'b0;
      count <= 5'd0;
      fill <= 8'd0;
      quiet <= 4'd0;
      active_seen <= 1'b0;
    end else begin
      active_seen <= rot_active;

      if (cfg_head) begin
        quiet <= 4'd0;
      end else if (!(&quiet)) begin
        quiet <= quiet + 4'd1;
      end

      if (rot_start) begin
        in_state <= IN_RECEIVE;
        data_done <= 1'b0;
        fresh <= 1'b1;
        count <= 5'd0;
        fill <= 8'd0;
      end else if (stop) begin
        fresh <= 1'b0;
        count <= 5'd0;
        fill <= 8'd0;
        case (in_state)
          IN_RECEIVE,
          IN_END: begin
            in_state <= (data_done | beat_ends) ? IN_IDLE : IN_DISCARD;
          end
          IN_DISCARD: begin
            if (beat_ends | cfg_head) begin
              in_state <= IN_IDLE;
            end
          end
          default: begin
            in_state <= IN_IDLE;
          end
        endcase
      end else begin
        case (in_state)
          IN_RECEIVE: begin
            fresh <= 1'b0;
            if (window_load) begin
              count <= count_d;
              fill <= fill_d;
            end
            if (beat_ends | cfg_head) begin
              data_done <= 1'b1;
            end
            if (band_done) begin
              in_state <= IN_END;
            end
          end
          IN_END: begin
            in_state <= data_done ? IN_IDLE : IN_DISCARD;
          end
          IN_DISCARD: begin
            if (beat_ends | cfg_head) begin
              in_state <= IN_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Status bits
  logic framing_fault;

  // A tlast beat without bytes always counts as a framing fault, because the
  // band was either complete before it or is still short.
  assign framing_fault = ((in_state == IN_RECEIVE) & cfg_head & !data_done)
                       | ((in_state == IN_RECEIVE) & beat_ends & !data_keep[0])
                       | starved
                       | ((in_state == IN_END) & (fill[0] | !data_done));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_input_error <= 1'b0;
      rot_framing_error <= 1'b0;
    end else if (rot_start) begin
      rot_input_error <= 1'b0;
      rot_framing_error <= 1'b0;
    end else begin
      if (row_overrun) begin
        rot_input_error <= 1'b1;
      end
      if (framing_fault) begin
        rot_framing_error <= 1'b1;
      end
    end
  end

  // Carried run and PackBits packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_count <= 6'd0;
      carry_code <= 8'd1;
      carry_level <= 2'd0;
      pack_mode <= PACK_IDLE;
      pack_left_m1 <= 7'd0;
      pack_value <= 8'd0;
      half <= 1'b0;
      half_byte <= 8'd0;
    end else if (rot_start) begin
      carry_count <= 6'd0;
      carry_code <= 8'd1;
      pack_mode <= PACK_IDLE;
      half <= 1'b0;
    end else if (go) begin
      if (coding) begin
        carry_count <= last_group ? 6'd0 : run_count;
        carry_code <= last_group ? 8'd1 : run_code;
        carry_level <= run_level;
      end else begin
        pack_mode <= ((pack_complete & last_group) | pack_starved) ? PACK_IDLE : pack_next_mode;
        pack_left_m1 <= pack_next_left_m1;
        pack_value <= pack_next_value;
        if (pack_split) begin
          half <= 1'b1;
          half_byte <= pack_byte_a;
        end else if (pack_complete) begin
          half <= 1'b0;
        end
      end
    end
  end

  // Group, row and step counters
  logic [7:0] group_max;
  logic [7:0] group_next;
  logic       last_group_next;
  logic       first_group_last;

  assign group_max = tile_width_m1[10:3];
  assign first_group_last = (group_max == 8'd0);
  assign group_next = last_group ? 8'd0 : group + 8'd1;
  assign last_group_next = last_group ? first_group_last : (group + 8'd1 == group_max);

  logic out_load;
  logic seq_load;

  assign seq_load = ((out_state == OUT_CLOSE) | (out_state == OUT_FLUSH)) & free;
  assign out_load = word_done | seq_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_state <= OUT_IDLE;
      pending <= 1'b0;
      group <= 8'd0;
      row <= 12'd0;
      step <= 3'd0;
      last_group <= 1'b0;
      geometry <= word_geometry(1'b0);
      last_row <= 1'b0;
      first_row <= 1'b0;
    end else if (rot_start) begin
      out_state <= OUT_START;
      pending <= 1'b0;
    end else if (stop) begin
      out_state <= OUT_IDLE;
      pending <= 1'b0;
    end else begin
      pending <= out_load | (pending & !issue_ok);
      case (out_state)
        OUT_START: begin
          group <= 8'd0;
          row <= 12'd0;
          step <= 3'd0;
          last_group <= first_group_last;
          geometry <= word_geometry(first_group_last);
          last_row <= (band_height_m1 == 12'd0);
          first_row <= 1'b1;
          out_state <= OUT_ROWS;
        end
        OUT_ROWS: begin
          if (word_done) begin
            group <= group_next;
            last_group <= last_group_next;
            geometry <= word_geometry(last_group_next);
            if (last_group) begin
              row <= row + 12'd1;
              last_row <= (row + 12'd1 == band_height_m1);
              first_row <= 1'b0;
              if (last_row) begin
                out_state <= OUT_CLOSE;
              end
            end
          end
        end
        OUT_CLOSE: begin
          if (free) begin
            if (step == 3'd4) begin
              step <= 3'd0;
              group <= group_next;
              last_group <= last_group_next;
              geometry <= word_geometry(last_group_next);
              if (last_group) begin
                out_state <= OUT_FLUSH;
              end
            end else begin
              step <= step + 3'd1;
            end
          end
        end
        OUT_FLUSH: begin
          if (free) begin
            group <= group_next;
            last_group <= last_group_next;
            geometry <= word_geometry(last_group_next);
            if (last_group) begin
              out_state <= OUT_IDLE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Pixel word register
  logic [7:0]  byte_0;
  logic [7:0]  byte_1;
  logic [15:0] row_pixels;

  assign byte_0 = half ? half_byte : pack_byte_a;
  assign byte_1 = half ? pack_byte_a : pack_byte_b;

  always_comb begin
    if (coding) begin
      row_pixels = run_pixels;
    end else begin
      for (int i = 0; i < 4; i++) begin
        row_pixels[2*i +: 2] = byte_0[6-2*i +: 2];
        row_pixels[8+2*i +: 2] = byte_1[6-2*i +: 2];
      end
    end
  end

  logic word_clk;

  rie_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    pw_kind <= (out_state == OUT_ROWS) ? 2'd0 : (out_state == OUT_CLOSE) ? 2'd1 : 2'd2;
    pw_group <= group;
    pw_pixels <= (out_state == OUT_ROWS) ? row_pixels : 16'd0;
    pw_mask <= last_group ? end_mask : 8'hFF;
    pw_first <= (out_state == OUT_ROWS) & first_row;
    pw_last <= (out_state == OUT_FLUSH) & last_group;
  end

  // A word leaves the register only in a cycle with issue_ok high. issued is
  // a copy of pending that sits towards the lanes, marked keep so that
  // synthesis does not merge the two.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else if (rot_start | stop) begin
      issued <= 1'b0;
    end else begin
      issued <= out_load | (pending & !issue_ok);
    end
  end

  assign pw_valid = issued & issue_ok;

`ifndef SYNTHESIS
  window_bound: assert property (@(posedge clk) count <= 5'(WINDOW_BYTES));
  take_onehot: assert property (@(posedge clk) $onehot(take));
  carry_code_match: assert property (@(posedge clk) !(coding && go) || (carry_code == ((carry_count < 6'd8) ? 8'(1 << carry_count) : 8'd0)));
  fill_match: assert property (@(posedge clk) fill == (8'hFF >> (5'd8 - ((count < 5'd8) ? count : 5'd8))));
  run_take_onehot: assert property (@(posedge clk) !(coding && go) || $onehot(run_take));
  pack_take_onehot: assert property (@(posedge clk) !(!coding && go) || $onehot(pack_take));
  issued_match: assert property (@(posedge clk) issued == pending);
  keep_contiguous: assert property (@(posedge clk) !accept || ((data_keep & (data_keep + 8'd1)) == 8'd0));
`endif

endmodule
