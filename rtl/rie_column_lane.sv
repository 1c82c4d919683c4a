// Column lane: one column's run state machine and its write register.
// The old state comes from the macro read, from the write register (the word
// one ahead) or from the two older write-backs, which are selected a cycle
// early into a register of their own. We compute the next state from all
// three sources, as a close step and as a pixel step, side by side and pick
// one of the six with one-hot selects that the lane registers from the lane
// array's read stage, so the selects and the step kind meet the state logic
// only at its output. The early register is empty when neither older
// write-back is selected, which gives the collect state of the band's first
// row.
module rie_column_lane #(
  parameter logic [2:0] LANE = 3'd0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        busy,
  input  logic [1:0]  pixel,
  input  logic        emit_enable,
  input  logic [15:0] read_state,
  input  logic        next_read_step,
  input  logic        next_read_close,
  input  logic        next_age1_step,
  input  logic        next_age1_close,
  input  logic        next_early_step,
  input  logic        next_early_close,
  input  logic        early_age2,
  input  logic        early_age3,
  output logic [15:0] state,
  output logic [15:0] code,
  output logic        code_valid
);

  logic        gclk;
  logic [15:0] state_delay1;
  logic [15:0] early_state;
  logic        take_read_step;
  logic        take_read_close;
  logic        take_age1_step;
  logic        take_age1_close;
  logic        take_early_step;
  logic        take_early_close;

  rie_clock_gate u_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Run step of one old state, returned as {emit, code, state}
  function automatic logic [32:0] lane_step(
    input logic [15:0] old_state,
    input logic [1:0]  pixel_in,
    input logic        close_in
  );
    logic        run_mode;
    logic [1:0]  run_level;
    logic [9:0]  run_length;
    logic [2:0]  held;
    logic [9:0]  list;
    logic        same_level;
    logic        run_full;
    logic        list_full;
    logic        all_equal;
    logic [9:0]  list_added;
    logic [1:0]  head;
    logic [4:1]  lead;
    logic [2:0]  lead_count;
    logic [9:0]  list_rest;
    logic [15:0] run_code;
    logic [15:0] next_state;
    logic [15:0] next_code;
    logic        emit;

    run_mode   = old_state[15];
    run_level  = old_state[14:13];
    run_length = old_state[9:0];
    held       = old_state[14:12];
    list       = old_state[9:0];

    // Run step
    same_level = (pixel_in == run_level);
    run_full   = (run_length == 10'd1023);

    // Collect step
    list_full = (held == 3'd5);
    all_equal = (list[1:0] == pixel_in)
              & (list[3:2] == pixel_in)
              & (list[5:4] == pixel_in)
              & (list[7:6] == pixel_in)
              & (list[9:8] == pixel_in);

    for (int k = 0; k < 5; k++) begin
      if (held == 3'(k)) begin
        list_added[2*k +: 2] = pixel_in;
      end else begin
        list_added[2*k +: 2] = list[2*k +: 2];
      end
    end

    // Close step, leading pixels equal to the first
    head = list[1:0];

    lead[1] = (held > 3'd1) & (list[3:2] == head);
    lead[2] = lead[1] & (held > 3'd2) & (list[5:4] == head);
    lead[3] = lead[2] & (held > 3'd3) & (list[7:6] == head);
    lead[4] = lead[3] & (held > 3'd4) & (list[9:8] == head);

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

    // Next state and code
    run_code = {run_level, LANE, 1'b0, run_length};

    next_state = old_state;
    next_code  = run_code;
    emit       = 1'b0;
    if (close_in) begin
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
        next_state = {1'b0, 3'd1, 2'b00, 8'd0, pixel_in};
        emit       = 1'b1;
      end
    end else if (list_full) begin
      if (all_equal) begin
        next_state = {1'b1, pixel_in, 3'b000, 10'd6};
      end else begin
        next_state = 16'd0;
        next_code  = {head, LANE, 1'b1, pixel_in, list[9:2]};
        emit       = 1'b1;
      end
    end else begin
      next_state = {1'b0, held + 3'd1, 2'b00, list_added};
    end

    return {emit, next_code, next_state};
  endfunction

  // Next state from each source and step kind
  logic [32:0] read_step;
  logic [32:0] read_close;
  logic [32:0] age1_step;
  logic [32:0] age1_close;
  logic [32:0] early_step;
  logic [32:0] early_close;
  logic [32:0] step;

  assign read_step   = lane_step(read_state, pixel, 1'b0);
  assign read_close  = lane_step(read_state, pixel, 1'b1);
  assign age1_step   = lane_step(state, pixel, 1'b0);
  assign age1_close  = lane_step(state, pixel, 1'b1);
  assign early_step  = lane_step(early_state, pixel, 1'b0);
  assign early_close = lane_step(early_state, pixel, 1'b1);

  assign step = ({33{take_read_step}} & read_step)
              | ({33{take_read_close}} & read_close)
              | ({33{take_age1_step}} & age1_step)
              | ({33{take_age1_close}} & age1_close)
              | ({33{take_early_step}} & early_step)
              | ({33{take_early_close}} & early_close);

  // Every lane holds its own copy of the selects, so each drives 33 loads
  // instead of 264. The block is kept, because synthesis would otherwise
  // merge the eight identical copies into one.
  (* keep *)
  always_ff @(posedge gclk) begin
    take_read_step   <= next_read_step;
    take_read_close  <= next_read_close;
    take_age1_step   <= next_age1_step;
    take_age1_close  <= next_age1_close;
    take_early_step  <= next_early_step;
    take_early_close <= next_early_close;
  end

  // Write register and forwarding history
  always_ff @(posedge gclk) begin
    state        <= step[15:0];
    code         <= step[31:16];
    code_valid   <= step[32] & emit_enable;
    state_delay1 <= state;
    early_state  <= early_age2 ? state : (early_age3 ? state_delay1 : 16'd0);
  end

endmodule
