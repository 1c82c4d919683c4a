// Band input port registers and the split into configuration and data beats.
// The two-entry buffer lets s_band_tready come from a flop while the decoder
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

  logic [BEAT_BITS-1:0] entry0;
  logic [BEAT_BITS-1:0] entry1;
  logic [1:0]           entry_valid;
  logic                 write_slot;
  logic                 read_slot;
  logic                 ready_q;

  logic                 push;
  logic                 pop;
  logic [BEAT_BITS-1:0] head;
  logic                 head_valid;
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic [1:0]           load;
  logic [1:0]           entry_clk;

  // Pin side
  assign s_band_tready = ready_q;
  assign push = s_band_tvalid & ready_q;

  // Head of the buffer
  assign head = read_slot ? entry1 : entry0;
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
  assign count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= port_enable & (count_next < 2'd2);
    end
  end

  // Slot pointers and valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      entry_valid <= 2'b00;
    end else begin
      if (push) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (push && write_slot == slot[0]) begin
          entry_valid[slot] <= 1'b1;
        end else if (pop && read_slot == slot[0]) begin
          entry_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // Beat storage, loaded straight from the pins
  assign load[0] = push & ~write_slot;
  assign load[1] = push & write_slot;

  rie_clock_gate u_gate0 (
    .clk     (clk),
    .enable  (load[0]),
    .scan_en (scan_en),
    .gclk    (entry_clk[0])
  );

  rie_clock_gate u_gate1 (
    .clk     (clk),
    .enable  (load[1]),
    .scan_en (scan_en),
    .gclk    (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0 <= {s_band_tuser, s_band_tlast, s_band_tkeep, s_band_tdata};
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1 <= {s_band_tuser, s_band_tlast, s_band_tkeep, s_band_tdata};
  end

endmodule
