// Imposition merge. Every source presents its current run, and the advance
// step picks, each cycle, the lowest-numbered source covering the line
// position and emits a run up to the nearest point where the answer can
// change: the end of that run, the start of a higher-priority source or the
// line end. Runs go to the PackBits encoder or, for an intermediate, to the
// intermediate writer. Lines are taken one at a time, and a line starts only
// when every source has finished the previous one.
module rie_merge #(
  parameter int MERGE_SOURCES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         job_abort,

  input  logic         mcfg_valid,
  input  logic [4:0]   mcfg_index,
  input  logic [63:0]  mcfg_data,
  input  logic         merge_start,
  output logic         merge_done,
  output logic [23:0]  merge_lines,
  output logic         merge_read_error,

  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [31:0]  ar_addr,
  output logic [7:0]   ar_len,
  output logic [3:0]   ar_id,
  input  logic         r_valid,
  input  logic [63:0]  r_data,
  input  logic [1:0]   r_resp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         r_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   r_id,

  output logic         mw_valid,
  input  logic         mw_ready,
  output logic [31:0]  mw_addr,
  output logic [2:0]   mw_beats,
  output logic [255:0] mw_data,

  output logic         run_valid,
  input  logic         run_ready,
  output logic [1:0]   run_level,
  output logic [15:0]  run_length,
  output logic         run_line_end
);

  localparam int N = MERGE_SOURCES;

  // Pass header
  logic        gclk_head;
  logic        gclk_base;
  logic        gclk_dir;
  logic [2:0]  sources_used;
  logic        destination;
  logic [11:0] lines_m1;
  logic [15:0] length_m1;
  logic [28:0] int_base;
  logic [28:0] int_stride;
  logic [28:0] int_dir;

  rie_clock_gate u_gate_head (
    .clk     (clk),
    .enable  (mcfg_valid && mcfg_index == 5'd0),
    .scan_en (scan_en),
    .gclk    (gclk_head)
  );

  rie_clock_gate u_gate_base (
    .clk     (clk),
    .enable  (mcfg_valid && mcfg_index == 5'd1),
    .scan_en (scan_en),
    .gclk    (gclk_base)
  );

  rie_clock_gate u_gate_dir (
    .clk     (clk),
    .enable  (mcfg_valid && mcfg_index == 5'd2),
    .scan_en (scan_en),
    .gclk    (gclk_dir)
  );

  always_ff @(posedge gclk_head) begin
    sources_used <= mcfg_data[18:16];
    destination <= mcfg_data[20];
    lines_m1 <= mcfg_data[43:32];
    length_m1 <= mcfg_data[63:48];
  end

  always_ff @(posedge gclk_base) begin
    int_base <= mcfg_data[31:3];
    int_stride <= mcfg_data[63:35];
  end

  always_ff @(posedge gclk_dir) begin
    int_dir <= mcfg_data[31:3];
  end

  // Pass and line control
  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_SETUP,
    PASS_LINE_START,
    PASS_RUN,
    PASS_LINE_WAIT,
    PASS_DRAIN
  } pass_state_t;

  pass_state_t pass_state;
  logic [11:0] line_number;
  logic [16:0] line_length;
  logic [16:0] position;
  logic        line_start;
  logic        line_close;
  logic        pass_start;
  logic [N-1:0] source_enable;

  // Start and abort are registered here and again in every source, which
  // splits their wide fan-out. source_abort follows the sources' copy.
  logic abort;
  logic source_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      abort <= 1'b0;
      source_abort <= 1'b0;
    end else begin
      pass_start <= merge_start && !job_abort;
      abort <= job_abort;
      source_abort <= abort;
    end
  end

  assign line_start = pass_state == PASS_LINE_START;
  assign line_close = pass_state == PASS_LINE_WAIT;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      source_enable[s] = 3'(s) < sources_used;
    end
  end

  // Read responses come from the AXI master's registers, routed by id
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_read_error <= 1'b0;
    end else if (merge_start) begin
      merge_read_error <= 1'b0;
    end else if (r_valid && r_resp != 2'b00) begin
      merge_read_error <= 1'b1;
    end
  end

  // Sources
  logic [N-1:0] req_valid;
  logic [N-1:0] req_grant;
  logic [28:0]  req_addr [N];
  logic [1:0]   req_len [N];
  logic [N-1:0] src_idle;
  logic [N-1:0] src_active;
  logic [N-1:0] src_known;
  logic [16:0]  src_start [N];
  logic [16:0]  src_end [N];
  logic [1:0]   src_level [N];
  logic [N-1:0] src_pop;

  for (genvar s = 0; s < N; s++) begin : g_source
    rie_merge_source #(
      .SOURCE (s)
    ) u_source (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .job_abort   (abort),
      .mcfg_valid  (mcfg_valid),
      .mcfg_index  (mcfg_index),
      .mcfg_data   (mcfg_data),
      .pass_start  (pass_start),
      .pass_enable (source_enable[s]),
      .lines_m1    (lines_m1),
      .length_m1   (length_m1),
      .line_number (line_number),
      .line_start  (line_start),
      .line_close  (line_close),
      .line_idle   (src_idle[s]),
      .req_valid   (req_valid[s]),
      .req_grant   (req_grant[s]),
      .req_addr    (req_addr[s]),
      .req_len     (req_len[s]),
      .beat_valid  (r_valid && r_id == 4'(s)),
      .beat_data   (r_data),
      .run_active  (src_active[s]),
      .run_known   (src_known[s]),
      .run_start   (src_start[s]),
      .run_end     (src_end[s]),
      .run_level   (src_level[s]),
      .run_pop     (src_pop[s])
    );
  end

  // Read address arbiter, round robin, one burst per grant
  logic [2:0]   last_grant;
  logic [N-1:0] after_last;
  logic [N-1:0] req_upper;
  logic [N-1:0] req_order;
  logic         ar_free;
  logic [28:0]  grant_addr;
  logic [1:0]   grant_len;
  logic [2:0]   grant_index;

  // The sources drop their requests a cycle after abort, so the arbiter grants
  // and loads nothing in either cycle. A request loaded in the second would
  // wait in ar_valid for the fabric and read for the aborted pass.
  assign ar_free = (!ar_valid || ar_ready) && !abort && !source_abort;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      after_last[s] = 3'(s) > last_grant;
    end
    req_upper = req_valid & after_last;
    req_order = (req_upper != '0) ? req_upper : req_valid;
    req_grant = '0;
    grant_addr = req_addr[0];
    grant_len = req_len[0];
    grant_index = 3'd0;
    for (int s = N - 1; s >= 0; s--) begin
      if (req_order[s]) begin
        req_grant = '0;
        req_grant[s] = ar_free;
        grant_addr = req_addr[s];
        grant_len = req_len[s];
        grant_index = 3'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      ar_addr <= 32'd0;
      ar_len <= 8'd0;
      ar_id <= 4'd0;
      last_grant <= 3'd0;
    end else if (abort) begin
      ar_valid <= 1'b0;
    end else if (ar_free) begin
      ar_valid <= req_valid != '0;
      if (req_valid != '0) begin
        ar_addr <= {grant_addr, 3'd0};
        ar_len <= {6'd0, grant_len};
        ar_id <= {1'b0, grant_index};
        last_grant <= grant_index;
      end
    end
  end

  // Advance step: comparisons and differences, all from registers. The
  // differences are formed for every source in parallel, and the select
  // then only picks one of them as the run length.

  // Unsigned a <= b in 4-bit lookahead groups. Written out as two levels of
  // group terms because the plain operator maps to a ripple chain that is
  // too deep for the one-cycle step.
  function automatic logic at_most(input logic [16:0] a, input logic [16:0] b);
    logic [19:0] above;
    logic [19:0] equal;
    logic [4:0]  group_above;
    logic [4:0]  group_equal;
    logic        result_above;

    above = {3'd0, a & ~b};
    equal = {3'b111, ~(a ^ b)};

    for (int g = 0; g < 5; g++) begin
      group_above[g] = above[4*g+3]
                     | (equal[4*g+3] & above[4*g+2])
                     | (equal[4*g+3] & equal[4*g+2] & above[4*g+1])
                     | (equal[4*g+3] & equal[4*g+2] & equal[4*g+1] & above[4*g]);
      group_equal[g] = &equal[4*g+:4];
    end

    result_above = group_above[4]
                 | (group_equal[4] & group_above[3])
                 | (group_equal[4] & group_equal[3] & group_above[2])
                 | (group_equal[4] & group_equal[3] & group_equal[2] & group_above[1])
                 | (group_equal[4] & group_equal[3] & group_equal[2] & group_equal[1] & group_above[0]);
    return !result_above;
  endfunction

  logic [15:0]  start_ahead [N];
  logic [15:0]  end_ahead [N];
  logic [15:0]  length_ahead;
  logic [N-1:0] start_reached;
  logic [N-1:0] end_reached;
  logic [N-1:0] length_by_start;
  logic [N-1:0] length_by_end;
  logic [N-1:0][N-1:0] start_le_start;
  logic [N-1:0][N-1:0] end_le_start;

  always_comb begin
    start_le_start = '0;
    end_le_start = '0;
    length_ahead = line_length[15:0] - position[15:0];
    for (int j = 0; j < N; j++) begin
      start_ahead[j] = src_start[j][15:0] - position[15:0];
      end_ahead[j] = src_end[j][15:0] - position[15:0];
      start_reached[j] = at_most(src_start[j], position);
      end_reached[j] = at_most(src_end[j], position);
      length_by_start[j] = at_most(line_length, src_start[j]);
      length_by_end[j] = at_most(line_length, src_end[j]);
      // A run end is only compared with the starts above it, since a start
      // below the covering source cannot end a step
      for (int i = 0; i < j; i++) begin
        start_le_start[i][j] = at_most(src_start[i], src_start[j]);
        end_le_start[j][i] = at_most(src_end[j], src_start[i]);
      end
    end
  end

  // Advance step: cover, select and the nearest boundary
  logic [N-1:0] covering;
  logic [N-1:0] blocked;
  logic [N-1:0] select;
  logic [N-1:0] candidate;
  logic [N-1:0] best_start;
  logic [N-1:0] best_end;
  logic         best_length;
  logic         any_cover;
  logic [16:0]  boundary;
  logic [15:0]  run_span;
  logic [1:0]   step_level;
  logic         stall;
  logic         out_free;
  logic         advance;
  logic         writer_ready;
  logic         writer_finished;
  logic         line_written;
  logic         run_pending;

  // A source below the covering one cannot change this step, so only a
  // source above it that is waiting for data or behind the position stalls
  always_comb begin
    any_cover = 1'b0;
    stall = 1'b0;
    for (int j = 0; j < N; j++) begin
      covering[j] = src_active[j] && src_known[j] && start_reached[j] && !end_reached[j];
      blocked[j] = src_active[j] && start_reached[j] && (!src_known[j] || end_reached[j]);
      select[j] = covering[j] && !any_cover;
      candidate[j] = src_active[j] && !start_reached[j] && !any_cover;
      stall = stall || (blocked[j] && !any_cover);
      any_cover = any_cover || covering[j];
    end

    // Ties go to the line end, then to the run end, then to the lowest start
    best_length = 1'b1;
    for (int j = 0; j < N; j++) begin
      best_start[j] = candidate[j] && !length_by_start[j];
      best_end[j] = select[j] && !length_by_end[j];
      if (candidate[j] && !length_by_start[j]) begin
        best_length = 1'b0;
      end
      if (select[j] && !length_by_end[j]) begin
        best_length = 1'b0;
      end
      for (int i = 0; i < N; i++) begin
        if (i < j && candidate[i] && start_le_start[i][j]) begin
          best_start[j] = 1'b0;
        end
        if (i > j && candidate[i] && !start_le_start[j][i]) begin
          best_start[j] = 1'b0;
        end
        if (i > j && select[i] && end_le_start[i][j]) begin
          best_start[j] = 1'b0;
        end
        if (i < j && candidate[i] && !end_le_start[j][i]) begin
          best_end[j] = 1'b0;
        end
      end
    end

    boundary = best_length ? line_length : 17'd0;
    run_span = best_length ? length_ahead : 16'd0;
    step_level = 2'd0;
    for (int j = 0; j < N; j++) begin
      boundary = boundary | (best_start[j] ? src_start[j] : 17'd0) | (best_end[j] ? src_end[j] : 17'd0);
      run_span = run_span | (best_start[j] ? start_ahead[j] : 16'd0) | (best_end[j] ? end_ahead[j] : 16'd0);
      step_level = step_level | (select[j] ? src_level[j] : 2'd0);
    end
  end

  assign out_free = !run_pending || (destination ? writer_ready : run_ready);
  assign advance = pass_state == PASS_RUN && !stall && out_free;

  // The covering source drops its run when the step reaches its end. Any
  // other source drops a run once the position has passed it, one a cycle.
  always_comb begin
    for (int j = 0; j < N; j++) begin
      src_pop[j] = pass_state == PASS_RUN && src_active[j] && src_known[j] && (end_reached[j] || (advance && best_end[j]));
    end
  end

  // Merged run register. It loads whenever it is free, a step or not, so
  // that the late advance only reaches run_pending.
  logic gclk_run;

  rie_clock_gate u_gate_run (
    .clk     (clk),
    .enable  (out_free),
    .scan_en (scan_en),
    .gclk    (gclk_run)
  );

  always_ff @(posedge gclk_run) begin
    run_level <= step_level;
    run_length <= run_span;
    run_line_end <= best_length;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_pending <= 1'b0;
    end else if (abort) begin
      run_pending <= 1'b0;
    end else if (out_free) begin
      run_pending <= advance;
    end
  end

  // Withhold the run while abort is high. The encoder cleared on job_abort a
  // cycle earlier and would otherwise carry this run into the next pass.
  assign run_valid = run_pending && !destination && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      line_number <= 12'd0;
      line_length <= 17'd0;
      merge_done <= 1'b0;
    end else if (abort) begin
      pass_state <= PASS_IDLE;
      merge_done <= 1'b0;
    end else begin
      merge_done <= 1'b0;
      unique case (pass_state)
        PASS_IDLE: begin
          if (pass_start) begin
            line_number <= 12'd0;
            line_length <= {1'b0, length_m1} + 17'd1;
            pass_state <= PASS_SETUP;
          end
        end
        // The sources take the start one cycle later
        PASS_SETUP: begin
          pass_state <= PASS_LINE_START;
        end
        PASS_LINE_START: begin
          pass_state <= PASS_RUN;
        end
        PASS_RUN: begin
          if (advance && best_length) begin
            pass_state <= PASS_LINE_WAIT;
          end
        end
        PASS_LINE_WAIT: begin
          if (src_idle == '1) begin
            if (line_number == lines_m1) begin
              pass_state <= PASS_DRAIN;
            end else begin
              line_number <= line_number + 12'd1;
              pass_state <= PASS_LINE_START;
            end
          end
        end
        PASS_DRAIN: begin
          if (!run_pending && (!destination || writer_finished)) begin
            merge_done <= 1'b1;
            pass_state <= PASS_IDLE;
          end
        end
        default: begin
          pass_state <= PASS_IDLE;
        end
      endcase
    end
  end

  // Line count. A finished line is noted first and counted on the next edge,
  // which keeps the late handshakes away from the counter. The count still
  // settles no later than merge_done, which needs at least one more cycle.
  logic line_counted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_counted <= 1'b0;
    end else if (abort) begin
      line_counted <= 1'b0;
    end else begin
      line_counted <= destination ? line_written : (run_valid && run_ready && run_line_end);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_lines <= 24'd0;
    end else if (pass_state == PASS_IDLE && pass_start && !abort) begin
      merge_lines <= 24'd0;
    end else if (line_counted) begin
      merge_lines <= merge_lines + 24'd1;
    end
  end

  // Line position, zero at the line start and then the boundary of each step
  logic gclk_position;

  rie_clock_gate u_gate_position (
    .clk     (clk),
    .enable  (line_start || advance),
    .scan_en (scan_en),
    .gclk    (gclk_position)
  );

  always_ff @(posedge gclk_position) begin
    position <= line_start ? 17'd0 : boundary;
  end

  // Intermediate writer
  rie_merge_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .job_abort     (abort),
    .pass_start    (pass_start),
    .lines_m1      (lines_m1),
    .int_base      (int_base),
    .int_stride    (int_stride),
    .int_dir       (int_dir),
    .in_valid      (run_pending && destination),
    .in_ready      (writer_ready),
    .in_level      (run_level),
    .in_length     (run_length),
    .in_line_end   (run_line_end),
    .mw_valid      (mw_valid),
    .mw_ready      (mw_ready),
    .mw_addr       (mw_addr),
    .mw_beats      (mw_beats),
    .mw_data       (mw_data),
    .line_written  (line_written),
    .finished      (writer_finished)
  );

endmodule
