// Band input port registers and the split into configuration and data beats.
// The three-entry buffer lets s_band_tready come from a flop while the decoder
// takes a beat every cycle. The beat at the head goes to rie_config when its
// tuser bit is set and to the decoder otherwise.
module rie_band_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] s_band_tdata,
  input  logic [7:0]  s_band_tkeep,
  input  logic        s_band_tuser,
  input  logic        s_band_tlast,
  input  logic        s_band_tvalid,
  output logic        s_band_tready,

  input  logic        port_enable,

  output logic        data_valid,
  input  logic        data_ready,
  output logic [63:0] data_bytes,
  output logic [7:0]  data_keep,
  output logic        data_last,
  output logic        cfg_head,

  output logic        cfg_valid,
  input  logic        cfg_ready,
  output logic [63:0] cfg_data,
  output logic        cfg_last
);

  localparam int BEAT_BITS = 74;

  // Three entries cover the cycle between the last configuration beat and the
  // decoder's first data beat, so a band's data sees no bubble on
  // s_band_tready. A deeper buffer would take the next band's first data beat
  // while the previous job still runs.
  localparam int DEPTH = 3;

  logic [BEAT_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]     entry_valid;
  logic [2:0]           write_slot;
  logic [2:0]           read_slot;
  logic                 ready_q;

  logic                 push;
  logic                 pop;
  logic [BEAT_BITS-1:0] head;
  logic                 head_valid;
  logic [2:0]           count;
  logic [2:0]           count_next;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  // Pin side
  assign s_band_tready = ready_q;
  assign push = s_band_tvalid & ready_q;

  // Head of the buffer
  assign head = entry[read_slot];
  assign head_valid = entry_valid[read_slot];

  assign cfg_head = head_valid & head[73];
  assign data_valid = head_valid & ~head[73];
  assign cfg_valid = head_valid & head[73];
  assign data_bytes = head[63:0];
  assign data_keep = head[71:64];
  assign data_last = head[72];
  assign cfg_data = head[63:0];
  assign cfg_last = head[72];

  assign pop = (data_valid & data_ready) | (cfg_valid & cfg_ready);

  // Occupancy
  always_comb begin
    count = 3'd0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      count = count + {2'd0, entry_valid[slot]};
    end
  end

  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= port_enable & (count_next < 3'(DEPTH));
    end
  end

  // Slot pointers and valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 3'd0;
      read_slot <= 3'd0;
      entry_valid <= '0;
    end else begin
      if (push) begin
        write_slot <= next_slot(write_slot);
      end
      if (pop) begin
        read_slot <= next_slot(read_slot);
      end
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (push && write_slot == 3'(slot)) begin
          entry_valid[slot] <= 1'b1;
        end else if (pop && read_slot == 3'(slot)) begin
          entry_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // Beat storage, loaded straight from the pins
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] value;

    rie_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_slot == 3'(slot)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {s_band_tuser, s_band_tlast, s_band_tkeep, s_band_tdata};
    end

    assign entry[slot] = value;
  end

endmodule
