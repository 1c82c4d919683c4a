// Sheet output: packs coded bytes eight to a beat, a line never sharing a
// beat, behind a two-entry skid buffer. The m_sheet_* outputs come straight
// from the output register and m_sheet_tready only steers its load enables.
// A job abort closes the line in progress with the bytes already packed, and
// with an empty last beat when the line has no byte left here.
module rie_sheet_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_enable,
  input  logic        job_abort,

  input  logic        pk_valid,
  output logic        pk_ready,
  input  logic [7:0]  pk_byte,
  input  logic        pk_line_end,

  output logic [63:0] m_sheet_tdata,
  output logic [7:0]  m_sheet_tkeep,
  output logic        m_sheet_tlast,
  output logic        m_sheet_tvalid,
  input  logic        m_sheet_tready
);

  // Beat assembly
  logic [63:0] pack_data;
  logic [3:0]  pack_count;
  logic        pack_full;
  logic        pack_last;
  logic        pack_move;
  logic        byte_write;
  logic        byte_load;
  logic [2:0]  byte_slot;

  // Abort close
  logic        abort;
  logic        close_line;
  logic        close_empty;

  // Skid buffer
  logic        main_valid;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic [7:0]  pack_keep;
  logic        out_free;
  logic        main_load;
  logic        skid_load;
  logic        main_valid_next;

  assign pk_ready = !pack_full || !skid_valid;
  assign byte_write = pk_valid && pk_ready;
  assign pack_move = pack_full && !skid_valid && !abort;
  assign byte_slot = pack_full ? 3'd0 : pack_count[2:0];

  // A clear pack_last marks an open line, because it is set between lines.
  // No byte comes in while abort is high, as the encoder cleared a cycle before.
  assign close_line = abort && !pack_last;
  assign close_empty = close_line && pack_count == 4'd0;
  assign byte_load = byte_write || close_empty;

  // The first byte of a beat clears the others, so bytes past tkeep are zero
  for (genvar k = 0; k < 8; k++) begin : g_byte
    logic       gclk_byte;
    logic [7:0] stored;

    rie_clock_gate u_gate_byte (
      .clk     (clk),
      .enable  (byte_load && (byte_slot == 3'(k) || byte_slot == 3'd0)),
      .scan_en (scan_en),
      .gclk    (gclk_byte)
    );

    always_ff @(posedge gclk_byte) begin
      stored <= (byte_write && byte_slot == 3'(k)) ? pk_byte : 8'd0;
    end

    assign pack_data[8 * k +: 8] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort <= 1'b0;
    end else begin
      abort <= job_abort;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count <= 4'd0;
      pack_full <= 1'b0;
      pack_last <= 1'b1;
    end else begin
      if (pack_move) begin
        pack_full <= 1'b0;
        pack_count <= 4'd0;
      end
      if (byte_write) begin
        pack_count <= {1'b0, byte_slot} + 4'd1;
        pack_full <= byte_slot == 3'd7 || pk_line_end;
        pack_last <= pk_line_end;
      end
      if (close_line) begin
        pack_full <= 1'b1;
        pack_last <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pack_keep[k] = !pack_last || 4'(k) < pack_count;
    end
  end

  assign out_free = !main_valid || (m_sheet_tvalid && m_sheet_tready);
  assign main_load = out_free && (skid_valid || pack_move);
  assign skid_load = !out_free && pack_move;
  assign main_valid_next = out_free ? (skid_valid || pack_move) : main_valid;

  logic gclk_main;
  logic gclk_skid;

  rie_clock_gate u_gate_main (
    .clk     (clk),
    .enable  (main_load),
    .scan_en (scan_en),
    .gclk    (gclk_main)
  );

  rie_clock_gate u_gate_skid (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (gclk_skid)
  );

  always_ff @(posedge gclk_skid) begin
    skid_data <= pack_data;
    skid_keep <= pack_keep;
    skid_last <= pack_last;
  end

  always_ff @(posedge gclk_main) begin
    m_sheet_tdata <= skid_valid ? skid_data : pack_data;
    m_sheet_tkeep <= skid_valid ? skid_keep : pack_keep;
    m_sheet_tlast <= skid_valid ? skid_last : pack_last;
  end

  // No new beat is shown while port_enable is low. A beat already shown stays
  // until it is taken, because the video interface is not reset with the
  // fabric and AXI4-Stream does not let a valid fall before its ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      m_sheet_tvalid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      m_sheet_tvalid <= main_valid_next && (port_enable || (m_sheet_tvalid && !m_sheet_tready));
      if (out_free) begin
        skid_valid <= 1'b0;
      end else if (pack_move) begin
        skid_valid <= 1'b1;
      end
    end
  end

endmodule
