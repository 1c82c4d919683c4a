// Column lane: one column's run state machine and its write register.
// The old state comes from the macro read or from one of the three youngest
// write-backs, as the lane array's one-hot selects say, and no select high
// gives an empty collect state for the band's first row. The write register
// and its two delayed copies form the forwarding history.
module rie_column_lane #(
  parameter logic [2:0] LANE = 3'd0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        busy,
  input  logic [1:0]  pixel,
  input  logic        close,
  input  logic        emit_enable,
  input  logic [15:0] read_state,
  input  logic        take_read,
  input  logic        take_age1,
  input  logic        take_age2,
  input  logic        take_age3,
  output logic [15:0] state,
  output logic [15:0] code,
  output logic        code_valid
);

  logic        gclk;
  logic [15:0] state_delay1;
  logic [15:0] state_delay2;

  rie_clock_gate u_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Old state
  logic [15:0] old_state;

  assign old_state = ({16{take_read}} & read_state)
                   | ({16{take_age1}} & state)
                   | ({16{take_age2}} & state_delay1)
                   | ({16{take_age3}} & state_delay2);

  logic       run_mode;
  logic [1:0] run_level;
  logic [9:0] run_length;
  logic [2:0] held;
  logic [9:0] list;

  assign run_mode   = old_state[15];
  assign run_level  = old_state[14:13];
  assign run_length = old_state[9:0];
  assign held       = old_state[14:12];
  assign list       = old_state[9:0];

  // Run step
  logic same_level;
  logic run_full;

  assign same_level = (pixel == run_level);
  assign run_full   = (run_length == 10'd1023);

  // Collect step
  logic       list_full;
  logic       all_equal;
  logic [9:0] list_added;

  assign list_full = (held == 3'd5);
  assign all_equal = (list[1:0] == pixel)
                   & (list[3:2] == pixel)
                   & (list[5:4] == pixel)
                   & (list[7:6] == pixel)
                   & (list[9:8] == pixel);

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      if (held == 3'(k)) begin
        list_added[2*k +: 2] = pixel;
      end else begin
        list_added[2*k +: 2] = list[2*k +: 2];
      end
    end
  end

  // Close step, leading pixels equal to the first
  logic [1:0] head;
  logic [4:1] lead;

  assign head = list[1:0];

  always_comb begin
    lead[1] = (held > 3'd1) & (list[3:2] == head);
    lead[2] = lead[1] & (held > 3'd2) & (list[5:4] == head);
    lead[3] = lead[2] & (held > 3'd3) & (list[7:6] == head);
    lead[4] = lead[3] & (held > 3'd4) & (list[9:8] == head);
  end

  logic [2:0] lead_count;
  logic [9:0] list_rest;

  always_comb begin
    if (lead[4]) begin
      lead_count = 3'd5;
      list_rest  = 10'd0;
    end else if (lead[3]) begin
      lead_count = 3'd4;
      list_rest  = {8'd0, list[9:8]};
    end else if (lead[2]) begin
      lead_count = 3'd3;
      list_rest  = {6'd0, list[9:6]};
    end else if (lead[1]) begin
      lead_count = 3'd2;
      list_rest  = {4'd0, list[9:4]};
    end else begin
      lead_count = 3'd1;
      list_rest  = {2'd0, list[9:2]};
    end
  end

  // Next state and code
  logic [15:0] run_code;
  logic [15:0] next_state;
  logic [15:0] next_code;
  logic        emit;

  assign run_code = {run_level, LANE, 1'b0, run_length};

  always_comb begin
    next_state = old_state;
    next_code  = run_code;
    emit       = 1'b0;
    if (close) begin
      if (run_mode) begin
        next_state = 16'd0;
        emit       = 1'b1;
      end else if (held != 3'd0) begin
        next_state = {1'b0, held - lead_count, 2'b00, list_rest};
        next_code  = {head, LANE, 1'b0, 7'd0, lead_count};
        emit       = 1'b1;
      end
    end else if (run_mode) begin
      if (same_level & ~run_full) begin
        next_state = {1'b1, run_level, 3'b000, run_length + 10'd1};
      end else begin
        next_state = {1'b0, 3'd1, 2'b00, 8'd0, pixel};
        emit       = 1'b1;
      end
    end else if (list_full) begin
      if (all_equal) begin
        next_state = {1'b1, pixel, 3'b000, 10'd6};
      end else begin
        next_state = 16'd0;
        next_code  = {head, LANE, 1'b1, pixel, list[9:2]};
        emit       = 1'b1;
      end
    end else begin
      next_state = {1'b0, held + 3'd1, 2'b00, list_added};
    end
  end

  // Write register and forwarding history
  always_ff @(posedge gclk) begin
    state        <= next_state;
    code         <= next_code;
    code_valid   <= emit & emit_enable;
    state_delay1 <= state;
    state_delay2 <= state_delay1;
  end

endmodule
