// Configuration parser and job sequencer. Packets are taken from the band
// input one beat at a time, checked for type and length, and start a rotation
// job or a merge pass. A job ends once its writes are all answered, then the
// status record is written and answered, and only then is the next packet read.
module rie_config #(
  parameter int MERGE_SOURCES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [63:0] cfg_data,
  input  logic        cfg_last,

  input  logic        fifo_enable,
  input  logic        fabric_lost,
  output logic        job_abort,

  output logic        rot_start,
  output logic        rot_active,
  output logic [10:0] tile_width_m1,
  output logic [11:0] band_height_m1,
  output logic        coding,
  output logic [31:0] seg_base,
  output logic [31:0] seg_stride,
  output logic [31:0] dir_addr,
  input  logic        rot_input_error,
  input  logic        rot_framing_error,
  input  logic        rot_drained,
  input  logic [23:0] seg_words_total,
  input  logic [2:0]  read_latency_max,

  output logic        mcfg_valid,
  output logic [4:0]  mcfg_index,
  output logic [63:0] mcfg_data,
  output logic        merge_start,
  input  logic        merge_done,
  input  logic [23:0] merge_lines,
  input  logic        merge_read_error,

  output logic        st_valid,
  input  logic        st_ready,
  output logic [31:0] st_addr,
  output logic [63:0] st_data,
  input  logic        writes_idle,
  input  logic        axi_error
);

  localparam logic [7:0] TYPE_TILE = 8'd1;
  localparam logic [7:0] TYPE_MERGE = 8'd2;

  typedef enum logic [2:0] {
    IDLE,
    ROTATE,
    MERGE,
    ABORTED,
    STATUS,
    SETTLE,
    RESPONSE
  } state_t;

  state_t      state;
  logic [4:0]  beat;
  logic [7:0]  packet_type;
  logic [7:0]  job_id;
  logic [11:0] band_index;
  logic [31:0] status_addr;
  logic [2:0]  sources_used;
  logic        failed;
  logic        merge_seen;
  logic        merge_go;
  logic [1:0]  settle_count;
  logic        status_due;
  logic [63:0] status_word;

  logic        take;
  logic        header;
  logic [5:0]  merge_length;
  logic        tile_ok;
  logic        merge_ok;
  logic        geometry_load;
  logic        geometry_clk;
  logic        addr_load;
  logic        addr_clk;
  logic        job_running;

  assign take = cfg_valid & cfg_ready;
  assign header = take & (beat == 5'd0);
  assign cfg_ready = (state == IDLE) & fifo_enable;

  // Packet length checks at tlast
  assign merge_length = 6'd3 + 6'd3 * {3'd0, sources_used};
  assign tile_ok = (packet_type == TYPE_TILE) & (beat == 5'd3);
  assign merge_ok = (packet_type == TYPE_MERGE) & (sources_used != 3'd0) & ({29'd0, sources_used} <= MERGE_SOURCES) & ({1'b0, beat} == merge_length - 6'd1);

  // Beat counter and header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 5'd0;
      packet_type <= 8'd0;
      sources_used <= 3'd0;
    end else if (take) begin
      if (cfg_last) begin
        beat <= 5'd0;
      end else if (beat != 5'd31) begin
        beat <= beat + 5'd1;
      end
      if (header) begin
        packet_type <= cfg_data[7:0];
        sources_used <= cfg_data[18:16];
      end
    end
  end

  // Merge beats pass straight on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mcfg_valid <= 1'b0;
      mcfg_index <= 5'd0;
    end else begin
      mcfg_valid <= take & ((header & (cfg_data[7:0] == TYPE_MERGE)) | (~header & (packet_type == TYPE_MERGE)));
      mcfg_index <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      mcfg_data <= cfg_data;
    end
  end

  // Tile geometry, held for the job
  assign geometry_load = take & (header | (beat == 5'd3));

  rie_clock_gate u_geometry_gate (
    .clk     (clk),
    .enable  (geometry_load),
    .scan_en (scan_en),
    .gclk    (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    if (header) begin
      job_id <= cfg_data[15:8];
      coding <= cfg_data[16];
      tile_width_m1 <= cfg_data[42:32];
      band_height_m1 <= cfg_data[59:48];
    end else begin
      band_index <= (packet_type == TYPE_TILE) ? cfg_data[11:0] : 12'd0;
    end
  end

  // Addresses, held for the job
  assign addr_load = take & ((beat == 5'd1) | (beat == 5'd2)) & (packet_type == TYPE_TILE | packet_type == TYPE_MERGE);

  rie_clock_gate u_addr_gate (
    .clk     (clk),
    .enable  (addr_load),
    .scan_en (scan_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (beat == 5'd1) begin
      seg_base <= cfg_data[31:0];
      seg_stride <= cfg_data[63:32];
    end else begin
      dir_addr <= cfg_data[31:0];
      status_addr <= cfg_data[63:32];
    end
  end

  // Status record
  always_comb begin
    status_word = 64'd0;
    status_word[7:0] = packet_type;
    status_word[15:8] = job_id;
    status_word[16] = 1'b1;
    status_word[20] = failed;
    status_word[39:28] = band_index;
    if (!failed) begin
      status_word[17] = (packet_type == TYPE_TILE) & rot_input_error;
      status_word[18] = (packet_type == TYPE_TILE) & rot_framing_error;
      status_word[19] = axi_error | ((packet_type == TYPE_MERGE) & merge_read_error);
      status_word[26:24] = (packet_type == TYPE_TILE) ? read_latency_max : 3'd0;
      status_word[63:40] = (packet_type == TYPE_TILE) ? seg_words_total : merge_lines;
    end
  end

  // rot_start comes with the tile packet's last beat, one cycle ahead of a
  // registered start, so that the decoder takes the band's first data beat
  // before the band input buffer fills
  assign rot_start = take & cfg_last & tile_ok;

  assign job_running = (state == ROTATE) | (state == MERGE) | (state == STATUS) | (state == SETTLE) | (state == RESPONSE);

  // Job sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      rot_active <= 1'b0;
      merge_start <= 1'b0;
      merge_go <= 1'b0;
      job_abort <= 1'b0;
      failed <= 1'b0;
      merge_seen <= 1'b0;
      settle_count <= 2'd0;
      status_due <= 1'b0;
      st_valid <= 1'b0;
    end else begin
      merge_go <= 1'b0;
      merge_start <= merge_go;
      job_abort <= 1'b0;
      status_due <= 1'b0;

      if (fabric_lost && job_running) begin
        job_abort <= 1'b1;
        failed <= 1'b1;
        rot_active <= 1'b0;
        st_valid <= 1'b0;
        state <= ABORTED;
      end else begin
        case (state)
          IDLE: begin
            if (take && cfg_last && tile_ok) begin
              rot_active <= 1'b1;
              failed <= 1'b0;
              settle_count <= 2'd3;
              state <= ROTATE;
            end else if (take && cfg_last && merge_ok) begin
              merge_go <= 1'b1;
              merge_seen <= 1'b0;
              failed <= 1'b0;
              state <= MERGE;
            end
          end

          // The drain clears rot_drained a cycle after rot_start, so the
          // flag of the previous band is not read in the first cycles
          ROTATE: begin
            if (settle_count != 2'd0) begin
              settle_count <= settle_count - 2'd1;
            end else if (rot_drained && writes_idle) begin
              status_due <= 1'b1;
              state <= STATUS;
            end
          end

          // merge_start follows the last forwarded beat by one cycle
          MERGE: begin
            if (merge_done) begin
              merge_seen <= 1'b1;
            end
            if ((merge_done || merge_seen) && writes_idle) begin
              status_due <= 1'b1;
              state <= STATUS;
            end
          end

          ABORTED: begin
            if (fifo_enable) begin
              status_due <= 1'b1;
              state <= STATUS;
            end
          end

          STATUS: begin
            if (status_due) begin
              st_valid <= 1'b1;
            end else if (st_ready) begin
              st_valid <= 1'b0;
              settle_count <= 2'd3;
              state <= SETTLE;
            end
          end

          // The drain's idle flag lags the handshake, so it is read only
          // after a few cycles
          SETTLE: begin
            settle_count <= settle_count - 2'd1;
            if (settle_count == 2'd0) begin
              state <= RESPONSE;
            end
          end

          RESPONSE: begin
            if (writes_idle) begin
              rot_active <= 1'b0;
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Status record registers. status_due marks the first cycle in STATUS, so
  // the load enable of the 96 flops comes from a flop and the abort input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_addr <= 32'd0;
      st_data <= 64'd0;
    end else if (status_due && !fabric_lost) begin
      st_addr <= status_addr;
      st_data <= status_word;
    end
  end

endmodule
